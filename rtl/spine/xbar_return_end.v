// Return buffers and cluster arbiters at one end of the spine.
module xbar_return_end #(
    parameter [0:0] END_INDEX = 1'b0      // 0 for clusters 0 to 3, 1 for clusters 4 to 7
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // SLICE RETURN STREAMS
    input  wire [7:0]    ret_valid,
    input  wire [23:0]   ret_cluster,
    input  wire [47:0]   ret_tag,
    input  wire [1023:0] ret_data,
    input  wire [7:0]    ret_last,
    input  wire [15:0]   ret_resp,
    output wire [7:0]    ret_ready,

    // CLUSTER READ REGISTERS
    input  wire [3:0]    read_space,
    output wire [3:0]    beat_valid,
    output wire [511:0]  beat_data,
    output wire [23:0]   beat_tag,
    output wire [3:0]    beat_last,
    output wire [7:0]    beat_resp,

    output wire          busy
);

    wire [7:0]    head_valid;
    wire [15:0]   head_cluster;
    wire [47:0]   head_tag;
    wire [1023:0] head_data;
    wire [7:0]    head_last;
    wire [15:0]   head_resp;
    wire [7:0]    buffer_busy;
    wire [31:0]   arbiter_pop;
    reg  [31:0]   request;
    reg  [7:0]    pop;
    integer       k;
    integer       t;
    genvar        g;

    // SLICE BUFFERS
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slice
            xbar_return_buffer u_buffer (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .in_valid     (ret_valid[g] & (ret_cluster[g*3 + 2] == END_INDEX)),
                .in_cluster   (ret_cluster[g*3 +: 2]),
                .in_tag       (ret_tag[g*6 +: 6]),
                .in_data      (ret_data[g*128 +: 128]),
                .in_last      (ret_last[g]),
                .in_resp      (ret_resp[g*2 +: 2]),
                .ready        (ret_ready[g]),
                .pop          (pop[g]),
                .head_valid   (head_valid[g]),
                .head_cluster (head_cluster[g*2 +: 2]),
                .head_tag     (head_tag[g*6 +: 6]),
                .head_data    (head_data[g*128 +: 128]),
                .head_last    (head_last[g]),
                .head_resp    (head_resp[g*2 +: 2]),
                .busy         (buffer_busy[g])
            );
        end
    endgenerate

    // REQUESTS AND POPS
    always @(*) begin
        pop = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (t = 0; t < 8; t = t + 1) begin
                request[k*8 + t] = head_valid[t] & (head_cluster[t*2 +: 2] == k[1:0]);
            end
            pop = pop | arbiter_pop[k*8 +: 8];
        end
    end

    // CLUSTER ARBITERS
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_cluster
            xbar_return_arbiter u_arbiter (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .request    (request[g*8 +: 8]),
                .head_data  (head_data),
                .head_tag   (head_tag),
                .head_last  (head_last),
                .head_resp  (head_resp),
                .space      (read_space[g]),
                .pop        (arbiter_pop[g*8 +: 8]),
                .beat_valid (beat_valid[g]),
                .beat_data  (beat_data[g*128 +: 128]),
                .beat_tag   (beat_tag[g*6 +: 6]),
                .beat_last  (beat_last[g]),
                .beat_resp  (beat_resp[g*2 +: 2])
            );
        end
    endgenerate

    assign busy = |buffer_busy;

endmodule
