// Credit counts and eligibility bits of one cluster towards the eight target queues.
module xbar_credit_bank (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [4:0] limit,
    input  wire       limit_update,
    input  wire       request_valid,
    input  wire [7:0] request_target,   // one-hot target of the request register
    input  wire       grant,
    input  wire [7:0] credit,           // one credit returned by each slice
    output reg  [7:0] eligible
);

    reg  [39:0] count;
    reg  [39:0] count_next;
    reg  [7:0]  eligible_next;
    reg  [5:0]  headroom;
    reg  [4:0]  count_up;
    reg  [4:0]  count_down;
    reg         below_up;
    reg         below_now;
    reg         below_down;
    reg         take;
    reg         step_up;
    reg         step_down;
    reg         step_none;
    wire        bank_enable;
    wire        bank_clk;
    integer     t;

    // The grant only drives the last select. The three candidate counts and their
    // compares with the limit come from one difference, limit minus count, ready before
    // the grant settles.
    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            headroom = {1'b0, limit} - {1'b0, count[t*5 +: 5]};
            count_up = count[t*5 +: 5] + 5'd1;
            count_down = count[t*5 +: 5] - 5'd1;
            below_up = ~headroom[5] & (|headroom[4:1]);
            below_now = ~headroom[5] & (|headroom[4:0]);
            below_down = ~headroom[5];
            take = grant & request_target[t];
            step_up = take & ~credit[t];
            step_down = ~take & credit[t];
            step_none = ~(step_up | step_down);
            count_next[t*5 +: 5] = ({5{step_up}} & count_up) | ({5{step_none}} & count[t*5 +: 5]) | ({5{step_down}} & count_down);
            eligible_next[t] = (step_up & below_up) | (step_none & below_now) | (step_down & below_down);
        end
    end

    // A limit write opens the gate for one cycle, so the bits follow the new limit.
    assign bank_enable = ~rst_n | request_valid | (|credit) | limit_update;

    xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            count <= 40'd0;
            eligible <= 8'hff;
        end
        else begin
            count <= count_next;
            eligible <= eligible_next;
        end
    end

endmodule
