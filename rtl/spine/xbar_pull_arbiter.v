// Write pull arbiter of one cluster with the owner FIFO of its write bus.
module xbar_pull_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  request,         // slice queue heads that name this cluster
    input  wire [47:0] head_tag,
    input  wire        pull_busy,       // the write pull register is still full
    input  wire        burst_done,
    output wire        pull_load,
    output reg  [5:0]  pull_tag,
    output reg  [7:0]  pop,
    output wire        owner_valid,
    output wire [2:0]  owner_slice,
    output wire        busy
);

    reg  [7:0] mask;
    reg  [1:0] owner_held;
    reg        owner_write_pointer;
    reg        owner_read_pointer;
    reg  [2:0] owner0;
    reg  [2:0] owner1;
    reg  [1:0] owner_held_next;
    reg  [2:0] grant_slice;
    wire [7:0] grant;
    wire [7:0] next_mask;
    wire       arbiter_enable;
    wire       arbiter_clk;
    integer    t;

    xbar_rr_select u_select (
        .request    (request),
        .start_mask (mask),
        .grant      (grant),
        .next_mask  (next_mask)
    );

    // One pull at a time. The queue pops a cycle after the load, while the pull register
    // is still full, so the arbiter never sees a head it has already taken.
    assign pull_load = rst_n & (|request) & ~pull_busy & ~(&owner_held);

    always @(*) begin
        pull_tag = 6'd0;
        grant_slice = 3'd0;
        for (t = 0; t < 8; t = t + 1) begin
            pull_tag = pull_tag | ({6{grant[t]}} & head_tag[t*6 +: 6]);
            grant_slice = grant_slice | ({3{grant[t]}} & t[2:0]);
        end
    end

    // OWNER FIFO
    assign owner_valid = owner_read_pointer ? owner_held[1] : owner_held[0];
    assign owner_slice = owner_read_pointer ? owner1 : owner0;

    always @(*) begin
        owner_held_next = owner_held;
        if (burst_done) begin
            owner_held_next[owner_read_pointer] = 1'b0;
        end
        if (pull_load) begin
            owner_held_next[owner_write_pointer] = 1'b1;
        end
    end

    assign arbiter_enable = ~rst_n | (|request) | (|pop) | (|owner_held);

    xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (arbiter_enable),
        .test_enable (scan_en),
        .gated_clk   (arbiter_clk)
    );

    always @(posedge arbiter_clk) begin
        if (!rst_n) begin
            mask <= 8'd0;
            pop <= 8'd0;
            owner_held <= 2'b00;
            owner_write_pointer <= 1'b0;
            owner_read_pointer <= 1'b0;
            owner0 <= 3'd0;
            owner1 <= 3'd0;
        end
        else begin
            pop <= pull_load ? grant : 8'd0;
            owner_held <= owner_held_next;
            owner_write_pointer <= owner_write_pointer ^ pull_load;
            owner_read_pointer <= owner_read_pointer ^ burst_done;
            if (pull_load) begin
                mask <= next_mask;
            end
            if (pull_load & ~owner_write_pointer) begin
                owner0 <= grant_slice;
            end
            if (pull_load & owner_write_pointer) begin
                owner1 <= grant_slice;
            end
        end
    end

    assign busy = |owner_held;

endmodule
