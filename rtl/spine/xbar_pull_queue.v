// Two-entry queue of one slice's write pull requests.
module xbar_pull_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       pull_valid,
    input  wire [2:0] pull_cluster,
    input  wire [5:0] pull_tag,
    input  wire       pop,
    output wire       head_valid,
    output wire [2:0] head_cluster,
    output wire [5:0] head_tag,
    output wire       busy
);

    reg  [1:0] entry_valid;
    reg        write_pointer;
    reg        read_pointer;
    reg  [8:0] entry0;                  // cluster and tag
    reg  [8:0] entry1;
    reg  [1:0] entry_valid_next;
    wire       queue_enable;
    wire       queue_clk;

    assign head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
    assign head_cluster = read_pointer ? entry1[8:6] : entry0[8:6];
    assign head_tag = read_pointer ? entry1[5:0] : entry0[5:0];

    // A slice has at most two pulls open, so a pulse always finds a free entry.
    always @(*) begin
        entry_valid_next = entry_valid;
        if (pop) begin
            entry_valid_next[read_pointer] = 1'b0;
        end
        if (pull_valid) begin
            entry_valid_next[write_pointer] = 1'b1;
        end
    end

    assign queue_enable = ~rst_n | pull_valid | (|entry_valid);

    xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            entry0 <= 9'd0;
            entry1 <= 9'd0;
        end
        else begin
            entry_valid <= entry_valid_next;
            write_pointer <= write_pointer ^ pull_valid;
            read_pointer <= read_pointer ^ pop;
            if (pull_valid & ~write_pointer) begin
                entry0 <= {pull_cluster, pull_tag};
            end
            if (pull_valid & write_pointer) begin
                entry1 <= {pull_cluster, pull_tag};
            end
        end
    end

    assign busy = |entry_valid;

endmodule
