// Register-clock half of the register port handshake.
module xbar_reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        rp_req,
    input  wire        rp_write,
    input  wire [5:0]  rp_addr,
    input  wire [15:0] rp_wdata,        // no register uses the upper half
    output reg         rp_ack,
    output reg  [31:0] rp_rdata,
    output reg         port_request,
    output reg         port_write,
    output reg  [5:0]  port_addr,
    output reg  [15:0] port_wdata,
    input  wire        core_acknowledge,
    input  wire [31:0] core_read_data
);

    wire acknowledge_synced;
    reg  acknowledge_armed;
    wire acknowledge_next;
    wire read_enable;
    wire read_clk;

    xbar_sync u_acknowledge_sync (
        .clk      (clk),
        .async_in (core_acknowledge),
        .sync_out (acknowledge_synced)
    );

    // ACKNOWLEDGE
    // rp_ack rises only after the synchronized acknowledge has read low during the registered
    // request. A register reset cuts the request short, and the core's acknowledge of the cut
    // access can still be in the synchronizer when the next request is registered. The core
    // lowers it within four core_clk cycles of the request falling, inside one reg_clk cycle.
    assign acknowledge_next = acknowledge_synced & (rp_ack | (port_request & acknowledge_armed));

    always @(posedge clk) begin
        if (!rst_n) begin
            port_request <= 1'b0;
            acknowledge_armed <= 1'b0;
            rp_ack <= 1'b0;
        end
        else begin
            port_request <= rp_req;
            acknowledge_armed <= port_request & (acknowledge_armed | ~acknowledge_synced);
            rp_ack <= acknowledge_next;
        end
    end

    // ACCESS FIELDS
    // Loaded at every reg_clk edge while no request is registered and held while one is.
    // The edge that registers rp_req also takes the fields, which the master holds from
    // before rp_req rises, so they stay unchanged for as long as port_request is high and
    // cross to the core as registers of this domain.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_write <= 1'b0;
            port_addr <= 6'd0;
            port_wdata <= 16'd0;
        end
        else if (!port_request) begin
            port_write <= rp_write;
            port_addr <= rp_addr;
            port_wdata <= rp_wdata;
        end
    end

    // READ DATA
    // The core holds its read data for as long as its acknowledge is high, so it is stable
    // when rp_ack rises and is taken without a synchronizer.
    assign read_enable = ~rst_n | (acknowledge_next ^ rp_ack);

    xbar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            rp_rdata <= 32'd0;
        end
        else if (acknowledge_next) begin
            rp_rdata <= core_read_data;
        end
        else begin
            rp_rdata <= 32'd0;
        end
    end

endmodule
