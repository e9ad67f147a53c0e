// Target slice: command queues, ordering tracker, write and read buffers for one target.
module xbar_slice #(
    parameter TRACKER_DEPTH = 20
) (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          scan_en,
    input  wire [2:0]    scan_in,
    output wire [2:0]    scan_out,

    input  wire          bus_valid,
    input  wire [2:0]    bus_cluster,
    input  wire [63:0]   bus_data,
    output wire          credit_valid,
    output wire [2:0]    credit_cluster,

    output wire          pull_valid,
    output wire [2:0]    pull_cluster,
    output wire [5:0]    pull_tag,
    input  wire [7:0]    wbus_valid,
    input  wire [7:0]    wbus_last,
    input  wire [1023:0] wbus_data,

    output wire          ret_valid,
    input  wire [1:0]    ret_ready,
    output wire [2:0]    ret_cluster,
    output wire [5:0]    ret_tag,
    output wire [127:0]  ret_data,
    output wire          ret_last,
    output wire [1:0]    ret_resp,

    output reg           busy,

    output wire          tg_cmd_valid,
    input  wire          tg_cmd_ready,
    output wire [63:0]   tg_cmd_data,
    output wire [4:0]    tg_cmd_tag,
    output wire          tg_wr_valid,
    input  wire          tg_wr_ready,
    output wire [127:0]  tg_wr_data,
    output wire [4:0]    tg_wr_tag,
    output wire          tg_wr_last,
    input  wire          tg_rd_valid,
    output reg           tg_rd_ready,
    input  wire [127:0]  tg_rd_data,
    input  wire [4:0]    tg_rd_tag,
    input  wire          tg_rd_last,
    input  wire [1:0]    tg_rd_resp
);

    wire                        clk;
    reg                         local_rst_n;
    reg                         awake;
    wire                        holding;
    wire                        queue_holding;
    wire                        tracker_holding;
    wire                        write_holding;
    wire                        read_holding;

    wire                        pick_valid;
    wire [2:0]                  pick_cluster;
    wire [63:0]                 pick_data;
    wire [263:0]                head_lines;
    wire [7:0]                  head_writes;
    wire [7:0]                  head_blocked;

    wire [TRACKER_DEPTH-1:0]    entry_valid;
    wire [TRACKER_DEPTH-1:0]    entry_holds;
    wire [TRACKER_DEPTH-1:0]    entry_write;
    wire [33*TRACKER_DEPTH-1:0] entry_lines;
    wire [TRACKER_DEPTH-1:0]    entry_release;
    wire                        allocate;
    wire [TRACKER_DEPTH-1:0]    free_entry;
    wire [4:0]                  free_entry_index;
    wire [3:0]                  free_slot_index;
    wire [5:0]                  entries_free;
    wire [15:0]                 slot_free;
    wire [4:0]                  read_slots_free;
    wire [3:0]                  write_slots_free;
    wire                        read_room;
    wire                        write_room;

    wire [4:0]                  response_index;
    wire [1:0]                  response_code;
    wire                        response_write;
    wire                        response_started;
    wire                        read_beat;
    wire [3:0]                  response_slot;
    wire [2:0]                  response_cluster;
    wire [5:0]                  response_tag;
    wire                        read_done;
    wire                        completion_arrived;
    wire [4:0]                  job_index;
    wire [2:0]                  job_cluster;
    wire [5:0]                  job_tag;
    wire [1:0]                  job_code;
    wire                        completion_sent;
    wire [4:0]                  completion_sent_index;

    wire                        write_command_valid;
    wire [4:0]                  write_command_index;
    wire                        write_command_pop;
    wire                        write_command_sent;

    // ROOT CLOCK GATE
    // The bus valid reaches the gate through one OR only, because it arrives against a
    // clock that has not yet passed the slice's tree.
    xbar_clock_gate u_root_gate (
        .clk         (core_clk),
        .enable      (bus_valid | awake),
        .test_enable (scan_en),
        .gated_clk   (clk)
    );

    // LOCAL RESET
    // The slice's own flops take a registered copy of the reset, so its fanout tree has a
    // whole cycle. They enter and leave reset one edge after the port valids and readies,
    // which take the reset directly. The spine's first command after reset arrives later
    // than that edge.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            local_rst_n <= 1'b0;
        end else begin
            local_rst_n <= 1'b1;
        end
    end

    // Free-running, so that reset opens the gate in time for the local reset edge.
    always @(posedge core_clk) begin
        if (!core_rst_n || !local_rst_n) begin
            awake <= 1'b1;
        end else begin
            awake <= bus_valid | holding;
        end
    end

    // The response ready runs on the free clock so that it falls on the first edge of reset
    // even when the slice was idle and its gate closed.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            tg_rd_ready <= 1'b0;
        end else begin
            tg_rd_ready <= 1'b1;
        end
    end

    // BUSY
    assign holding = queue_holding | tracker_holding | write_holding | read_holding | credit_valid;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= holding;
        end
    end

    // COMMAND QUEUES AND PICK
    xbar_slice_queue u_queue (
        .clk           (clk),
        .rst_n         (local_rst_n),
        .bus_valid     (bus_valid),
        .bus_cluster   (bus_cluster),
        .bus_data      (bus_data),
        .head_blocked  (head_blocked),
        .read_room     (read_room),
        .write_room    (write_room),
        .consume       (allocate),
        .pick_valid    (pick_valid),
        .pick_cluster  (pick_cluster),
        .pick_data     (pick_data),
        .head_lines    (head_lines),
        .head_writes   (head_writes),
        .holding       (queue_holding)
    );

    // LINE CHECK AND ALLOCATION
    xbar_slice_check #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_check (
        .clk              (clk),
        .rst_n            (local_rst_n),
        .port_rst_n       (core_rst_n),
        .pick_valid       (pick_valid),
        .pick_cluster     (pick_cluster),
        .pick_line        (pick_data[39:7]),
        .pick_write       (pick_data[63]),
        .head_lines       (head_lines),
        .head_writes      (head_writes),
        .entry_valid      (entry_valid),
        .entry_holds      (entry_holds),
        .entry_write      (entry_write),
        .entry_lines      (entry_lines),
        .entry_release    (entry_release),
        .entries_free     (entries_free),
        .slot_free        (slot_free),
        .read_slots_free  (read_slots_free),
        .write_slots_free (write_slots_free),
        .read_room        (read_room),
        .write_room       (write_room),
        .head_blocked     (head_blocked),
        .allocate         (allocate),
        .free_entry       (free_entry),
        .free_entry_index (free_entry_index),
        .free_slot_index  (free_slot_index),
        .credit_valid     (credit_valid),
        .credit_cluster   (credit_cluster)
    );

    // TRACKER AND TARGET COMMAND PORT
    xbar_slice_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                   (clk),
        .rst_n                 (local_rst_n),
        .port_rst_n            (core_rst_n),
        .pick_valid            (pick_valid),
        .pick_cluster          (pick_cluster),
        .pick_data             (pick_data),
        .allocate              (allocate),
        .free_entry            (free_entry),
        .free_entry_index      (free_entry_index),
        .free_slot_index       (free_slot_index),
        .read_beat             (read_beat),
        .read_done             (read_done),
        .completion_arrived    (completion_arrived),
        .response_index        (response_index),
        .response_code         (response_code),
        .completion_sent       (completion_sent),
        .completion_sent_index (completion_sent_index),
        .job_index             (job_index),
        .response_write        (response_write),
        .response_started      (response_started),
        .response_slot         (response_slot),
        .response_cluster      (response_cluster),
        .response_tag          (response_tag),
        .job_cluster           (job_cluster),
        .job_tag               (job_tag),
        .job_code              (job_code),
        .entry_valid           (entry_valid),
        .entry_holds           (entry_holds),
        .entry_write           (entry_write),
        .entry_lines           (entry_lines),
        .entry_release         (entry_release),
        .entries_free          (entries_free),
        .write_command_valid   (write_command_valid),
        .write_command_index   (write_command_index),
        .write_command_pop     (write_command_pop),
        .write_command_sent    (write_command_sent),
        .tg_cmd_valid          (tg_cmd_valid),
        .tg_cmd_ready          (tg_cmd_ready),
        .tg_cmd_data           (tg_cmd_data),
        .tg_cmd_tag            (tg_cmd_tag),
        .holding               (tracker_holding)
    );

    // WRITE PATH
    xbar_slice_write u_write (
        .clk                 (clk),
        .rst_n               (local_rst_n),
        .port_rst_n          (core_rst_n),
        .allocate_write      (allocate & pick_data[63]),
        .allocate_index      (free_entry_index),
        .allocate_cluster    (pick_cluster),
        .allocate_tag        (pick_data[56:51]),
        .allocate_beats      (pick_data[59:57]),
        .write_slots_free    (write_slots_free),
        .pull_valid          (pull_valid),
        .pull_cluster        (pull_cluster),
        .pull_tag            (pull_tag),
        .wbus_valid          (wbus_valid),
        .wbus_last           (wbus_last),
        .wbus_data           (wbus_data),
        .write_command_valid (write_command_valid),
        .write_command_index (write_command_index),
        .write_command_pop   (write_command_pop),
        .write_command_sent  (write_command_sent),
        .tg_wr_valid         (tg_wr_valid),
        .tg_wr_ready         (tg_wr_ready),
        .tg_wr_data          (tg_wr_data),
        .tg_wr_tag           (tg_wr_tag),
        .tg_wr_last          (tg_wr_last),
        .holding             (write_holding)
    );

    // READ PATH AND RETURN STREAM
    xbar_slice_read #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_read (
        .clk                   (clk),
        .rst_n                 (local_rst_n),
        .port_rst_n            (core_rst_n),
        .tg_rd_valid           (tg_rd_valid),
        .tg_rd_ready           (tg_rd_ready),
        .tg_rd_data            (tg_rd_data),
        .tg_rd_tag             (tg_rd_tag),
        .tg_rd_last            (tg_rd_last),
        .tg_rd_resp            (tg_rd_resp),
        .allocate_read         (allocate & ~pick_data[63]),
        .allocate_slot         (free_slot_index),
        .allocate_cluster      (pick_cluster),
        .allocate_tag          (pick_data[56:51]),
        .slot_free             (slot_free),
        .read_slots_free       (read_slots_free),
        .response_index        (response_index),
        .response_code         (response_code),
        .response_write        (response_write),
        .response_started      (response_started),
        .response_slot         (response_slot),
        .response_cluster      (response_cluster),
        .response_tag          (response_tag),
        .read_beat             (read_beat),
        .read_done             (read_done),
        .completion_arrived    (completion_arrived),
        .job_index             (job_index),
        .job_cluster           (job_cluster),
        .job_tag               (job_tag),
        .job_code              (job_code),
        .completion_sent       (completion_sent),
        .completion_sent_index (completion_sent_index),
        .ret_valid             (ret_valid),
        .ret_ready             (ret_ready),
        .ret_cluster           (ret_cluster),
        .ret_tag               (ret_tag),
        .ret_data              (ret_data),
        .ret_last              (ret_last),
        .ret_resp              (ret_resp),
        .holding               (read_holding)
    );

    // SCAN
    // The chains are stitched after synthesis.
    assign scan_out = 3'b000;

endmodule
