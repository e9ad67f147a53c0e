// Core-domain register block with the core half of the register port handshake.
module xbar_reg_block (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // REGISTER PORT CROSSING
    input  wire        port_request,    // rp_req as registered on reg_clk
    input  wire        port_write,      // rp_write, rp_addr and rp_wdata as held on reg_clk
    input  wire [5:0]  port_addr,
    input  wire [15:0] port_wdata,
    output reg         acknowledge,
    output reg  [31:0] read_data,

    // STATUS
    input  wire [7:0]  slice_busy,
    input  wire        spine_busy,

    // SETTINGS
    output reg  [15:0] priority_levels,
    output reg         priority_update,
    output reg  [39:0] credit_limit,
    output reg  [7:0]  limit_update
);

    localparam [31:0] ID_VALUE = 32'h5842_0001;

    wire        request_synced;
    wire        capture;
    wire        capture_clk;
    reg         taken;
    wire        keep_access;
    reg         held_write;
    reg  [5:0]  held_addr;
    reg  [15:0] held_wdata;
    wire        perform;
    wire        write_access;
    reg  [31:0] register_value;
    reg  [4:0]  limit_value;
    wire        settings_enable;
    wire        read_enable;
    wire        settings_clk;
    wire        read_clk;
    integer     c;
    integer     k;

    xbar_sync u_request_sync (
        .clk      (clk),
        .async_in (port_request),
        .sync_out (request_synced)
    );

    // CAPTURE
    // port_write, port_addr and port_wdata cross from reg_clk without synchronizers. The
    // register port holds them for as long as port_request is high. They are taken into
    // core_clk registers in the cycle in which the synchronized request first reads high,
    // through a clock gate opened only by that edge of the synchronizer's output, and the
    // access works from those copies in the next cycle.
    assign capture = rst_n & request_synced & ~taken;

    xbar_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (~rst_n | capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (!rst_n) begin
            held_write <= 1'b0;
            held_addr <= 6'd0;
            held_wdata <= 16'd0;
        end
        else begin
            held_write <= port_write;
            held_addr <= port_addr;
            held_wdata <= port_wdata;
        end
    end

    // ACCESS
    // taken follows the synchronized request one cycle later, so the access performs in
    // the cycle after the capture, once, and the acknowledge rises at its end.
    assign perform = rst_n & taken & ~acknowledge;
    assign write_access = perform & held_write;

    always @(*) begin
        case (held_addr)
            6'h00:   register_value = ID_VALUE;
            6'h01:   register_value = {23'd0, spine_busy, slice_busy};
            6'h02:   register_value = {16'd0, priority_levels};
            6'h08:   register_value = {27'd0, credit_limit[4:0]};
            6'h09:   register_value = {27'd0, credit_limit[9:5]};
            6'h0a:   register_value = {27'd0, credit_limit[14:10]};
            6'h0b:   register_value = {27'd0, credit_limit[19:15]};
            6'h0c:   register_value = {27'd0, credit_limit[24:20]};
            6'h0d:   register_value = {27'd0, credit_limit[29:25]};
            6'h0e:   register_value = {27'd0, credit_limit[34:30]};
            6'h0f:   register_value = {27'd0, credit_limit[39:35]};
            default: register_value = 32'd0;
        endcase
    end

    // Limits above 16 are stored as 16
    always @(*) begin
        if (held_wdata[4:0] > 5'd16) begin
            limit_value = 5'd16;
        end
        else begin
            limit_value = held_wdata[4:0];
        end
    end

    // HANDSHAKE AND UPDATE PULSES
    // An access already acknowledged keeps taken, acknowledge and its read data through a core
    // reset until the synchronized request falls. Clearing them would cut the acknowledge that
    // reg_clk samples to a pulse and perform the still raised request a second time.
    // The pulses open the clock gates of the priority copy and the credit banks for the cycle
    // after a write.
    assign keep_access = acknowledge & request_synced;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= keep_access;
            acknowledge <= keep_access;
            priority_update <= 1'b0;
            limit_update <= 8'd0;
        end
        else begin
            taken <= request_synced;
            acknowledge <= taken;
            priority_update <= write_access & (held_addr == 6'h02);
            for (c = 0; c < 8; c = c + 1) begin
                limit_update[c] <= write_access & (held_addr == {3'b001, c[2:0]});
            end
        end
    end

    // CLOCK GATES
    assign settings_enable = ~rst_n | write_access;
    assign read_enable = (~rst_n & ~keep_access) | perform;

    xbar_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_enable),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    xbar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // SETTINGS
    always @(posedge settings_clk) begin
        if (!rst_n) begin
            priority_levels <= 16'd0;
            credit_limit <= {8{5'd16}};
        end
        else begin
            if (held_addr == 6'h02) begin
                priority_levels <= held_wdata;
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (held_addr == {3'b001, k[2:0]}) begin
                    credit_limit[k*5 +: 5] <= limit_value;
                end
            end
        end
    end

    // READ DATA
    // Held from the access until the next one, and through a core reset while the
    // acknowledge is kept, so reg_clk can take it when the acknowledge arrives without a
    // synchronizer.
    always @(posedge read_clk) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end
        else if (held_write) begin
            read_data <= 32'd0;
        end
        else begin
            read_data <= register_value;
        end
    end

endmodule
