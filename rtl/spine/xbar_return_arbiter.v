// Return arbiter of one cluster over the eight slice buffers of its end.
module xbar_return_arbiter (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [7:0]    request,        // buffer heads for this cluster
    input  wire [1023:0] head_data,
    input  wire [47:0]   head_tag,
    input  wire [7:0]    head_last,
    input  wire [15:0]   head_resp,
    input  wire          space,          // the cluster read register can load
    output wire [7:0]    pop,
    output wire          beat_valid,
    output reg  [127:0]  beat_data,
    output reg  [5:0]    beat_tag,
    output reg           beat_last,
    output reg  [1:0]    beat_resp
);

    reg  [7:0] mask;
    reg        locked;
    reg  [7:0] owner;
    wire [7:0] rr_grant;
    wire [7:0] next_mask;
    wire [7:0] select;
    wire       arbiter_enable;
    wire       arbiter_clk;
    integer    t;

    xbar_rr_select u_select (
        .request    (request),
        .start_mask (mask),
        .grant      (rr_grant),
        .next_mask  (next_mask)
    );

    // The choice is held from the first beat of a read to its last, so its beats stay
    // together at the cluster. Reset clears the select, which zeroes the beat fields.
    assign select = {8{rst_n}} & (locked ? (owner & request) : rr_grant);
    assign beat_valid = |select;
    assign pop = select & {8{space}};

    always @(*) begin
        beat_data = 128'd0;
        beat_tag = 6'd0;
        beat_last = 1'b0;
        beat_resp = 2'd0;
        for (t = 0; t < 8; t = t + 1) begin
            beat_data = beat_data | ({128{select[t]}} & head_data[t*128 +: 128]);
            beat_tag = beat_tag | ({6{select[t]}} & head_tag[t*6 +: 6]);
            beat_last = beat_last | (select[t] & head_last[t]);
            beat_resp = beat_resp | ({2{select[t]}} & head_resp[t*2 +: 2]);
        end
    end

    assign arbiter_enable = ~rst_n | (|request);

    xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (arbiter_enable),
        .test_enable (scan_en),
        .gated_clk   (arbiter_clk)
    );

    always @(posedge arbiter_clk) begin
        if (!rst_n) begin
            mask <= 8'd0;
            locked <= 1'b0;
            owner <= 8'd0;
        end
        else if (|pop) begin
            locked <= ~beat_last;
            owner <= select;
            if (~locked) begin
                mask <= next_mask;
            end
        end
    end

endmodule
