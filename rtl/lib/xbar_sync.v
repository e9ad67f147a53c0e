// Two-stage synchronizer for one level signal.
module xbar_sync (
    input  wire clk,
    input  wire async_in,
    output wire sync_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
    end

    assign sync_out = stage2;

endmodule
