// Behavioural model of the fakeregfile_128x64 macro, from its LEF and Liberty pins.
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0] waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0] raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:128-1];

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read at the address being written returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
