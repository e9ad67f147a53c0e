// Command arbiter: request registers, credit check, grant and the command bus register.
module xbar_cmd_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // PORT STAGES
    input  wire [7:0]   command_valid,
    input  wire [511:0] command_data,
    output wire [7:0]   request_ready,

    // REGISTER BLOCK
    input  wire [15:0]  priority_levels,
    input  wire         priority_update,
    input  wire [39:0]  credit_limit,
    input  wire [7:0]   limit_update,

    // SLICES
    input  wire [7:0]   credit_valid,
    input  wire [23:0]  credit_cluster,
    output reg  [7:0]   bus_valid,
    output reg  [2:0]   bus_cluster,
    output reg  [63:0]  bus_data,

    output wire         busy
);

    reg  [7:0]   request_valid;
    wire [511:0] request_data;
    wire [7:0]   request_load;
    reg  [15:0]  priority_copy;
    reg  [7:0]   normal_mask;
    reg  [7:0]   fair_mask;
    reg  [3:0]   grant_count;
    wire [63:0]  target_onehot;          // request register's target, one bit per slice
    reg  [63:0]  command_target;
    reg  [63:0]  credit_onehot;
    wire [63:0]  eligible;
    reg  [7:0]   eligible_request;
    reg  [7:0]   level3;
    reg  [7:0]   level2;
    reg  [7:0]   level1;
    reg  [7:0]   level0;
    reg  [7:0]   normal_request;
    wire [7:0]   normal_grant;
    wire [7:0]   normal_next_mask;
    wire [7:0]   fair_grant;
    wire [7:0]   fair_next_mask;
    wire         fair_turn;
    wire [7:0]   grant;
    wire         any_grant;
    reg  [7:0]   bus_valid_next;
    reg  [2:0]   bus_cluster_next;
    reg  [63:0]  bus_data_next;
    wire         control_enable;
    wire         bus_enable;
    wire         priority_enable;
    wire         control_clk;
    wire         bus_clk;
    wire         priority_clk;
    integer      c;
    integer      t;
    genvar       g;

    // REQUEST REGISTERS
    // A request register reloads in the cycle of its grant, so one cluster can take a
    // grant every cycle. The ready also pops the port stage's buffer at the spine end,
    // and the request word's clock gate takes its enable from it, so both paths start
    // at the grant.
    assign request_ready = ~request_valid | grant;
    assign request_load = command_valid & request_ready;

    // TARGET AND CREDIT DECODE
    // The target is decoded ahead of the request register to keep the decode out of the
    // grant loop.
    always @(*) begin
        for (c = 0; c < 8; c = c + 1) begin
            for (t = 0; t < 8; t = t + 1) begin
                command_target[c*8 + t] = command_data[c*64 + 60 +: 3] == t[2:0];
                credit_onehot[c*8 + t] = credit_valid[t] & (credit_cluster[t*3 +: 3] == c[2:0]);
            end
        end
    end

    // CREDIT BANKS
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_credit
            xbar_credit_bank u_bank (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .limit          (credit_limit[g*5 +: 5]),
                .limit_update   (limit_update[g]),
                .request_valid  (request_valid[g]),
                .request_target (target_onehot[g*8 +: 8]),
                .grant          (grant[g]),
                .credit         (credit_onehot[g*8 +: 8]),
                .eligible       (eligible[g*8 +: 8])
            );
        end
    endgenerate

    // PRIORITY LEVELS
    always @(*) begin
        for (c = 0; c < 8; c = c + 1) begin
            eligible_request[c] = rst_n & request_valid[c] & (|(eligible[c*8 +: 8] & target_onehot[c*8 +: 8]));
            level3[c] = eligible_request[c] & (priority_copy[c*2 +: 2] == 2'd3);
            level2[c] = eligible_request[c] & (priority_copy[c*2 +: 2] == 2'd2);
            level1[c] = eligible_request[c] & (priority_copy[c*2 +: 2] == 2'd1);
            level0[c] = eligible_request[c] & (priority_copy[c*2 +: 2] == 2'd0);
        end
        if (|level3) begin
            normal_request = level3;
        end
        else if (|level2) begin
            normal_request = level2;
        end
        else if (|level1) begin
            normal_request = level1;
        end
        else begin
            normal_request = level0;
        end
    end

    // GRANT
    xbar_rr_select u_normal_select (
        .request    (normal_request),
        .start_mask (normal_mask),
        .grant      (normal_grant),
        .next_mask  (normal_next_mask)
    );

    // Every sixteenth grant ignores priority and has a pointer of its own. With the normal
    // pointer it would always follow the high cluster and pass over the same low one.
    xbar_rr_select u_fair_select (
        .request    (eligible_request),
        .start_mask (fair_mask),
        .grant      (fair_grant),
        .next_mask  (fair_next_mask)
    );

    assign fair_turn = &grant_count;
    assign grant = fair_turn ? fair_grant : normal_grant;
    assign any_grant = |eligible_request;

    // COMMAND BUS
    always @(*) begin
        bus_valid_next = 8'd0;
        bus_cluster_next = 3'd0;
        bus_data_next = 64'd0;
        for (c = 0; c < 8; c = c + 1) begin
            bus_valid_next = bus_valid_next | ({8{grant[c]}} & target_onehot[c*8 +: 8]);
            bus_cluster_next = bus_cluster_next | ({3{grant[c]}} & c[2:0]);
            bus_data_next = bus_data_next | ({64{grant[c]}} & request_data[c*64 +: 64]);
        end
    end

    // CLOCK GATES
    assign control_enable = ~rst_n | (|command_valid) | (|request_valid) | (|bus_valid);
    assign bus_enable = ~rst_n | any_grant;
    assign priority_enable = ~rst_n | priority_update;

    xbar_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    xbar_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (bus_enable),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    xbar_clock_gate u_priority_gate (
        .clk         (clk),
        .enable      (priority_enable),
        .test_enable (scan_en),
        .gated_clk   (priority_clk)
    );

    // CONTROL REGISTERS
    always @(posedge control_clk) begin
        if (!rst_n) begin
            request_valid <= 8'd0;
            normal_mask <= 8'd0;
            fair_mask <= 8'd0;
            grant_count <= 4'd0;
            bus_valid <= 8'd0;
        end
        else begin
            request_valid <= request_load | (request_valid & ~grant);
            if (any_grant & fair_turn) begin
                fair_mask <= fair_next_mask;
            end
            if (any_grant & ~fair_turn) begin
                normal_mask <= normal_next_mask;
            end
            if (any_grant) begin
                grant_count <= grant_count + 4'd1;
            end
            bus_valid <= bus_valid_next;
        end
    end

    // REQUEST DATA
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_request
            wire        request_clk;
            reg  [63:0] word;
            reg  [7:0]  target;

            xbar_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | request_load[g]),
                .test_enable (scan_en),
                .gated_clk   (request_clk)
            );

            // The port stage's head is zero in reset and the gate is open, so the word
            // takes its reset through the data. A zero word decodes to target 0, which
            // no grant uses while request_valid is low.
            always @(posedge request_clk) begin
                word <= command_data[g*64 +: 64];
                target <= command_target[g*8 +: 8];
            end

            assign request_data[g*64 +: 64] = word;
            assign target_onehot[g*8 +: 8] = target;
        end
    endgenerate

    // BUS WORD
    // No grant is made in reset and the gate is open, so the word clears through the data.
    always @(posedge bus_clk) begin
        bus_cluster <= bus_cluster_next;
        bus_data <= bus_data_next;
    end

    // PRIORITY COPY
    // The copy adds one cycle, so a priority write reaches the grant two cycles after it
    // is performed, as a credit limit write does.
    always @(posedge priority_clk) begin
        if (!rst_n) begin
            priority_copy <= 16'd0;
        end
        else begin
            priority_copy <= priority_levels;
        end
    end

    assign busy = (|request_valid) | (|bus_valid);

endmodule
