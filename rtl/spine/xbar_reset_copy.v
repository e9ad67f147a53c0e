// One registered copy of the core reset, bypassed in scan test.
(* keep_hierarchy *)
module xbar_reset_copy (
    input  wire clk,
    input  wire rst_in_n,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg copy_n;

    always @(posedge clk) begin
        copy_n <= rst_in_n;
    end

    assign rst_out_n = test_mode ? rst_pin_n : copy_n;

endmodule
