// Tracker entries, their lookups and the target command port.
module xbar_slice_tracker #(
    parameter TRACKER_DEPTH = 20
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        port_rst_n,           // direct reset for the port valid

    input  wire                        pick_valid,
    input  wire [2:0]                  pick_cluster,
    input  wire [63:0]                 pick_data,
    input  wire                        allocate,
    input  wire [TRACKER_DEPTH-1:0]    free_entry,
    input  wire [4:0]                  free_entry_index,
    input  wire [3:0]                  free_slot_index,

    input  wire                        read_beat,
    input  wire                        read_done,            // last beat of a read arrived
    input  wire                        completion_arrived,
    input  wire [4:0]                  response_index,
    input  wire [1:0]                  response_code,
    input  wire                        completion_sent,
    input  wire [4:0]                  completion_sent_index,
    input  wire [4:0]                  job_index,

    output wire                        response_write,
    output wire                        response_started,
    output wire [3:0]                  response_slot,
    output wire [2:0]                  response_cluster,
    output wire [5:0]                  response_tag,
    output wire [2:0]                  job_cluster,
    output wire [5:0]                  job_tag,
    output wire [1:0]                  job_code,

    output reg  [TRACKER_DEPTH-1:0]    entry_valid,
    output reg  [TRACKER_DEPTH-1:0]    entry_holds,
    output wire [TRACKER_DEPTH-1:0]    entry_write,
    output wire [33*TRACKER_DEPTH-1:0] entry_lines,
    output wire [TRACKER_DEPTH-1:0]    entry_release,
    output reg  [5:0]                  entries_free,

    input  wire                        write_command_valid,  // a write has all its data
    input  wire [4:0]                  write_command_index,
    output wire                        write_command_pop,
    output wire                        write_command_sent,

    output reg                         tg_cmd_valid,
    input  wire                        tg_cmd_ready,
    output reg  [63:0]                 tg_cmd_data,
    output reg  [4:0]                  tg_cmd_tag,

    output wire                        holding
);

    reg  [63:0] entry_command [0:TRACKER_DEPTH-1];
    reg  [2:0]  entry_cluster [0:TRACKER_DEPTH-1];
    reg  [3:0]  entry_slot [0:TRACKER_DEPTH-1];
    reg  [1:0]  entry_code [0:TRACKER_DEPTH-1];
    reg  [TRACKER_DEPTH-1:0] entry_started;   // a beat of the read has arrived
    reg         prefer_write;

    wire [31:0] response_onehot = 32'd1 << response_index;
    wire [31:0] beat_onehot = read_beat ? response_onehot : 32'd0;
    wire [31:0] done_onehot = read_done ? response_onehot : 32'd0;
    wire [31:0] arrived_onehot = completion_arrived ? response_onehot : 32'd0;
    wire [31:0] sent_onehot = completion_sent ? (32'd1 << completion_sent_index) : 32'd0;

    // ENTRIES
    // The command fields are written into the first free entry whenever a pick is present,
    // so the wide write enables stay off the line-check path. Only the valid and hold bits
    // wait for the allocation decision.
    always @(posedge clk) begin : entry_update
        integer i;
        if (!rst_n) begin
            entry_valid <= {TRACKER_DEPTH{1'b0}};
            entry_holds <= {TRACKER_DEPTH{1'b0}};
            entry_started <= {TRACKER_DEPTH{1'b0}};
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
                entry_command[i] <= 64'd0;
                entry_cluster[i] <= 3'd0;
                entry_slot[i] <= 4'd0;
                entry_code[i] <= 2'd0;
            end
        end else begin
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
                if (pick_valid && free_entry[i]) begin
                    entry_command[i] <= pick_data;
                    entry_cluster[i] <= pick_cluster;
                    entry_slot[i] <= free_slot_index;
                end
                if (arrived_onehot[i]) begin
                    entry_code[i] <= response_code;
                end
                if (allocate && free_entry[i]) begin
                    entry_valid[i] <= 1'b1;
                    entry_holds[i] <= 1'b1;
                    entry_started[i] <= 1'b0;
                end else begin
                    if (beat_onehot[i]) begin
                        entry_started[i] <= 1'b1;
                    end
                    if (done_onehot[i] || sent_onehot[i]) begin
                        entry_valid[i] <= 1'b0;
                    end
                    if (done_onehot[i] || arrived_onehot[i]) begin
                        entry_holds[i] <= 1'b0;
                    end
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < TRACKER_DEPTH; g = g + 1) begin : entry_port
            assign entry_write[g] = entry_command[g][63];
            assign entry_lines[33*g+32:33*g] = entry_command[g][39:7];
        end
    endgenerate

    assign entry_release = entry_holds & (done_onehot[TRACKER_DEPTH-1:0] | arrived_onehot[TRACKER_DEPTH-1:0]);

    // FREE ENTRY COUNT
    // Kept as a register for the pick, which must not wait for a count of the valid bits.
    // Freed entries are added a cycle late to keep the response lookup off the count, so the
    // count can be low for a cycle but never high.
    localparam [5:0] ENTRY_COUNT = TRACKER_DEPTH;

    reg  [1:0] entries_freed;              // entries freed in the last cycle
    wire [5:0] entries_counted = entries_free + {4'd0, entries_freed};

    always @(posedge clk) begin
        if (!rst_n) begin
            entries_freed <= 2'd0;
            entries_free <= ENTRY_COUNT;
        end else begin
            entries_freed <= {1'b0, read_done} + {1'b0, completion_sent};
            if (allocate) begin
                entries_free <= entries_counted - 6'd1;
            end else begin
                entries_free <= entries_counted;
            end
        end
    end

    // LOOKUPS
    assign response_write = entry_command[response_index][63];
    assign response_started = entry_started[response_index];
    assign response_slot = entry_slot[response_index];
    assign response_cluster = entry_cluster[response_index];
    assign response_tag = entry_command[response_index][56:51];
    assign job_cluster = entry_cluster[job_index];
    assign job_tag = entry_command[job_index][56:51];
    assign job_code = entry_code[job_index];

    // PENDING READS
    wire       read_pending;
    wire [4:0] read_pending_index;
    wire       pick_read = ~pick_data[63];
    wire       port_free = ~tg_cmd_valid | tg_cmd_ready;
    wire       pending_any = read_pending | write_command_valid;
    wire       direct = allocate & pick_read & ~pending_any;
    wire       serve_write = write_command_valid & (~read_pending | prefer_write);
    wire       serve_read = read_pending & ~serve_write;
    wire       read_push = allocate & pick_read & ~(direct & port_free);
    wire       read_pop = port_free & serve_read;

    xbar_slice_fifo #(
        .WIDTH (5),
        .DEPTH (16)
    ) u_read_pending (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (read_push),
        .push_data (free_entry_index),
        .pop       (read_pop),
        .not_empty (read_pending),
        .head_data (read_pending_index)
    );

    // TARGET COMMAND PORT
    // Pending reads and writes alternate. A new read goes straight to the port only when
    // nothing is pending, so reads of one line leave in the order they were allocated.
    wire [4:0]  selected_index = serve_write ? write_command_index : read_pending_index;
    wire [63:0] selected_command = entry_command[selected_index];

    always @(posedge clk) begin
        if (!port_rst_n) begin
            tg_cmd_valid <= 1'b0;
        end else if (port_free) begin
            tg_cmd_valid <= pending_any | direct;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tg_cmd_data <= 64'd0;
            tg_cmd_tag <= 5'd0;
            prefer_write <= 1'b0;
        end else if (port_free) begin
            if (pending_any) begin
                tg_cmd_data <= selected_command;
                tg_cmd_tag <= selected_index;
                prefer_write <= serve_read;
            end else if (direct) begin
                tg_cmd_data <= pick_data;
                tg_cmd_tag <= free_entry_index;
            end
        end
    end

    assign write_command_pop = port_free & serve_write;
    assign write_command_sent = tg_cmd_valid & tg_cmd_ready & tg_cmd_data[63];

    assign holding = (|entry_valid) | tg_cmd_valid | read_pending | (|entries_freed);

endmodule
