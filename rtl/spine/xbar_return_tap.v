// Clears one slice's return beat in reset before it fans out to both spine ends.
module xbar_return_tap (
    input  wire         rst_n,
    input  wire [2:0]   ret_cluster,
    input  wire [5:0]   ret_tag,
    input  wire [127:0] ret_data,
    input  wire         ret_last,
    input  wire [1:0]   ret_resp,
    output wire [2:0]   beat_cluster,
    output wire [5:0]   beat_tag,
    output wire [127:0] beat_data,
    output wire         beat_last,
    output wire [1:0]   beat_resp
);

    assign beat_cluster = ret_cluster & {3{rst_n}};
    assign beat_tag = ret_tag & {6{rst_n}};
    assign beat_data = ret_data & {128{rst_n}};
    assign beat_last = ret_last & rst_n;
    assign beat_resp = ret_resp & {2{rst_n}};

endmodule
