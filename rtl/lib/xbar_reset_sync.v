// Reset synchronizer for both edges, bypassed in scan test.
module xbar_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    wire rst_meta_n;

    xbar_sync u_sync (
        .clk      (clk),
        .async_in (rst_pin_n),
        .sync_out (rst_meta_n)
    );

    assign rst_sync_n = test_mode ? rst_pin_n : rst_meta_n;

endmodule
