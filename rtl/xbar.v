// Poulton-XBAR top: eight target slices and the spine between them.
module xbar (
    // CLOCKS AND RESETS
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // CLUSTER PORTS
    input  wire         cl0_cmd_valid,
    output wire         cl0_cmd_ready,
    input  wire [63:0]  cl0_cmd_data,
    output wire         cl0_wp_valid,
    input  wire         cl0_wp_ready,
    output wire [5:0]   cl0_wp_tag,
    input  wire         cl0_wr_valid,
    output wire         cl0_wr_ready,
    input  wire [127:0] cl0_wr_data,
    input  wire         cl0_wr_last,
    output wire         cl0_rd_valid,
    input  wire         cl0_rd_ready,
    output wire [127:0] cl0_rd_data,
    output wire [5:0]   cl0_rd_tag,
    output wire         cl0_rd_last,
    output wire [1:0]   cl0_rd_resp,

    input  wire         cl1_cmd_valid,
    output wire         cl1_cmd_ready,
    input  wire [63:0]  cl1_cmd_data,
    output wire         cl1_wp_valid,
    input  wire         cl1_wp_ready,
    output wire [5:0]   cl1_wp_tag,
    input  wire         cl1_wr_valid,
    output wire         cl1_wr_ready,
    input  wire [127:0] cl1_wr_data,
    input  wire         cl1_wr_last,
    output wire         cl1_rd_valid,
    input  wire         cl1_rd_ready,
    output wire [127:0] cl1_rd_data,
    output wire [5:0]   cl1_rd_tag,
    output wire         cl1_rd_last,
    output wire [1:0]   cl1_rd_resp,

    input  wire         cl2_cmd_valid,
    output wire         cl2_cmd_ready,
    input  wire [63:0]  cl2_cmd_data,
    output wire         cl2_wp_valid,
    input  wire         cl2_wp_ready,
    output wire [5:0]   cl2_wp_tag,
    input  wire         cl2_wr_valid,
    output wire         cl2_wr_ready,
    input  wire [127:0] cl2_wr_data,
    input  wire         cl2_wr_last,
    output wire         cl2_rd_valid,
    input  wire         cl2_rd_ready,
    output wire [127:0] cl2_rd_data,
    output wire [5:0]   cl2_rd_tag,
    output wire         cl2_rd_last,
    output wire [1:0]   cl2_rd_resp,

    input  wire         cl3_cmd_valid,
    output wire         cl3_cmd_ready,
    input  wire [63:0]  cl3_cmd_data,
    output wire         cl3_wp_valid,
    input  wire         cl3_wp_ready,
    output wire [5:0]   cl3_wp_tag,
    input  wire         cl3_wr_valid,
    output wire         cl3_wr_ready,
    input  wire [127:0] cl3_wr_data,
    input  wire         cl3_wr_last,
    output wire         cl3_rd_valid,
    input  wire         cl3_rd_ready,
    output wire [127:0] cl3_rd_data,
    output wire [5:0]   cl3_rd_tag,
    output wire         cl3_rd_last,
    output wire [1:0]   cl3_rd_resp,

    input  wire         cl4_cmd_valid,
    output wire         cl4_cmd_ready,
    input  wire [63:0]  cl4_cmd_data,
    output wire         cl4_wp_valid,
    input  wire         cl4_wp_ready,
    output wire [5:0]   cl4_wp_tag,
    input  wire         cl4_wr_valid,
    output wire         cl4_wr_ready,
    input  wire [127:0] cl4_wr_data,
    input  wire         cl4_wr_last,
    output wire         cl4_rd_valid,
    input  wire         cl4_rd_ready,
    output wire [127:0] cl4_rd_data,
    output wire [5:0]   cl4_rd_tag,
    output wire         cl4_rd_last,
    output wire [1:0]   cl4_rd_resp,

    input  wire         cl5_cmd_valid,
    output wire         cl5_cmd_ready,
    input  wire [63:0]  cl5_cmd_data,
    output wire         cl5_wp_valid,
    input  wire         cl5_wp_ready,
    output wire [5:0]   cl5_wp_tag,
    input  wire         cl5_wr_valid,
    output wire         cl5_wr_ready,
    input  wire [127:0] cl5_wr_data,
    input  wire         cl5_wr_last,
    output wire         cl5_rd_valid,
    input  wire         cl5_rd_ready,
    output wire [127:0] cl5_rd_data,
    output wire [5:0]   cl5_rd_tag,
    output wire         cl5_rd_last,
    output wire [1:0]   cl5_rd_resp,

    input  wire         cl6_cmd_valid,
    output wire         cl6_cmd_ready,
    input  wire [63:0]  cl6_cmd_data,
    output wire         cl6_wp_valid,
    input  wire         cl6_wp_ready,
    output wire [5:0]   cl6_wp_tag,
    input  wire         cl6_wr_valid,
    output wire         cl6_wr_ready,
    input  wire [127:0] cl6_wr_data,
    input  wire         cl6_wr_last,
    output wire         cl6_rd_valid,
    input  wire         cl6_rd_ready,
    output wire [127:0] cl6_rd_data,
    output wire [5:0]   cl6_rd_tag,
    output wire         cl6_rd_last,
    output wire [1:0]   cl6_rd_resp,

    input  wire         cl7_cmd_valid,
    output wire         cl7_cmd_ready,
    input  wire [63:0]  cl7_cmd_data,
    output wire         cl7_wp_valid,
    input  wire         cl7_wp_ready,
    output wire [5:0]   cl7_wp_tag,
    input  wire         cl7_wr_valid,
    output wire         cl7_wr_ready,
    input  wire [127:0] cl7_wr_data,
    input  wire         cl7_wr_last,
    output wire         cl7_rd_valid,
    input  wire         cl7_rd_ready,
    output wire [127:0] cl7_rd_data,
    output wire [5:0]   cl7_rd_tag,
    output wire         cl7_rd_last,
    output wire [1:0]   cl7_rd_resp,

    // TARGET PORTS
    output wire         tg0_cmd_valid,
    input  wire         tg0_cmd_ready,
    output wire [63:0]  tg0_cmd_data,
    output wire [4:0]   tg0_cmd_tag,
    output wire         tg0_wr_valid,
    input  wire         tg0_wr_ready,
    output wire [127:0] tg0_wr_data,
    output wire [4:0]   tg0_wr_tag,
    output wire         tg0_wr_last,
    input  wire         tg0_rd_valid,
    output wire         tg0_rd_ready,
    input  wire [127:0] tg0_rd_data,
    input  wire [4:0]   tg0_rd_tag,
    input  wire         tg0_rd_last,
    input  wire [1:0]   tg0_rd_resp,

    output wire         tg1_cmd_valid,
    input  wire         tg1_cmd_ready,
    output wire [63:0]  tg1_cmd_data,
    output wire [4:0]   tg1_cmd_tag,
    output wire         tg1_wr_valid,
    input  wire         tg1_wr_ready,
    output wire [127:0] tg1_wr_data,
    output wire [4:0]   tg1_wr_tag,
    output wire         tg1_wr_last,
    input  wire         tg1_rd_valid,
    output wire         tg1_rd_ready,
    input  wire [127:0] tg1_rd_data,
    input  wire [4:0]   tg1_rd_tag,
    input  wire         tg1_rd_last,
    input  wire [1:0]   tg1_rd_resp,

    output wire         tg2_cmd_valid,
    input  wire         tg2_cmd_ready,
    output wire [63:0]  tg2_cmd_data,
    output wire [4:0]   tg2_cmd_tag,
    output wire         tg2_wr_valid,
    input  wire         tg2_wr_ready,
    output wire [127:0] tg2_wr_data,
    output wire [4:0]   tg2_wr_tag,
    output wire         tg2_wr_last,
    input  wire         tg2_rd_valid,
    output wire         tg2_rd_ready,
    input  wire [127:0] tg2_rd_data,
    input  wire [4:0]   tg2_rd_tag,
    input  wire         tg2_rd_last,
    input  wire [1:0]   tg2_rd_resp,

    output wire         tg3_cmd_valid,
    input  wire         tg3_cmd_ready,
    output wire [63:0]  tg3_cmd_data,
    output wire [4:0]   tg3_cmd_tag,
    output wire         tg3_wr_valid,
    input  wire         tg3_wr_ready,
    output wire [127:0] tg3_wr_data,
    output wire [4:0]   tg3_wr_tag,
    output wire         tg3_wr_last,
    input  wire         tg3_rd_valid,
    output wire         tg3_rd_ready,
    input  wire [127:0] tg3_rd_data,
    input  wire [4:0]   tg3_rd_tag,
    input  wire         tg3_rd_last,
    input  wire [1:0]   tg3_rd_resp,

    output wire         tg4_cmd_valid,
    input  wire         tg4_cmd_ready,
    output wire [63:0]  tg4_cmd_data,
    output wire [4:0]   tg4_cmd_tag,
    output wire         tg4_wr_valid,
    input  wire         tg4_wr_ready,
    output wire [127:0] tg4_wr_data,
    output wire [4:0]   tg4_wr_tag,
    output wire         tg4_wr_last,
    input  wire         tg4_rd_valid,
    output wire         tg4_rd_ready,
    input  wire [127:0] tg4_rd_data,
    input  wire [4:0]   tg4_rd_tag,
    input  wire         tg4_rd_last,
    input  wire [1:0]   tg4_rd_resp,

    output wire         tg5_cmd_valid,
    input  wire         tg5_cmd_ready,
    output wire [63:0]  tg5_cmd_data,
    output wire [4:0]   tg5_cmd_tag,
    output wire         tg5_wr_valid,
    input  wire         tg5_wr_ready,
    output wire [127:0] tg5_wr_data,
    output wire [4:0]   tg5_wr_tag,
    output wire         tg5_wr_last,
    input  wire         tg5_rd_valid,
    output wire         tg5_rd_ready,
    input  wire [127:0] tg5_rd_data,
    input  wire [4:0]   tg5_rd_tag,
    input  wire         tg5_rd_last,
    input  wire [1:0]   tg5_rd_resp,

    output wire         tg6_cmd_valid,
    input  wire         tg6_cmd_ready,
    output wire [63:0]  tg6_cmd_data,
    output wire [4:0]   tg6_cmd_tag,
    output wire         tg6_wr_valid,
    input  wire         tg6_wr_ready,
    output wire [127:0] tg6_wr_data,
    output wire [4:0]   tg6_wr_tag,
    output wire         tg6_wr_last,
    input  wire         tg6_rd_valid,
    output wire         tg6_rd_ready,
    input  wire [127:0] tg6_rd_data,
    input  wire [4:0]   tg6_rd_tag,
    input  wire         tg6_rd_last,
    input  wire [1:0]   tg6_rd_resp,

    output wire         tg7_cmd_valid,
    input  wire         tg7_cmd_ready,
    output wire [63:0]  tg7_cmd_data,
    output wire [4:0]   tg7_cmd_tag,
    output wire         tg7_wr_valid,
    input  wire         tg7_wr_ready,
    output wire [127:0] tg7_wr_data,
    output wire [4:0]   tg7_wr_tag,
    output wire         tg7_wr_last,
    input  wire         tg7_rd_valid,
    output wire         tg7_rd_ready,
    input  wire [127:0] tg7_rd_data,
    input  wire [4:0]   tg7_rd_tag,
    input  wire         tg7_rd_last,
    input  wire [1:0]   tg7_rd_resp,

    // REGISTER PORT
    input  wire         rp_req,
    output wire         rp_ack,
    input  wire         rp_write,
    input  wire [5:0]   rp_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  rp_wdata,        // bits 31:16 are written to no register
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  rp_rdata,

    // SCAN
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [30:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [30:0]  scan_out
);

    wire [7:0]    slice_rst_n;
    wire          west_rst_n;
    wire          east_rst_n;
    wire          centre_rst_n;
    wire          reg_domain_rst_n;

    wire [7:0]    command_valid;
    wire [511:0]  command_data;
    wire [7:0]    request_ready;
    wire [7:0]    bus_valid;
    wire [2:0]    bus_cluster;
    wire [63:0]   bus_data;
    wire [7:0]    credit_valid;
    wire [23:0]   credit_cluster;
    wire          arbiter_busy;

    wire [7:0]    pull_valid;
    wire [23:0]   pull_cluster;
    wire [47:0]   pull_tag;
    wire [7:0]    queue_head_valid;
    wire [23:0]   queue_head_cluster;
    wire [47:0]   queue_head_tag;
    reg  [7:0]    queue_pop;
    wire [7:0]    queue_busy;
    reg  [63:0]   pull_request;          // cluster c, slice t at bit 8c+t
    wire [63:0]   pull_pop;
    wire [7:0]    pull_load;
    wire [47:0]   wp_tag;
    wire [7:0]    pull_busy;
    wire [7:0]    owner_valid;
    wire [23:0]   owner_slice;
    wire [7:0]    burst_done;
    wire [7:0]    owner_busy;

    wire [63:0]   wbus_owner;            // cluster c, slice t at bit 8c+t
    reg  [63:0]   slice_wbus_valid;      // slice t, cluster c at bit 8t+c
    wire [7:0]    wbus_last;
    wire [1023:0] wbus_data;

    wire [7:0]    ret_valid;
    wire [7:0]    ret_ready_west;
    wire [7:0]    ret_ready_east;
    wire [23:0]   ret_cluster;
    wire [47:0]   ret_tag;
    wire [1023:0] ret_data;
    wire [7:0]    ret_last;
    wire [15:0]   ret_resp;
    wire [7:0]    read_space;
    wire [7:0]    beat_valid;
    wire [1023:0] beat_data;
    wire [47:0]   beat_tag;
    wire [7:0]    beat_last;
    wire [15:0]   beat_resp;
    wire          west_busy;
    wire          east_busy;

    wire [7:0]    port_busy;
    wire [7:0]    slice_busy;
    wire          spine_busy;
    wire          port_request;
    wire          port_write;
    wire [5:0]    port_addr;
    wire [15:0]   port_wdata;
    wire          core_acknowledge;
    wire [31:0]   core_read_data;
    wire [15:0]   priority_levels;
    wire          priority_update;
    wire [39:0]   credit_limit;
    wire [7:0]    limit_update;

    integer       c;
    integer       t;
    genvar        g;

    // RESETS
    xbar_reset_tree u_core_reset (
        .clk          (core_clk),
        .rst_pin_n    (core_rst_n),
        .test_mode    (test_mode),
        .slice_rst_n  (slice_rst_n),
        .west_rst_n   (west_rst_n),
        .east_rst_n   (east_rst_n),
        .centre_rst_n (centre_rst_n)
    );

    xbar_reset_sync u_reg_reset (
        .clk        (reg_clk),
        .rst_pin_n  (reg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reg_domain_rst_n)
    );

    // CLUSTER PORT STAGES
    xbar_port_stage u_port0 (
        .clk           (core_clk),
        .rst_n         (west_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl0_cmd_valid),
        .cl_cmd_ready  (cl0_cmd_ready),
        .cl_cmd_data   (cl0_cmd_data),
        .cl_wp_valid   (cl0_wp_valid),
        .cl_wp_ready   (cl0_wp_ready),
        .cl_wp_tag     (cl0_wp_tag),
        .cl_wr_valid   (cl0_wr_valid),
        .cl_wr_ready   (cl0_wr_ready),
        .cl_wr_data    (cl0_wr_data),
        .cl_wr_last    (cl0_wr_last),
        .cl_rd_valid   (cl0_rd_valid),
        .cl_rd_ready   (cl0_rd_ready),
        .cl_rd_data    (cl0_rd_data),
        .cl_rd_tag     (cl0_rd_tag),
        .cl_rd_last    (cl0_rd_last),
        .cl_rd_resp    (cl0_rd_resp),
        .command_valid (command_valid[0]),
        .command_data  (command_data[63:0]),
        .request_ready (request_ready[0]),
        .pull_load     (pull_load[0]),
        .pull_tag      (wp_tag[5:0]),
        .owner_valid   (owner_valid[0]),
        .owner_slice   (owner_slice[2:0]),
        .burst_done    (burst_done[0]),
        .wbus_valid    (wbus_owner[7:0]),
        .wbus_last     (wbus_last[0]),
        .wbus_data     (wbus_data[127:0]),
        .beat_valid    (beat_valid[0]),
        .beat_data     (beat_data[127:0]),
        .beat_tag      (beat_tag[5:0]),
        .beat_last     (beat_last[0]),
        .beat_resp     (beat_resp[1:0]),
        .read_space    (read_space[0]),
        .busy          (port_busy[0])
    );

    xbar_port_stage u_port1 (
        .clk           (core_clk),
        .rst_n         (west_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl1_cmd_valid),
        .cl_cmd_ready  (cl1_cmd_ready),
        .cl_cmd_data   (cl1_cmd_data),
        .cl_wp_valid   (cl1_wp_valid),
        .cl_wp_ready   (cl1_wp_ready),
        .cl_wp_tag     (cl1_wp_tag),
        .cl_wr_valid   (cl1_wr_valid),
        .cl_wr_ready   (cl1_wr_ready),
        .cl_wr_data    (cl1_wr_data),
        .cl_wr_last    (cl1_wr_last),
        .cl_rd_valid   (cl1_rd_valid),
        .cl_rd_ready   (cl1_rd_ready),
        .cl_rd_data    (cl1_rd_data),
        .cl_rd_tag     (cl1_rd_tag),
        .cl_rd_last    (cl1_rd_last),
        .cl_rd_resp    (cl1_rd_resp),
        .command_valid (command_valid[1]),
        .command_data  (command_data[127:64]),
        .request_ready (request_ready[1]),
        .pull_load     (pull_load[1]),
        .pull_tag      (wp_tag[11:6]),
        .owner_valid   (owner_valid[1]),
        .owner_slice   (owner_slice[5:3]),
        .burst_done    (burst_done[1]),
        .wbus_valid    (wbus_owner[15:8]),
        .wbus_last     (wbus_last[1]),
        .wbus_data     (wbus_data[255:128]),
        .beat_valid    (beat_valid[1]),
        .beat_data     (beat_data[255:128]),
        .beat_tag      (beat_tag[11:6]),
        .beat_last     (beat_last[1]),
        .beat_resp     (beat_resp[3:2]),
        .read_space    (read_space[1]),
        .busy          (port_busy[1])
    );

    xbar_port_stage u_port2 (
        .clk           (core_clk),
        .rst_n         (west_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl2_cmd_valid),
        .cl_cmd_ready  (cl2_cmd_ready),
        .cl_cmd_data   (cl2_cmd_data),
        .cl_wp_valid   (cl2_wp_valid),
        .cl_wp_ready   (cl2_wp_ready),
        .cl_wp_tag     (cl2_wp_tag),
        .cl_wr_valid   (cl2_wr_valid),
        .cl_wr_ready   (cl2_wr_ready),
        .cl_wr_data    (cl2_wr_data),
        .cl_wr_last    (cl2_wr_last),
        .cl_rd_valid   (cl2_rd_valid),
        .cl_rd_ready   (cl2_rd_ready),
        .cl_rd_data    (cl2_rd_data),
        .cl_rd_tag     (cl2_rd_tag),
        .cl_rd_last    (cl2_rd_last),
        .cl_rd_resp    (cl2_rd_resp),
        .command_valid (command_valid[2]),
        .command_data  (command_data[191:128]),
        .request_ready (request_ready[2]),
        .pull_load     (pull_load[2]),
        .pull_tag      (wp_tag[17:12]),
        .owner_valid   (owner_valid[2]),
        .owner_slice   (owner_slice[8:6]),
        .burst_done    (burst_done[2]),
        .wbus_valid    (wbus_owner[23:16]),
        .wbus_last     (wbus_last[2]),
        .wbus_data     (wbus_data[383:256]),
        .beat_valid    (beat_valid[2]),
        .beat_data     (beat_data[383:256]),
        .beat_tag      (beat_tag[17:12]),
        .beat_last     (beat_last[2]),
        .beat_resp     (beat_resp[5:4]),
        .read_space    (read_space[2]),
        .busy          (port_busy[2])
    );

    xbar_port_stage u_port3 (
        .clk           (core_clk),
        .rst_n         (west_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl3_cmd_valid),
        .cl_cmd_ready  (cl3_cmd_ready),
        .cl_cmd_data   (cl3_cmd_data),
        .cl_wp_valid   (cl3_wp_valid),
        .cl_wp_ready   (cl3_wp_ready),
        .cl_wp_tag     (cl3_wp_tag),
        .cl_wr_valid   (cl3_wr_valid),
        .cl_wr_ready   (cl3_wr_ready),
        .cl_wr_data    (cl3_wr_data),
        .cl_wr_last    (cl3_wr_last),
        .cl_rd_valid   (cl3_rd_valid),
        .cl_rd_ready   (cl3_rd_ready),
        .cl_rd_data    (cl3_rd_data),
        .cl_rd_tag     (cl3_rd_tag),
        .cl_rd_last    (cl3_rd_last),
        .cl_rd_resp    (cl3_rd_resp),
        .command_valid (command_valid[3]),
        .command_data  (command_data[255:192]),
        .request_ready (request_ready[3]),
        .pull_load     (pull_load[3]),
        .pull_tag      (wp_tag[23:18]),
        .owner_valid   (owner_valid[3]),
        .owner_slice   (owner_slice[11:9]),
        .burst_done    (burst_done[3]),
        .wbus_valid    (wbus_owner[31:24]),
        .wbus_last     (wbus_last[3]),
        .wbus_data     (wbus_data[511:384]),
        .beat_valid    (beat_valid[3]),
        .beat_data     (beat_data[511:384]),
        .beat_tag      (beat_tag[23:18]),
        .beat_last     (beat_last[3]),
        .beat_resp     (beat_resp[7:6]),
        .read_space    (read_space[3]),
        .busy          (port_busy[3])
    );

    xbar_port_stage u_port4 (
        .clk           (core_clk),
        .rst_n         (east_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl4_cmd_valid),
        .cl_cmd_ready  (cl4_cmd_ready),
        .cl_cmd_data   (cl4_cmd_data),
        .cl_wp_valid   (cl4_wp_valid),
        .cl_wp_ready   (cl4_wp_ready),
        .cl_wp_tag     (cl4_wp_tag),
        .cl_wr_valid   (cl4_wr_valid),
        .cl_wr_ready   (cl4_wr_ready),
        .cl_wr_data    (cl4_wr_data),
        .cl_wr_last    (cl4_wr_last),
        .cl_rd_valid   (cl4_rd_valid),
        .cl_rd_ready   (cl4_rd_ready),
        .cl_rd_data    (cl4_rd_data),
        .cl_rd_tag     (cl4_rd_tag),
        .cl_rd_last    (cl4_rd_last),
        .cl_rd_resp    (cl4_rd_resp),
        .command_valid (command_valid[4]),
        .command_data  (command_data[319:256]),
        .request_ready (request_ready[4]),
        .pull_load     (pull_load[4]),
        .pull_tag      (wp_tag[29:24]),
        .owner_valid   (owner_valid[4]),
        .owner_slice   (owner_slice[14:12]),
        .burst_done    (burst_done[4]),
        .wbus_valid    (wbus_owner[39:32]),
        .wbus_last     (wbus_last[4]),
        .wbus_data     (wbus_data[639:512]),
        .beat_valid    (beat_valid[4]),
        .beat_data     (beat_data[639:512]),
        .beat_tag      (beat_tag[29:24]),
        .beat_last     (beat_last[4]),
        .beat_resp     (beat_resp[9:8]),
        .read_space    (read_space[4]),
        .busy          (port_busy[4])
    );

    xbar_port_stage u_port5 (
        .clk           (core_clk),
        .rst_n         (east_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl5_cmd_valid),
        .cl_cmd_ready  (cl5_cmd_ready),
        .cl_cmd_data   (cl5_cmd_data),
        .cl_wp_valid   (cl5_wp_valid),
        .cl_wp_ready   (cl5_wp_ready),
        .cl_wp_tag     (cl5_wp_tag),
        .cl_wr_valid   (cl5_wr_valid),
        .cl_wr_ready   (cl5_wr_ready),
        .cl_wr_data    (cl5_wr_data),
        .cl_wr_last    (cl5_wr_last),
        .cl_rd_valid   (cl5_rd_valid),
        .cl_rd_ready   (cl5_rd_ready),
        .cl_rd_data    (cl5_rd_data),
        .cl_rd_tag     (cl5_rd_tag),
        .cl_rd_last    (cl5_rd_last),
        .cl_rd_resp    (cl5_rd_resp),
        .command_valid (command_valid[5]),
        .command_data  (command_data[383:320]),
        .request_ready (request_ready[5]),
        .pull_load     (pull_load[5]),
        .pull_tag      (wp_tag[35:30]),
        .owner_valid   (owner_valid[5]),
        .owner_slice   (owner_slice[17:15]),
        .burst_done    (burst_done[5]),
        .wbus_valid    (wbus_owner[47:40]),
        .wbus_last     (wbus_last[5]),
        .wbus_data     (wbus_data[767:640]),
        .beat_valid    (beat_valid[5]),
        .beat_data     (beat_data[767:640]),
        .beat_tag      (beat_tag[35:30]),
        .beat_last     (beat_last[5]),
        .beat_resp     (beat_resp[11:10]),
        .read_space    (read_space[5]),
        .busy          (port_busy[5])
    );

    xbar_port_stage u_port6 (
        .clk           (core_clk),
        .rst_n         (east_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl6_cmd_valid),
        .cl_cmd_ready  (cl6_cmd_ready),
        .cl_cmd_data   (cl6_cmd_data),
        .cl_wp_valid   (cl6_wp_valid),
        .cl_wp_ready   (cl6_wp_ready),
        .cl_wp_tag     (cl6_wp_tag),
        .cl_wr_valid   (cl6_wr_valid),
        .cl_wr_ready   (cl6_wr_ready),
        .cl_wr_data    (cl6_wr_data),
        .cl_wr_last    (cl6_wr_last),
        .cl_rd_valid   (cl6_rd_valid),
        .cl_rd_ready   (cl6_rd_ready),
        .cl_rd_data    (cl6_rd_data),
        .cl_rd_tag     (cl6_rd_tag),
        .cl_rd_last    (cl6_rd_last),
        .cl_rd_resp    (cl6_rd_resp),
        .command_valid (command_valid[6]),
        .command_data  (command_data[447:384]),
        .request_ready (request_ready[6]),
        .pull_load     (pull_load[6]),
        .pull_tag      (wp_tag[41:36]),
        .owner_valid   (owner_valid[6]),
        .owner_slice   (owner_slice[20:18]),
        .burst_done    (burst_done[6]),
        .wbus_valid    (wbus_owner[55:48]),
        .wbus_last     (wbus_last[6]),
        .wbus_data     (wbus_data[895:768]),
        .beat_valid    (beat_valid[6]),
        .beat_data     (beat_data[895:768]),
        .beat_tag      (beat_tag[41:36]),
        .beat_last     (beat_last[6]),
        .beat_resp     (beat_resp[13:12]),
        .read_space    (read_space[6]),
        .busy          (port_busy[6])
    );

    xbar_port_stage u_port7 (
        .clk           (core_clk),
        .rst_n         (east_rst_n),
        .scan_en       (scan_en),
        .cl_cmd_valid  (cl7_cmd_valid),
        .cl_cmd_ready  (cl7_cmd_ready),
        .cl_cmd_data   (cl7_cmd_data),
        .cl_wp_valid   (cl7_wp_valid),
        .cl_wp_ready   (cl7_wp_ready),
        .cl_wp_tag     (cl7_wp_tag),
        .cl_wr_valid   (cl7_wr_valid),
        .cl_wr_ready   (cl7_wr_ready),
        .cl_wr_data    (cl7_wr_data),
        .cl_wr_last    (cl7_wr_last),
        .cl_rd_valid   (cl7_rd_valid),
        .cl_rd_ready   (cl7_rd_ready),
        .cl_rd_data    (cl7_rd_data),
        .cl_rd_tag     (cl7_rd_tag),
        .cl_rd_last    (cl7_rd_last),
        .cl_rd_resp    (cl7_rd_resp),
        .command_valid (command_valid[7]),
        .command_data  (command_data[511:448]),
        .request_ready (request_ready[7]),
        .pull_load     (pull_load[7]),
        .pull_tag      (wp_tag[47:42]),
        .owner_valid   (owner_valid[7]),
        .owner_slice   (owner_slice[23:21]),
        .burst_done    (burst_done[7]),
        .wbus_valid    (wbus_owner[63:56]),
        .wbus_last     (wbus_last[7]),
        .wbus_data     (wbus_data[1023:896]),
        .beat_valid    (beat_valid[7]),
        .beat_data     (beat_data[1023:896]),
        .beat_tag      (beat_tag[47:42]),
        .beat_last     (beat_last[7]),
        .beat_resp     (beat_resp[15:14]),
        .read_space    (read_space[7]),
        .busy          (port_busy[7])
    );

    assign pull_busy = {cl7_wp_valid, cl6_wp_valid, cl5_wp_valid, cl4_wp_valid,
                         cl3_wp_valid, cl2_wp_valid, cl1_wp_valid, cl0_wp_valid};

    // COMMAND ARBITER
    xbar_cmd_arbiter u_cmd_arbiter (
        .clk             (core_clk),
        .rst_n           (centre_rst_n),
        .scan_en         (scan_en),
        .command_valid   (command_valid),
        .command_data    (command_data),
        .request_ready   (request_ready),
        .priority_levels (priority_levels),
        .priority_update (priority_update),
        .credit_limit    (credit_limit),
        .limit_update    (limit_update),
        .credit_valid    (credit_valid),
        .credit_cluster  (credit_cluster),
        .bus_valid       (bus_valid),
        .bus_cluster     (bus_cluster),
        .bus_data        (bus_data),
        .busy            (arbiter_busy)
    );

    // WRITE PULL QUEUES
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_pull_queue
            xbar_pull_queue u_queue (
                .clk          (core_clk),
                .rst_n        (centre_rst_n),
                .scan_en      (scan_en),
                .pull_valid   (pull_valid[g]),
                .pull_cluster (pull_cluster[g*3 +: 3]),
                .pull_tag     (pull_tag[g*6 +: 6]),
                .pop          (queue_pop[g]),
                .head_valid   (queue_head_valid[g]),
                .head_cluster (queue_head_cluster[g*3 +: 3]),
                .head_tag     (queue_head_tag[g*6 +: 6]),
                .busy         (queue_busy[g])
            );
        end
    endgenerate

    always @(*) begin
        queue_pop = 8'd0;
        for (c = 0; c < 8; c = c + 1) begin
            for (t = 0; t < 8; t = t + 1) begin
                pull_request[c*8 + t] = queue_head_valid[t] & (queue_head_cluster[t*3 +: 3] == c[2:0]);
            end
            queue_pop = queue_pop | pull_pop[c*8 +: 8];
        end
    end

    // WRITE PULL ARBITERS
    // Clusters 0 to 3 sit at the west end and 4 to 7 at the east end.
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_pull_arbiter
            xbar_pull_arbiter u_arbiter (
                .clk         (core_clk),
                .rst_n       (g < 4 ? west_rst_n : east_rst_n),
                .scan_en     (scan_en),
                .request     (pull_request[g*8 +: 8]),
                .head_tag    (queue_head_tag),
                .pull_busy   (pull_busy[g]),
                .burst_done  (burst_done[g]),
                .pull_load   (pull_load[g]),
                .pull_tag    (wp_tag[g*6 +: 6]),
                .pop         (pull_pop[g*8 +: 8]),
                .owner_valid (owner_valid[g]),
                .owner_slice (owner_slice[g*3 +: 3]),
                .busy        (owner_busy[g])
            );
        end
    endgenerate

    // WRITE BUS VALID PER SLICE
    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                slice_wbus_valid[t*8 + c] = wbus_owner[c*8 + t];
            end
        end
    end

    // RETURN ENDS
    xbar_return_end #(
        .END_INDEX (1'b0)
    ) u_return_west (
        .clk         (core_clk),
        .rst_n       (west_rst_n),
        .scan_en     (scan_en),
        .ret_valid   (ret_valid),
        .ret_cluster (ret_cluster),
        .ret_tag     (ret_tag),
        .ret_data    (ret_data),
        .ret_last    (ret_last),
        .ret_resp    (ret_resp),
        .ret_ready   (ret_ready_west),
        .read_space  (read_space[3:0]),
        .beat_valid  (beat_valid[3:0]),
        .beat_data   (beat_data[511:0]),
        .beat_tag    (beat_tag[23:0]),
        .beat_last   (beat_last[3:0]),
        .beat_resp   (beat_resp[7:0]),
        .busy        (west_busy)
    );

    xbar_return_end #(
        .END_INDEX (1'b1)
    ) u_return_east (
        .clk         (core_clk),
        .rst_n       (east_rst_n),
        .scan_en     (scan_en),
        .ret_valid   (ret_valid),
        .ret_cluster (ret_cluster),
        .ret_tag     (ret_tag),
        .ret_data    (ret_data),
        .ret_last    (ret_last),
        .ret_resp    (ret_resp),
        .ret_ready   (ret_ready_east),
        .read_space  (read_space[7:4]),
        .beat_valid  (beat_valid[7:4]),
        .beat_data   (beat_data[1023:512]),
        .beat_tag    (beat_tag[47:24]),
        .beat_last   (beat_last[7:4]),
        .beat_resp   (beat_resp[15:8]),
        .busy        (east_busy)
    );

    // REGISTER BLOCK
    assign spine_busy = (|port_busy) | arbiter_busy | (|queue_busy) | (|owner_busy) | west_busy | east_busy;

    xbar_reg_block u_reg_block (
        .clk             (core_clk),
        .rst_n           (west_rst_n),
        .scan_en         (scan_en),
        .port_request    (port_request),
        .port_write      (port_write),
        .port_addr       (port_addr),
        .port_wdata      (port_wdata),
        .acknowledge     (core_acknowledge),
        .read_data       (core_read_data),
        .slice_busy      (slice_busy),
        .spine_busy      (spine_busy),
        .priority_levels (priority_levels),
        .priority_update (priority_update),
        .credit_limit    (credit_limit),
        .limit_update    (limit_update)
    );

    xbar_reg_port u_reg_port (
        .clk              (reg_clk),
        .rst_n            (reg_domain_rst_n),
        .scan_en          (scan_en),
        .rp_req           (rp_req),
        .rp_write         (rp_write),
        .rp_addr          (rp_addr),
        .rp_wdata         (rp_wdata[15:0]),
        .rp_ack           (rp_ack),
        .rp_rdata         (rp_rdata),
        .port_request     (port_request),
        .port_write       (port_write),
        .port_addr        (port_addr),
        .port_wdata       (port_wdata),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data)
    );

    // TARGET SLICES
    xbar_slice u_slice0 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[2:0]),
        .scan_out       (scan_out[2:0]),
        .bus_valid      (bus_valid[0]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[0]),
        .credit_cluster (credit_cluster[2:0]),
        .pull_valid     (pull_valid[0]),
        .pull_cluster   (pull_cluster[2:0]),
        .pull_tag       (pull_tag[5:0]),
        .wbus_valid     (slice_wbus_valid[7:0]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[0]),
        .ret_ready      ({ret_ready_east[0], ret_ready_west[0]}),
        .ret_cluster    (ret_cluster[2:0]),
        .ret_tag        (ret_tag[5:0]),
        .ret_data       (ret_data[127:0]),
        .ret_last       (ret_last[0]),
        .ret_resp       (ret_resp[1:0]),
        .busy           (slice_busy[0]),
        .tg_cmd_valid   (tg0_cmd_valid),
        .tg_cmd_ready   (tg0_cmd_ready),
        .tg_cmd_data    (tg0_cmd_data),
        .tg_cmd_tag     (tg0_cmd_tag),
        .tg_wr_valid    (tg0_wr_valid),
        .tg_wr_ready    (tg0_wr_ready),
        .tg_wr_data     (tg0_wr_data),
        .tg_wr_tag      (tg0_wr_tag),
        .tg_wr_last     (tg0_wr_last),
        .tg_rd_valid    (tg0_rd_valid),
        .tg_rd_ready    (tg0_rd_ready),
        .tg_rd_data     (tg0_rd_data),
        .tg_rd_tag      (tg0_rd_tag),
        .tg_rd_last     (tg0_rd_last),
        .tg_rd_resp     (tg0_rd_resp)
    );

    xbar_slice u_slice1 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:3]),
        .scan_out       (scan_out[5:3]),
        .bus_valid      (bus_valid[1]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[1]),
        .credit_cluster (credit_cluster[5:3]),
        .pull_valid     (pull_valid[1]),
        .pull_cluster   (pull_cluster[5:3]),
        .pull_tag       (pull_tag[11:6]),
        .wbus_valid     (slice_wbus_valid[15:8]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[1]),
        .ret_ready      ({ret_ready_east[1], ret_ready_west[1]}),
        .ret_cluster    (ret_cluster[5:3]),
        .ret_tag        (ret_tag[11:6]),
        .ret_data       (ret_data[255:128]),
        .ret_last       (ret_last[1]),
        .ret_resp       (ret_resp[3:2]),
        .busy           (slice_busy[1]),
        .tg_cmd_valid   (tg1_cmd_valid),
        .tg_cmd_ready   (tg1_cmd_ready),
        .tg_cmd_data    (tg1_cmd_data),
        .tg_cmd_tag     (tg1_cmd_tag),
        .tg_wr_valid    (tg1_wr_valid),
        .tg_wr_ready    (tg1_wr_ready),
        .tg_wr_data     (tg1_wr_data),
        .tg_wr_tag      (tg1_wr_tag),
        .tg_wr_last     (tg1_wr_last),
        .tg_rd_valid    (tg1_rd_valid),
        .tg_rd_ready    (tg1_rd_ready),
        .tg_rd_data     (tg1_rd_data),
        .tg_rd_tag      (tg1_rd_tag),
        .tg_rd_last     (tg1_rd_last),
        .tg_rd_resp     (tg1_rd_resp)
    );

    xbar_slice u_slice2 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[8:6]),
        .scan_out       (scan_out[8:6]),
        .bus_valid      (bus_valid[2]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[2]),
        .credit_cluster (credit_cluster[8:6]),
        .pull_valid     (pull_valid[2]),
        .pull_cluster   (pull_cluster[8:6]),
        .pull_tag       (pull_tag[17:12]),
        .wbus_valid     (slice_wbus_valid[23:16]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[2]),
        .ret_ready      ({ret_ready_east[2], ret_ready_west[2]}),
        .ret_cluster    (ret_cluster[8:6]),
        .ret_tag        (ret_tag[17:12]),
        .ret_data       (ret_data[383:256]),
        .ret_last       (ret_last[2]),
        .ret_resp       (ret_resp[5:4]),
        .busy           (slice_busy[2]),
        .tg_cmd_valid   (tg2_cmd_valid),
        .tg_cmd_ready   (tg2_cmd_ready),
        .tg_cmd_data    (tg2_cmd_data),
        .tg_cmd_tag     (tg2_cmd_tag),
        .tg_wr_valid    (tg2_wr_valid),
        .tg_wr_ready    (tg2_wr_ready),
        .tg_wr_data     (tg2_wr_data),
        .tg_wr_tag      (tg2_wr_tag),
        .tg_wr_last     (tg2_wr_last),
        .tg_rd_valid    (tg2_rd_valid),
        .tg_rd_ready    (tg2_rd_ready),
        .tg_rd_data     (tg2_rd_data),
        .tg_rd_tag      (tg2_rd_tag),
        .tg_rd_last     (tg2_rd_last),
        .tg_rd_resp     (tg2_rd_resp)
    );

    xbar_slice u_slice3 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:9]),
        .scan_out       (scan_out[11:9]),
        .bus_valid      (bus_valid[3]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[3]),
        .credit_cluster (credit_cluster[11:9]),
        .pull_valid     (pull_valid[3]),
        .pull_cluster   (pull_cluster[11:9]),
        .pull_tag       (pull_tag[23:18]),
        .wbus_valid     (slice_wbus_valid[31:24]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[3]),
        .ret_ready      ({ret_ready_east[3], ret_ready_west[3]}),
        .ret_cluster    (ret_cluster[11:9]),
        .ret_tag        (ret_tag[23:18]),
        .ret_data       (ret_data[511:384]),
        .ret_last       (ret_last[3]),
        .ret_resp       (ret_resp[7:6]),
        .busy           (slice_busy[3]),
        .tg_cmd_valid   (tg3_cmd_valid),
        .tg_cmd_ready   (tg3_cmd_ready),
        .tg_cmd_data    (tg3_cmd_data),
        .tg_cmd_tag     (tg3_cmd_tag),
        .tg_wr_valid    (tg3_wr_valid),
        .tg_wr_ready    (tg3_wr_ready),
        .tg_wr_data     (tg3_wr_data),
        .tg_wr_tag      (tg3_wr_tag),
        .tg_wr_last     (tg3_wr_last),
        .tg_rd_valid    (tg3_rd_valid),
        .tg_rd_ready    (tg3_rd_ready),
        .tg_rd_data     (tg3_rd_data),
        .tg_rd_tag      (tg3_rd_tag),
        .tg_rd_last     (tg3_rd_last),
        .tg_rd_resp     (tg3_rd_resp)
    );

    xbar_slice u_slice4 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[14:12]),
        .scan_out       (scan_out[14:12]),
        .bus_valid      (bus_valid[4]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[4]),
        .credit_cluster (credit_cluster[14:12]),
        .pull_valid     (pull_valid[4]),
        .pull_cluster   (pull_cluster[14:12]),
        .pull_tag       (pull_tag[29:24]),
        .wbus_valid     (slice_wbus_valid[39:32]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[4]),
        .ret_ready      ({ret_ready_east[4], ret_ready_west[4]}),
        .ret_cluster    (ret_cluster[14:12]),
        .ret_tag        (ret_tag[29:24]),
        .ret_data       (ret_data[639:512]),
        .ret_last       (ret_last[4]),
        .ret_resp       (ret_resp[9:8]),
        .busy           (slice_busy[4]),
        .tg_cmd_valid   (tg4_cmd_valid),
        .tg_cmd_ready   (tg4_cmd_ready),
        .tg_cmd_data    (tg4_cmd_data),
        .tg_cmd_tag     (tg4_cmd_tag),
        .tg_wr_valid    (tg4_wr_valid),
        .tg_wr_ready    (tg4_wr_ready),
        .tg_wr_data     (tg4_wr_data),
        .tg_wr_tag      (tg4_wr_tag),
        .tg_wr_last     (tg4_wr_last),
        .tg_rd_valid    (tg4_rd_valid),
        .tg_rd_ready    (tg4_rd_ready),
        .tg_rd_data     (tg4_rd_data),
        .tg_rd_tag      (tg4_rd_tag),
        .tg_rd_last     (tg4_rd_last),
        .tg_rd_resp     (tg4_rd_resp)
    );

    xbar_slice u_slice5 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[17:15]),
        .scan_out       (scan_out[17:15]),
        .bus_valid      (bus_valid[5]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[5]),
        .credit_cluster (credit_cluster[17:15]),
        .pull_valid     (pull_valid[5]),
        .pull_cluster   (pull_cluster[17:15]),
        .pull_tag       (pull_tag[35:30]),
        .wbus_valid     (slice_wbus_valid[47:40]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[5]),
        .ret_ready      ({ret_ready_east[5], ret_ready_west[5]}),
        .ret_cluster    (ret_cluster[17:15]),
        .ret_tag        (ret_tag[35:30]),
        .ret_data       (ret_data[767:640]),
        .ret_last       (ret_last[5]),
        .ret_resp       (ret_resp[11:10]),
        .busy           (slice_busy[5]),
        .tg_cmd_valid   (tg5_cmd_valid),
        .tg_cmd_ready   (tg5_cmd_ready),
        .tg_cmd_data    (tg5_cmd_data),
        .tg_cmd_tag     (tg5_cmd_tag),
        .tg_wr_valid    (tg5_wr_valid),
        .tg_wr_ready    (tg5_wr_ready),
        .tg_wr_data     (tg5_wr_data),
        .tg_wr_tag      (tg5_wr_tag),
        .tg_wr_last     (tg5_wr_last),
        .tg_rd_valid    (tg5_rd_valid),
        .tg_rd_ready    (tg5_rd_ready),
        .tg_rd_data     (tg5_rd_data),
        .tg_rd_tag      (tg5_rd_tag),
        .tg_rd_last     (tg5_rd_last),
        .tg_rd_resp     (tg5_rd_resp)
    );

    xbar_slice u_slice6 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[20:18]),
        .scan_out       (scan_out[20:18]),
        .bus_valid      (bus_valid[6]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[6]),
        .credit_cluster (credit_cluster[20:18]),
        .pull_valid     (pull_valid[6]),
        .pull_cluster   (pull_cluster[20:18]),
        .pull_tag       (pull_tag[41:36]),
        .wbus_valid     (slice_wbus_valid[55:48]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[6]),
        .ret_ready      ({ret_ready_east[6], ret_ready_west[6]}),
        .ret_cluster    (ret_cluster[20:18]),
        .ret_tag        (ret_tag[41:36]),
        .ret_data       (ret_data[895:768]),
        .ret_last       (ret_last[6]),
        .ret_resp       (ret_resp[13:12]),
        .busy           (slice_busy[6]),
        .tg_cmd_valid   (tg6_cmd_valid),
        .tg_cmd_ready   (tg6_cmd_ready),
        .tg_cmd_data    (tg6_cmd_data),
        .tg_cmd_tag     (tg6_cmd_tag),
        .tg_wr_valid    (tg6_wr_valid),
        .tg_wr_ready    (tg6_wr_ready),
        .tg_wr_data     (tg6_wr_data),
        .tg_wr_tag      (tg6_wr_tag),
        .tg_wr_last     (tg6_wr_last),
        .tg_rd_valid    (tg6_rd_valid),
        .tg_rd_ready    (tg6_rd_ready),
        .tg_rd_data     (tg6_rd_data),
        .tg_rd_tag      (tg6_rd_tag),
        .tg_rd_last     (tg6_rd_last),
        .tg_rd_resp     (tg6_rd_resp)
    );

    xbar_slice u_slice7 (
        .core_clk       (core_clk),
        .core_rst_n     (slice_rst_n[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:21]),
        .scan_out       (scan_out[23:21]),
        .bus_valid      (bus_valid[7]),
        .bus_cluster    (bus_cluster),
        .bus_data       (bus_data),
        .credit_valid   (credit_valid[7]),
        .credit_cluster (credit_cluster[23:21]),
        .pull_valid     (pull_valid[7]),
        .pull_cluster   (pull_cluster[23:21]),
        .pull_tag       (pull_tag[47:42]),
        .wbus_valid     (slice_wbus_valid[63:56]),
        .wbus_last      (wbus_last),
        .wbus_data      (wbus_data),
        .ret_valid      (ret_valid[7]),
        .ret_ready      ({ret_ready_east[7], ret_ready_west[7]}),
        .ret_cluster    (ret_cluster[23:21]),
        .ret_tag        (ret_tag[47:42]),
        .ret_data       (ret_data[1023:896]),
        .ret_last       (ret_last[7]),
        .ret_resp       (ret_resp[15:14]),
        .busy           (slice_busy[7]),
        .tg_cmd_valid   (tg7_cmd_valid),
        .tg_cmd_ready   (tg7_cmd_ready),
        .tg_cmd_data    (tg7_cmd_data),
        .tg_cmd_tag     (tg7_cmd_tag),
        .tg_wr_valid    (tg7_wr_valid),
        .tg_wr_ready    (tg7_wr_ready),
        .tg_wr_data     (tg7_wr_data),
        .tg_wr_tag      (tg7_wr_tag),
        .tg_wr_last     (tg7_wr_last),
        .tg_rd_valid    (tg7_rd_valid),
        .tg_rd_ready    (tg7_rd_ready),
        .tg_rd_data     (tg7_rd_data),
        .tg_rd_tag      (tg7_rd_tag),
        .tg_rd_last     (tg7_rd_last),
        .tg_rd_resp     (tg7_rd_resp)
    );

    // SPINE SCAN CHAINS
    // Tied low until scan insertion stitches chains 24 to 30 through the spine's flops.
    assign scan_out[30:24] = 7'd0;

endmodule
