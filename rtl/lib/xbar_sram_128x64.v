// Two-port 128x64 register file macro behind one wrapper.
module xbar_sram_128x64 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [6:0] write_addr,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [6:0] read_addr,
    output wire [63:0] read_data
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data)
    );

endmodule
