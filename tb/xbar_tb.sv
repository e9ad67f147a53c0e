`timescale 1ns/1ps

module xbar_tb;

  import xbar_reference_pkg::*;
  import xbar_bench_pkg::*;

  // CLOCKS AND RESETS

  real period_ns = 1.25;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.7;       // keeps reg_clk edges off the core_clk edges
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // PORTS

  logic         cl_cmd_valid [CLUSTERS];
  logic         cl_cmd_ready [CLUSTERS];
  logic [63:0]  cl_cmd_data  [CLUSTERS];
  logic         cl_wp_valid  [CLUSTERS];
  logic         cl_wp_ready  [CLUSTERS];
  logic [5:0]   cl_wp_tag    [CLUSTERS];
  logic         cl_wr_valid  [CLUSTERS];
  logic         cl_wr_ready  [CLUSTERS];
  logic [127:0] cl_wr_data   [CLUSTERS];
  logic         cl_wr_last   [CLUSTERS];
  logic         cl_rd_valid  [CLUSTERS];
  logic         cl_rd_ready  [CLUSTERS];
  logic [127:0] cl_rd_data   [CLUSTERS];
  logic [5:0]   cl_rd_tag    [CLUSTERS];
  logic         cl_rd_last   [CLUSTERS];
  logic [1:0]   cl_rd_resp   [CLUSTERS];

  logic         tg_cmd_valid [TARGETS];
  logic         tg_cmd_ready [TARGETS];
  logic [63:0]  tg_cmd_data  [TARGETS];
  logic [4:0]   tg_cmd_tag   [TARGETS];
  logic         tg_wr_valid  [TARGETS];
  logic         tg_wr_ready  [TARGETS];
  logic [127:0] tg_wr_data   [TARGETS];
  logic [4:0]   tg_wr_tag    [TARGETS];
  logic         tg_wr_last   [TARGETS];
  logic         tg_rd_valid  [TARGETS];
  logic         tg_rd_ready  [TARGETS];
  logic [127:0] tg_rd_data   [TARGETS];
  logic [4:0]   tg_rd_tag    [TARGETS];
  logic         tg_rd_last   [TARGETS];
  logic [1:0]   tg_rd_resp   [TARGETS];

  logic         rp_req = 0;
  logic         rp_ack;
  logic         rp_write = 0;
  logic [5:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic [31:0]  rp_rdata;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [30:0]  scan_in = '0;
  logic [30:0]  scan_out;

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cl_cmd_valid[c] = 0;
      cl_cmd_data[c] = '0;
      cl_wp_ready[c] = 0;
      cl_wr_valid[c] = 0;
      cl_wr_data[c] = '0;
      cl_wr_last[c] = 0;
      cl_rd_ready[c] = 0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      tg_cmd_ready[t] = 0;
      tg_wr_ready[t] = 0;
      tg_rd_valid[t] = 0;
      tg_rd_data[t] = '0;
      tg_rd_tag[t] = '0;
      tg_rd_last[t] = 0;
      tg_rd_resp[t] = '0;
    end
  end

  xbar dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .rp_req           (rp_req),
        .rp_ack           (rp_ack),
        .rp_write         (rp_write),
        .rp_addr          (rp_addr),
        .rp_wdata         (rp_wdata),
        .rp_rdata         (rp_rdata),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .cl0_cmd_valid    (cl_cmd_valid[0]),
        .cl0_cmd_ready    (cl_cmd_ready[0]),
        .cl0_cmd_data     (cl_cmd_data[0]),
        .cl0_wp_valid     (cl_wp_valid[0]),
        .cl0_wp_ready     (cl_wp_ready[0]),
        .cl0_wp_tag       (cl_wp_tag[0]),
        .cl0_wr_valid     (cl_wr_valid[0]),
        .cl0_wr_ready     (cl_wr_ready[0]),
        .cl0_wr_data      (cl_wr_data[0]),
        .cl0_wr_last      (cl_wr_last[0]),
        .cl0_rd_valid     (cl_rd_valid[0]),
        .cl0_rd_ready     (cl_rd_ready[0]),
        .cl0_rd_data      (cl_rd_data[0]),
        .cl0_rd_tag       (cl_rd_tag[0]),
        .cl0_rd_last      (cl_rd_last[0]),
        .cl0_rd_resp      (cl_rd_resp[0]),
        .cl1_cmd_valid    (cl_cmd_valid[1]),
        .cl1_cmd_ready    (cl_cmd_ready[1]),
        .cl1_cmd_data     (cl_cmd_data[1]),
        .cl1_wp_valid     (cl_wp_valid[1]),
        .cl1_wp_ready     (cl_wp_ready[1]),
        .cl1_wp_tag       (cl_wp_tag[1]),
        .cl1_wr_valid     (cl_wr_valid[1]),
        .cl1_wr_ready     (cl_wr_ready[1]),
        .cl1_wr_data      (cl_wr_data[1]),
        .cl1_wr_last      (cl_wr_last[1]),
        .cl1_rd_valid     (cl_rd_valid[1]),
        .cl1_rd_ready     (cl_rd_ready[1]),
        .cl1_rd_data      (cl_rd_data[1]),
        .cl1_rd_tag       (cl_rd_tag[1]),
        .cl1_rd_last      (cl_rd_last[1]),
        .cl1_rd_resp      (cl_rd_resp[1]),
        .cl2_cmd_valid    (cl_cmd_valid[2]),
        .cl2_cmd_ready    (cl_cmd_ready[2]),
        .cl2_cmd_data     (cl_cmd_data[2]),
        .cl2_wp_valid     (cl_wp_valid[2]),
        .cl2_wp_ready     (cl_wp_ready[2]),
        .cl2_wp_tag       (cl_wp_tag[2]),
        .cl2_wr_valid     (cl_wr_valid[2]),
        .cl2_wr_ready     (cl_wr_ready[2]),
        .cl2_wr_data      (cl_wr_data[2]),
        .cl2_wr_last      (cl_wr_last[2]),
        .cl2_rd_valid     (cl_rd_valid[2]),
        .cl2_rd_ready     (cl_rd_ready[2]),
        .cl2_rd_data      (cl_rd_data[2]),
        .cl2_rd_tag       (cl_rd_tag[2]),
        .cl2_rd_last      (cl_rd_last[2]),
        .cl2_rd_resp      (cl_rd_resp[2]),
        .cl3_cmd_valid    (cl_cmd_valid[3]),
        .cl3_cmd_ready    (cl_cmd_ready[3]),
        .cl3_cmd_data     (cl_cmd_data[3]),
        .cl3_wp_valid     (cl_wp_valid[3]),
        .cl3_wp_ready     (cl_wp_ready[3]),
        .cl3_wp_tag       (cl_wp_tag[3]),
        .cl3_wr_valid     (cl_wr_valid[3]),
        .cl3_wr_ready     (cl_wr_ready[3]),
        .cl3_wr_data      (cl_wr_data[3]),
        .cl3_wr_last      (cl_wr_last[3]),
        .cl3_rd_valid     (cl_rd_valid[3]),
        .cl3_rd_ready     (cl_rd_ready[3]),
        .cl3_rd_data      (cl_rd_data[3]),
        .cl3_rd_tag       (cl_rd_tag[3]),
        .cl3_rd_last      (cl_rd_last[3]),
        .cl3_rd_resp      (cl_rd_resp[3]),
        .cl4_cmd_valid    (cl_cmd_valid[4]),
        .cl4_cmd_ready    (cl_cmd_ready[4]),
        .cl4_cmd_data     (cl_cmd_data[4]),
        .cl4_wp_valid     (cl_wp_valid[4]),
        .cl4_wp_ready     (cl_wp_ready[4]),
        .cl4_wp_tag       (cl_wp_tag[4]),
        .cl4_wr_valid     (cl_wr_valid[4]),
        .cl4_wr_ready     (cl_wr_ready[4]),
        .cl4_wr_data      (cl_wr_data[4]),
        .cl4_wr_last      (cl_wr_last[4]),
        .cl4_rd_valid     (cl_rd_valid[4]),
        .cl4_rd_ready     (cl_rd_ready[4]),
        .cl4_rd_data      (cl_rd_data[4]),
        .cl4_rd_tag       (cl_rd_tag[4]),
        .cl4_rd_last      (cl_rd_last[4]),
        .cl4_rd_resp      (cl_rd_resp[4]),
        .cl5_cmd_valid    (cl_cmd_valid[5]),
        .cl5_cmd_ready    (cl_cmd_ready[5]),
        .cl5_cmd_data     (cl_cmd_data[5]),
        .cl5_wp_valid     (cl_wp_valid[5]),
        .cl5_wp_ready     (cl_wp_ready[5]),
        .cl5_wp_tag       (cl_wp_tag[5]),
        .cl5_wr_valid     (cl_wr_valid[5]),
        .cl5_wr_ready     (cl_wr_ready[5]),
        .cl5_wr_data      (cl_wr_data[5]),
        .cl5_wr_last      (cl_wr_last[5]),
        .cl5_rd_valid     (cl_rd_valid[5]),
        .cl5_rd_ready     (cl_rd_ready[5]),
        .cl5_rd_data      (cl_rd_data[5]),
        .cl5_rd_tag       (cl_rd_tag[5]),
        .cl5_rd_last      (cl_rd_last[5]),
        .cl5_rd_resp      (cl_rd_resp[5]),
        .cl6_cmd_valid    (cl_cmd_valid[6]),
        .cl6_cmd_ready    (cl_cmd_ready[6]),
        .cl6_cmd_data     (cl_cmd_data[6]),
        .cl6_wp_valid     (cl_wp_valid[6]),
        .cl6_wp_ready     (cl_wp_ready[6]),
        .cl6_wp_tag       (cl_wp_tag[6]),
        .cl6_wr_valid     (cl_wr_valid[6]),
        .cl6_wr_ready     (cl_wr_ready[6]),
        .cl6_wr_data      (cl_wr_data[6]),
        .cl6_wr_last      (cl_wr_last[6]),
        .cl6_rd_valid     (cl_rd_valid[6]),
        .cl6_rd_ready     (cl_rd_ready[6]),
        .cl6_rd_data      (cl_rd_data[6]),
        .cl6_rd_tag       (cl_rd_tag[6]),
        .cl6_rd_last      (cl_rd_last[6]),
        .cl6_rd_resp      (cl_rd_resp[6]),
        .cl7_cmd_valid    (cl_cmd_valid[7]),
        .cl7_cmd_ready    (cl_cmd_ready[7]),
        .cl7_cmd_data     (cl_cmd_data[7]),
        .cl7_wp_valid     (cl_wp_valid[7]),
        .cl7_wp_ready     (cl_wp_ready[7]),
        .cl7_wp_tag       (cl_wp_tag[7]),
        .cl7_wr_valid     (cl_wr_valid[7]),
        .cl7_wr_ready     (cl_wr_ready[7]),
        .cl7_wr_data      (cl_wr_data[7]),
        .cl7_wr_last      (cl_wr_last[7]),
        .cl7_rd_valid     (cl_rd_valid[7]),
        .cl7_rd_ready     (cl_rd_ready[7]),
        .cl7_rd_data      (cl_rd_data[7]),
        .cl7_rd_tag       (cl_rd_tag[7]),
        .cl7_rd_last      (cl_rd_last[7]),
        .cl7_rd_resp      (cl_rd_resp[7]),
        .tg0_cmd_valid    (tg_cmd_valid[0]),
        .tg0_cmd_ready    (tg_cmd_ready[0]),
        .tg0_cmd_data     (tg_cmd_data[0]),
        .tg0_cmd_tag      (tg_cmd_tag[0]),
        .tg0_wr_valid     (tg_wr_valid[0]),
        .tg0_wr_ready     (tg_wr_ready[0]),
        .tg0_wr_data      (tg_wr_data[0]),
        .tg0_wr_tag       (tg_wr_tag[0]),
        .tg0_wr_last      (tg_wr_last[0]),
        .tg0_rd_valid     (tg_rd_valid[0]),
        .tg0_rd_ready     (tg_rd_ready[0]),
        .tg0_rd_data      (tg_rd_data[0]),
        .tg0_rd_tag       (tg_rd_tag[0]),
        .tg0_rd_last      (tg_rd_last[0]),
        .tg0_rd_resp      (tg_rd_resp[0]),
        .tg1_cmd_valid    (tg_cmd_valid[1]),
        .tg1_cmd_ready    (tg_cmd_ready[1]),
        .tg1_cmd_data     (tg_cmd_data[1]),
        .tg1_cmd_tag      (tg_cmd_tag[1]),
        .tg1_wr_valid     (tg_wr_valid[1]),
        .tg1_wr_ready     (tg_wr_ready[1]),
        .tg1_wr_data      (tg_wr_data[1]),
        .tg1_wr_tag       (tg_wr_tag[1]),
        .tg1_wr_last      (tg_wr_last[1]),
        .tg1_rd_valid     (tg_rd_valid[1]),
        .tg1_rd_ready     (tg_rd_ready[1]),
        .tg1_rd_data      (tg_rd_data[1]),
        .tg1_rd_tag       (tg_rd_tag[1]),
        .tg1_rd_last      (tg_rd_last[1]),
        .tg1_rd_resp      (tg_rd_resp[1]),
        .tg2_cmd_valid    (tg_cmd_valid[2]),
        .tg2_cmd_ready    (tg_cmd_ready[2]),
        .tg2_cmd_data     (tg_cmd_data[2]),
        .tg2_cmd_tag      (tg_cmd_tag[2]),
        .tg2_wr_valid     (tg_wr_valid[2]),
        .tg2_wr_ready     (tg_wr_ready[2]),
        .tg2_wr_data      (tg_wr_data[2]),
        .tg2_wr_tag       (tg_wr_tag[2]),
        .tg2_wr_last      (tg_wr_last[2]),
        .tg2_rd_valid     (tg_rd_valid[2]),
        .tg2_rd_ready     (tg_rd_ready[2]),
        .tg2_rd_data      (tg_rd_data[2]),
        .tg2_rd_tag       (tg_rd_tag[2]),
        .tg2_rd_last      (tg_rd_last[2]),
        .tg2_rd_resp      (tg_rd_resp[2]),
        .tg3_cmd_valid    (tg_cmd_valid[3]),
        .tg3_cmd_ready    (tg_cmd_ready[3]),
        .tg3_cmd_data     (tg_cmd_data[3]),
        .tg3_cmd_tag      (tg_cmd_tag[3]),
        .tg3_wr_valid     (tg_wr_valid[3]),
        .tg3_wr_ready     (tg_wr_ready[3]),
        .tg3_wr_data      (tg_wr_data[3]),
        .tg3_wr_tag       (tg_wr_tag[3]),
        .tg3_wr_last      (tg_wr_last[3]),
        .tg3_rd_valid     (tg_rd_valid[3]),
        .tg3_rd_ready     (tg_rd_ready[3]),
        .tg3_rd_data      (tg_rd_data[3]),
        .tg3_rd_tag       (tg_rd_tag[3]),
        .tg3_rd_last      (tg_rd_last[3]),
        .tg3_rd_resp      (tg_rd_resp[3]),
        .tg4_cmd_valid    (tg_cmd_valid[4]),
        .tg4_cmd_ready    (tg_cmd_ready[4]),
        .tg4_cmd_data     (tg_cmd_data[4]),
        .tg4_cmd_tag      (tg_cmd_tag[4]),
        .tg4_wr_valid     (tg_wr_valid[4]),
        .tg4_wr_ready     (tg_wr_ready[4]),
        .tg4_wr_data      (tg_wr_data[4]),
        .tg4_wr_tag       (tg_wr_tag[4]),
        .tg4_wr_last      (tg_wr_last[4]),
        .tg4_rd_valid     (tg_rd_valid[4]),
        .tg4_rd_ready     (tg_rd_ready[4]),
        .tg4_rd_data      (tg_rd_data[4]),
        .tg4_rd_tag       (tg_rd_tag[4]),
        .tg4_rd_last      (tg_rd_last[4]),
        .tg4_rd_resp      (tg_rd_resp[4]),
        .tg5_cmd_valid    (tg_cmd_valid[5]),
        .tg5_cmd_ready    (tg_cmd_ready[5]),
        .tg5_cmd_data     (tg_cmd_data[5]),
        .tg5_cmd_tag      (tg_cmd_tag[5]),
        .tg5_wr_valid     (tg_wr_valid[5]),
        .tg5_wr_ready     (tg_wr_ready[5]),
        .tg5_wr_data      (tg_wr_data[5]),
        .tg5_wr_tag       (tg_wr_tag[5]),
        .tg5_wr_last      (tg_wr_last[5]),
        .tg5_rd_valid     (tg_rd_valid[5]),
        .tg5_rd_ready     (tg_rd_ready[5]),
        .tg5_rd_data      (tg_rd_data[5]),
        .tg5_rd_tag       (tg_rd_tag[5]),
        .tg5_rd_last      (tg_rd_last[5]),
        .tg5_rd_resp      (tg_rd_resp[5]),
        .tg6_cmd_valid    (tg_cmd_valid[6]),
        .tg6_cmd_ready    (tg_cmd_ready[6]),
        .tg6_cmd_data     (tg_cmd_data[6]),
        .tg6_cmd_tag      (tg_cmd_tag[6]),
        .tg6_wr_valid     (tg_wr_valid[6]),
        .tg6_wr_ready     (tg_wr_ready[6]),
        .tg6_wr_data      (tg_wr_data[6]),
        .tg6_wr_tag       (tg_wr_tag[6]),
        .tg6_wr_last      (tg_wr_last[6]),
        .tg6_rd_valid     (tg_rd_valid[6]),
        .tg6_rd_ready     (tg_rd_ready[6]),
        .tg6_rd_data      (tg_rd_data[6]),
        .tg6_rd_tag       (tg_rd_tag[6]),
        .tg6_rd_last      (tg_rd_last[6]),
        .tg6_rd_resp      (tg_rd_resp[6]),
        .tg7_cmd_valid    (tg_cmd_valid[7]),
        .tg7_cmd_ready    (tg_cmd_ready[7]),
        .tg7_cmd_data     (tg_cmd_data[7]),
        .tg7_cmd_tag      (tg_cmd_tag[7]),
        .tg7_wr_valid     (tg_wr_valid[7]),
        .tg7_wr_ready     (tg_wr_ready[7]),
        .tg7_wr_data      (tg_wr_data[7]),
        .tg7_wr_tag       (tg_wr_tag[7]),
        .tg7_wr_last      (tg_wr_last[7]),
        .tg7_rd_valid     (tg_rd_valid[7]),
        .tg7_rd_ready     (tg_rd_ready[7]),
        .tg7_rd_data      (tg_rd_data[7]),
        .tg7_rd_tag       (tg_rd_tag[7]),
        .tg7_rd_last      (tg_rd_last[7]),
        .tg7_rd_resp      (tg_rd_resp[7])
  );

  // BENCH STATE

  string test_name = "workload";
  int seed = 1;
  xbar_random stimulus;
  xbar_scoreboard board;
  xbar_cluster_agent cluster [CLUSTERS];
  xbar_target_agent target [TARGETS];
  bit built = 0;
  bit finished = 0;
  longint edge_count = 0;
  longint edge_limit = 100000;
  int serial_count = 0;

  // A copy of the block's reset synchronizer and copy stage gives the edge at which its core reset acts
  bit core_sync_first = 1;
  bit core_sync_second = 1;
  bit core_sync_copy = 1;
  bit core_in_reset = 0;
  bit core_in_reset_before = 0;
  bit core_reset_seen = 0;
  longint core_assert_edge = -1;
  longint core_release_edge = -1;
  real core_release_ns = -1.0;

  longint window_start_edge = -1;
  longint window_end_edge = -1;
  real window_start_ns;
  real window_end_ns;
  longint window_base;
  longint window_beats = -1;

  // CORE CLOCK EDGE

  cluster_ports_t cl_sample;
  target_ports_t tg_sample;

  always begin : core_edge
    bit in_reset_now;
    bit active;
    @(posedge core_clk);
    if (built && !finished) begin
      edge_count++;
      board.now_ns = $realtime;
      board.edge_number = edge_count;

      for (int c = 0; c < CLUSTERS; c++) begin
        cl_sample[c].cmd_valid = cl_cmd_valid[c];
        cl_sample[c].cmd_ready = cl_cmd_ready[c];
        cl_sample[c].cmd_data = cl_cmd_data[c];
        cl_sample[c].wp_valid = cl_wp_valid[c];
        cl_sample[c].wp_ready = cl_wp_ready[c];
        cl_sample[c].wp_tag = cl_wp_tag[c];
        cl_sample[c].wr_valid = cl_wr_valid[c];
        cl_sample[c].wr_ready = cl_wr_ready[c];
        cl_sample[c].wr_data = cl_wr_data[c];
        cl_sample[c].wr_last = cl_wr_last[c];
        cl_sample[c].rd_valid = cl_rd_valid[c];
        cl_sample[c].rd_ready = cl_rd_ready[c];
        cl_sample[c].rd_data = cl_rd_data[c];
        cl_sample[c].rd_tag = cl_rd_tag[c];
        cl_sample[c].rd_last = cl_rd_last[c];
        cl_sample[c].rd_resp = cl_rd_resp[c];
      end
      for (int t = 0; t < TARGETS; t++) begin
        tg_sample[t].cmd_valid = tg_cmd_valid[t];
        tg_sample[t].cmd_ready = tg_cmd_ready[t];
        tg_sample[t].cmd_data = tg_cmd_data[t];
        tg_sample[t].cmd_tag = tg_cmd_tag[t];
        tg_sample[t].wr_valid = tg_wr_valid[t];
        tg_sample[t].wr_ready = tg_wr_ready[t];
        tg_sample[t].wr_data = tg_wr_data[t];
        tg_sample[t].wr_tag = tg_wr_tag[t];
        tg_sample[t].wr_last = tg_wr_last[t];
        tg_sample[t].rd_valid = tg_rd_valid[t];
        tg_sample[t].rd_ready = tg_rd_ready[t];
        tg_sample[t].rd_data = tg_rd_data[t];
        tg_sample[t].rd_tag = tg_rd_tag[t];
        tg_sample[t].rd_last = tg_rd_last[t];
        tg_sample[t].rd_resp = tg_rd_resp[t];
      end

      // in scan test the pin reaches the flops without the synchronizer
      in_reset_now = test_mode ? !core_rst_n : !core_sync_copy;
      core_sync_copy = core_sync_second;
      core_sync_second = core_sync_first;
      core_sync_first = core_rst_n;

      // port levels come from the state of the previous edge
      board.check_idle_payload(cl_sample, tg_sample, core_reset_seen && !core_in_reset && !core_in_reset_before);
      if (core_in_reset) begin
        board.check_levels_in_reset(cl_sample, tg_sample);
      end else if (core_reset_seen) begin
        board.check_levels_running(cl_sample, tg_sample, core_in_reset_before);
      end

      if (in_reset_now) begin
        if (!core_in_reset) begin
          core_assert_edge = edge_count;
          board.drop_all();
        end
        core_reset_seen = 1;
      end else if (core_in_reset) begin
        core_release_edge = edge_count;
        core_release_ns = $realtime;
      end
      active = core_reset_seen && !in_reset_now;

      if (edge_count == window_start_edge) begin
        window_start_ns = $realtime;
        window_base = board.read_beats_delivered + board.write_beats_accepted;
      end
      if (edge_count == window_end_edge) begin
        window_end_ns = $realtime;
        window_beats = board.read_beats_delivered + board.write_beats_accepted - window_base;
      end

      if (active) board.observe(edge_count, cl_sample, tg_sample);
      for (int c = 0; c < CLUSTERS; c++) cluster[c].step(edge_count, cl_sample[c], !active);
      for (int t = 0; t < TARGETS; t++) target[t].step(edge_count, tg_sample[t], !active);
      core_in_reset_before = core_in_reset;
      core_in_reset = in_reset_now;

      if (edge_count > edge_limit) begin
        board.fail($sformatf("watchdog: the run passed %0d cycles", edge_limit));
        finish_run();
      end

      #(period_ns * 0.1);
      for (int c = 0; c < CLUSTERS; c++) begin
        cl_cmd_valid[c] = cluster[c].cmd_valid;
        cl_cmd_data[c] = cluster[c].cmd_data;
        cl_wp_ready[c] = cluster[c].wp_ready;
        cl_wr_valid[c] = cluster[c].wr_valid;
        cl_wr_data[c] = cluster[c].wr_data;
        cl_wr_last[c] = cluster[c].wr_last;
        cl_rd_ready[c] = cluster[c].rd_ready;
      end
      for (int t = 0; t < TARGETS; t++) begin
        tg_cmd_ready[t] = target[t].cmd_ready;
        tg_wr_ready[t] = target[t].wr_ready;
        tg_rd_valid[t] = target[t].rd_valid;
        tg_rd_data[t] = target[t].rd_data;
        tg_rd_tag[t] = target[t].rd_tag;
        tg_rd_last[t] = target[t].rd_last;
        tg_rd_resp[t] = target[t].rd_resp;
      end
    end
  end

  // REGISTER CLOCK EDGE

  bit reg_sync_first = 1;
  bit reg_sync_second = 1;
  bit reg_in_reset = 0;
  bit reg_reset_seen = 0;
  longint reg_edge_count = 0;
  longint reg_release_edge = -1;
  bit handshake_known = 0;
  bit ack_before;
  bit req_before;
  logic [31:0] rdata_before;
  int ack_without_req = 0;

  int master_requests = 0;
  int master_completions = 0;
  bit master_write_request;
  int master_address_request;
  logic [31:0] master_data_request;
  int master_state = 0;
  int master_wait;
  int master_hold = 0;
  int master_hold_left;
  bit master_ok;
  logic [31:0] master_result;
  real master_start_ns;
  real master_ack_ns;
  longint master_start_edge = -1;
  bit master_req;
  bit master_write;
  logic [5:0] master_address;
  logic [31:0] master_wdata;

  always begin : register_edge
    bit in_reset_now;
    bit ack_now;
    bit req_now;
    logic [31:0] rdata_now;
    @(posedge reg_clk);
    if (built && !finished) begin
      reg_edge_count++;
      ack_now = rp_ack;
      rdata_now = rp_rdata;
      req_now = rp_req;

      in_reset_now = test_mode ? !reg_rst_n : !reg_sync_second;
      reg_sync_second = reg_sync_first;
      reg_sync_first = reg_rst_n;

      // HANDSHAKE RULES
      if (reg_in_reset) begin
        if (ack_now || rdata_now != '0) board.fail("rp_ack or rp_rdata high while the register reset is asserted");
        handshake_known = 0;
      end else if (reg_reset_seen) begin
        if (!ack_now && rdata_now != '0) board.fail($sformatf("rp_rdata is %h while rp_ack is low", rdata_now));
        if (handshake_known) begin
          if (ack_now && !ack_before && !req_before) board.fail("rp_ack rose with no request");
          if (!ack_now && ack_before && req_before) board.fail("rp_ack fell while rp_req was still high");
          if (ack_now && ack_before && rdata_now != rdata_before) board.fail("rp_rdata changed while rp_ack was high");
        end
        ack_without_req = ack_now && !req_now ? ack_without_req + 1 : 0;
        if (ack_without_req > 16) begin
          board.fail("rp_ack stayed high 16 cycles after rp_req fell");
          ack_without_req = 0;
        end
        handshake_known = 1;
      end
      ack_before = ack_now;
      req_before = req_now;
      rdata_before = rdata_now;

      if (in_reset_now) begin
        reg_reset_seen = 1;
      end else if (reg_in_reset) begin
        reg_release_edge = reg_edge_count;
      end

      // REGISTER MASTER
      if (!reg_reset_seen || in_reset_now) begin
        if (master_state != 0) begin
          master_ok = 0;
          master_completions++;
          master_state = 0;
        end
        master_req = 0;
      end else begin
        if (master_state == 1) begin
          if (ack_now) begin
            master_result = rdata_now;
            master_ack_ns = $realtime;
            master_hold_left = master_hold;
            master_state = 2;
          end else begin
            master_wait++;
            if (master_wait > 400) begin
              board.fail($sformatf("register access to %h not acknowledged in 400 cycles", master_address));
              master_req = 0;
              master_ok = 0;
              master_completions++;
              master_state = 0;
            end
          end
        end
        if (master_state == 2) begin
          if (master_hold_left > 0) begin
            master_hold_left--;
          end else begin
            master_req = 0;
            master_state = 3;
          end
        end else if (master_state == 3) begin
          if (!ack_now) begin
            master_ok = 1;
            master_completions++;
            master_state = 0;
          end
        end
        if (master_state == 0 && master_completions < master_requests) begin
          master_write = master_write_request;
          master_address = 6'(master_address_request);
          master_wdata = master_data_request;
          master_req = 1;
          master_wait = 0;
          master_start_edge = reg_edge_count;
          master_start_ns = $realtime;
          master_state = 1;
        end
      end
      reg_in_reset = in_reset_now;

      #(1.0);
      rp_req = master_req;
      rp_write = master_write;
      rp_addr = master_address;
      rp_wdata = master_wdata;
    end
  end

  // REGISTER ACCESS

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] result, output bit ok);
    int ticket;
    while (master_requests != master_completions) @(posedge reg_clk);
    master_write_request = write;
    master_address_request = address;
    master_data_request = data;
    master_requests++;
    ticket = master_requests;
    while (master_completions < ticket) @(posedge reg_clk);
    result = master_result;
    ok = master_ok;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] result;
    bit ok;
    register_access(1, address, data, result, ok);
    if (!ok) board.fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    bit ok;
    register_access(0, address, '0, data, ok);
    if (!ok) board.fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) board.fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  function automatic logic [31:0] reset_value(int address);
    if (address == 0) return 32'h5842_0001;
    if (address >= 8 && address < 16) return 32'h0000_0010;
    return '0;
  endfunction

  // RESETS

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge reg_clk);
    #(reg_period_ns * 0.41);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns * 0.41);
    reg_rst_n = 1;
  endtask

  // Both resets start low and are held for more than five register cycles
  task automatic start_run();
    core_rst_n = 0;
    reg_rst_n = 0;
    #(reg_phase_ns + 5.0 * reg_period_ns + 1.3);
    core_rst_n = 1;
    #(2.1);
    reg_rst_n = 1;
    while (core_release_edge < 0 || reg_release_edge < 0) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  // TRAFFIC

  bit traffic_on = 0;
  bit [7:0] traffic_clusters = 8'hff;
  bit [7:0] traffic_targets = 8'hff;
  int traffic_write_percent = 50;
  bit traffic_balanced = 0;
  int traffic_min_beats = 8;
  int traffic_max_beats = 8;
  int traffic_pool_percent = 0;
  int traffic_pool_lines = 4;
  bit traffic_random_start = 0;
  int traffic_reread_percent = 0;
  int traffic_depth = 4;
  bit pair_write [CLUSTERS] = '{default: 0};
  bit pair_open [CLUSTERS] = '{default: 0};

  function automatic longint fresh_line();
    return longint'({1'b1, 32'(stimulus.next())});
  endfunction

  function automatic logic [39:0] line_address(longint line, int start_beat, int low = 0);
    return {line[32:0], 3'(start_beat), 4'(low)};
  endfunction

  function automatic xbar_request send(int c, bit write, int t, int beats, logic [39:0] address);
    xbar_request request = new();
    request.serial = serial_count++;
    request.write = write;
    request.target = t;
    request.beats = beats;
    request.address = address;
    request.attributes = (stimulus.below(256) << 3) | c;
    for (int beat = 0; beat < 8; beat++) request.data[beat] = stimulus.wide();
    cluster[c].push(request);
    return request;
  endfunction

  function automatic void push_traffic(int c);
    bit write;
    int t;
    int beats;
    longint line;
    int start;
    int low;
    if (traffic_balanced) begin
      if (!pair_open[c]) begin
        pair_write[c] = stimulus.chance(50);
        write = pair_write[c];
        pair_open[c] = 1;
      end else begin
        write = !pair_write[c];
        pair_open[c] = 0;
      end
    end else begin
      write = stimulus.chance(traffic_write_percent);
    end
    do t = stimulus.below(TARGETS); while (!traffic_targets[t]);
    beats = traffic_min_beats + stimulus.below(traffic_max_beats - traffic_min_beats + 1);
    if (stimulus.chance(traffic_pool_percent)) line = 64'h100 + longint'(stimulus.below(traffic_pool_lines));
    else line = fresh_line();
    start = traffic_random_start ? stimulus.below(8) : 0;
    low = traffic_random_start ? stimulus.below(16) : 0;
    void'(send(c, write, t, beats, line_address(line, start, low)));
    if (write && stimulus.chance(traffic_reread_percent)) begin
      void'(send(c, 0, t, 1 + stimulus.below(8), line_address(line, stimulus.below(8))));
    end
  endfunction

  always begin : traffic_source
    @(posedge core_clk);
    if (built && traffic_on) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (traffic_clusters[c]) begin
          while (cluster[c].pending.size() < traffic_depth) push_traffic(c);
        end
      end
    end
  end

  function automatic void traffic_defaults();
    traffic_clusters = 8'hff;
    traffic_targets = 8'hff;
    traffic_write_percent = 50;
    traffic_balanced = 0;
    traffic_min_beats = 1;
    traffic_max_beats = 8;
    traffic_pool_percent = 30;
    traffic_pool_lines = 6;
    traffic_random_start = 1;
    traffic_reread_percent = 10;
    traffic_depth = 4;
  endfunction

  // WAITING

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit traffic_idle();
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!cluster[c].idle()) return 0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (target[t].responses.size() != 0) return 0;
    end
    return board.empty();
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!traffic_idle()) begin
      board.fail($sformatf("traffic did not drain within %0d cycles", limit));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (!cluster[c].idle()) begin
          $display("  cluster %0d: %0d pending, %0d outstanding, command presented %0d", c, cluster[c].pending.size(),
                   cluster[c].outstanding_count, cluster[c].presented != null);
          for (int tag = 0; tag < TAGS; tag++) begin
            if (cluster[c].outstanding[tag] != null && tag < 64) begin
              $display("    tag %0d: write %0d, %0d beats, issued at edge %0d, %0d beats received, done %0d", tag,
                       cluster[c].outstanding[tag].write, cluster[c].outstanding[tag].beats,
                       cluster[c].outstanding[tag].issue_edge, cluster[c].outstanding[tag].received,
                       cluster[c].outstanding[tag].record != null ? int'(cluster[c].outstanding[tag].record.done) : -1);
              break;
            end
          end
        end
      end
      board.report_open(8);
    end
  endtask

  task automatic wait_done(input xbar_request request, input int limit, input string what);
    int waited = 0;
    while (!request.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!request.done) board.fail($sformatf("%s did not complete within %0d cycles", what, limit));
  endtask

  function automatic bit was_pulled(xbar_request request);
    if (request.record == null) return 0;
    return request.record.pull_edge >= 0;
  endfunction

  task automatic wait_pulled(input xbar_request request, input int limit, input string what);
    int waited = 0;
    while (!was_pulled(request) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!was_pulled(request)) begin
      board.fail($sformatf("%s was not pulled within %0d cycles", what, limit));
    end
  endtask

  function automatic void clear_stalls();
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster[c].read_stall.set(0, 1);
      cluster[c].pull_stall.set(0, 1);
      cluster[c].read_stall.held = 0;
      cluster[c].gap_percent = 0;
      cluster[c].blocked_allowed = 0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      target[t].command_stall.set(0, 1);
      target[t].write_stall.set(0, 1);
      target[t].cut_in_percent = 0;
    end
  endfunction

  // READ CHECKS

  // Data a beat of a read must return, given the writes to its line that completed at the target before it
  function automatic logic [127:0] expected_beat(xbar_request read_request, int beat, xbar_request writes[$]);
    longint wanted;
    longint newest_edge = -1;
    logic [127:0] data;
    wanted = beat_address(read_request.address, beat);
    data = initial_beat(read_request.target, wanted);
    foreach (writes[position]) begin
      if (writes[position].target == read_request.target && writes[position].record != null &&
          writes[position].record.completion_edge >= 0 &&
          writes[position].record.completion_edge > newest_edge &&
          writes[position].record.completion_edge < read_request.record.target_edge) begin
        for (int index = 0; index < writes[position].beats; index++) begin
          if (beat_address(writes[position].address, index) == wanted) begin
            data = writes[position].data[index];
            newest_edge = writes[position].record.completion_edge;
          end
        end
      end
    end
    return data;
  endfunction

  function automatic void check_read(xbar_request read_request, xbar_request writes[$], string what);
    if (!read_request.done || read_request.record == null) begin
      board.fail($sformatf("%s has no data to check", what));
      return;
    end
    for (int beat = 0; beat < read_request.beats; beat++) begin
      if (read_request.read_data[beat] != expected_beat(read_request, beat, writes)) begin
        board.fail($sformatf("%s beat %0d returned %h, expected %h", what, beat, read_request.read_data[beat],
                             expected_beat(read_request, beat, writes)));
      end
    end
  endfunction

  // RUN CONTROL

  task automatic finish_run();
    board.final_check();
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cluster[c].presented != null) board.fail($sformatf("cluster %0d still presents a command", c));
    end
    $display("run %s: %0d core cycles, %0d commands reached targets, %0d errors", test_name, edge_count,
             board.commands_at_targets, board.errors);
    finished = 1;
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : run
    #0.1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(longint'(seed) * 7919 + 17);
    board = new();
    for (int c = 0; c < CLUSTERS; c++) cluster[c] = new(c, board, longint'(seed));
    for (int t = 0; t < TARGETS; t++) target[t] = new(t, longint'(seed));
    traffic_defaults();
    built = 1;
    start_run();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "collide": test_collide();
      "credits": test_credits();
      "backpressure": test_backpressure();
      "priority": test_priority();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "regs": test_regs();
      "writes": test_writes();
      "random": test_random();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WORKLOAD

  task automatic test_workload();
    real beats_per_cycle;
    real idle_start_ns;
    real idle_end_ns;
    longint idle_base;
    traffic_balanced = 1;
    traffic_min_beats = 8;
    traffic_max_beats = 8;
    traffic_pool_percent = 0;
    traffic_random_start = 0;
    traffic_reread_percent = 0;
    traffic_depth = 4;
    traffic_on = 1;

    window_start_edge = edge_count + 1000;
    window_end_edge = window_start_edge + 3000;
    while (edge_count <= window_end_edge) @(posedge core_clk);
    traffic_on = 0;
    beats_per_cycle = real'(window_beats) / 3000.0;
    $display("FIGURE beats_per_cycle %0.2f", beats_per_cycle);
    $display("FIGURE load_start_ns %0.3f", window_start_ns);
    $display("FIGURE load_end_ns %0.3f", window_end_ns);

    drain(6000);
    wait_cycles(20);
    idle_base = board.commands_at_targets + board.read_beats_delivered + board.write_beats_accepted;
    idle_start_ns = $realtime;
    wait_cycles(2400);
    idle_end_ns = $realtime;
    if (board.commands_at_targets + board.read_beats_delivered + board.write_beats_accepted != idle_base) begin
      board.fail("transfers seen during the idle stretch");
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
  endtask

  // LATENCY

  task automatic test_latency();
    xbar_request request;
    int command_cycles;
    int data_cycles;
    int worst_command = -1;
    int worst_data = -1;
    int measured = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int t = 0; t < TARGETS; t++) begin
          drain(2000);
          if (phase == 0) begin
            wait_cycles(40);
          end else begin
            // light traffic on other clusters and targets, issued apart from the measured read
            void'(send((c + 3) % 8, 1, (t + 3) % 8, 8, line_address(fresh_line(), 0)));
            wait_cycles(6);
            void'(send((c + 5) % 8, 0, (t + 5) % 8, 8, line_address(fresh_line(), 0)));
            wait_cycles(6);
          end
          request = send(c, 0, t, 1 + (3 * c + t) % 8, line_address(fresh_line(), stimulus.below(8)));
          wait_done(request, 400, $sformatf("read of cluster %0d from target %0d", c, t));
          if (request.done && request.record != null) begin
            command_cycles = request.record.command_latency();
            data_cycles = request.record.data_latency();
            if (command_cycles < 0 || data_cycles < 0) begin
              board.fail($sformatf("read of cluster %0d from target %0d has no latency measured", c, t));
            end
            if (command_cycles > worst_command) worst_command = command_cycles;
            if (data_cycles > worst_data) worst_data = data_cycles;
            // From idle the path is the specification's pipeline, six edges for the command and four for the data
            if (phase == 0 && (command_cycles != 6 || data_cycles != 4)) begin
              board.fail($sformatf("read of cluster %0d from target %0d from idle took %0d and %0d cycles",
                                   c, t, command_cycles, data_cycles));
            end
            if (command_cycles > 8) begin
              board.fail($sformatf("read command latency %0d cycles from cluster %0d to target %0d, limit 8",
                                   command_cycles, c, t));
            end
            if (data_cycles > 6) begin
              board.fail($sformatf("read data latency %0d cycles from target %0d to cluster %0d, limit 6",
                                   data_cycles, t, c));
            end
            measured++;
          end
        end
      end
    end
    drain(2000);
    $display("latency: %0d reads measured", measured);
    $display("FIGURE read_cmd_latency_cycles %0d", worst_command);
    $display("FIGURE read_data_latency_cycles %0d", worst_data);
  endtask

  // LINE COLLISIONS

  task automatic test_collide();
    xbar_request first;
    xbar_request second;
    xbar_request third;
    xbar_request read_request;
    xbar_request later_read;
    xbar_request stream_write;
    xbar_request writes[$];
    xbar_request stream_reads[$];
    longint line;
    bit stream_on;
    int waited;

    // two reads of one line
    line = fresh_line();
    first = send(1, 0, 3, 8, line_address(line, 0));
    second = send(5, 0, 3, 8, line_address(line, 0));
    wait_done(first, 400, "read of cluster 1");
    wait_done(second, 400, "read of cluster 5");
    check_read(first, writes, "read of cluster 1 beside a read of cluster 5");
    check_read(second, writes, "read of cluster 5 beside a read of cluster 1");

    // two writes of one line
    line = fresh_line();
    first = send(2, 1, 4, 8, line_address(line, 0));
    second = send(6, 1, 4, 8, line_address(line, 0));
    wait_done(first, 400, "write of cluster 2");
    wait_done(second, 400, "write of cluster 6");
    read_request = send(0, 0, 4, 8, line_address(line, 0));
    wait_done(read_request, 400, "read after two writes");
    writes = '{first, second};
    check_read(read_request, writes, "read after writes of clusters 2 and 6");

    // read and write of one line from two clusters at once
    line = fresh_line();
    read_request = send(0, 0, 1, 8, line_address(line, 0));
    first = send(7, 1, 1, 8, line_address(line, 0));
    wait_done(read_request, 400, "read of cluster 0");
    wait_done(first, 400, "write of cluster 7");
    writes = '{first};
    check_read(read_request, writes, "read of cluster 0 against a write of cluster 7");

    // one cluster's write, read, partial write and read to one line
    line = fresh_line();
    first = send(4, 1, 5, 8, line_address(line, 0));
    read_request = send(4, 0, 5, 8, line_address(line, 0));
    second = send(4, 1, 5, 3, line_address(line, 6));
    later_read = send(4, 0, 5, 8, line_address(line, 0));
    wait_done(later_read, 600, "second read of cluster 4");
    wait_done(read_request, 10, "first read of cluster 4");
    writes = '{first, second};
    check_read(read_request, writes, "read of cluster 4 after its write");
    check_read(later_read, writes, "read of cluster 4 after its partial write");
    if (read_request.done && read_request.read_data[7] != first.data[7]) begin
      board.fail("read of cluster 4 did not return its own earlier write");
    end

    // held commands issue in order of first pick: W1 open, R then W2 picked behind it
    line = fresh_line();
    first = send(0, 1, 6, 8, line_address(line, 0));
    wait_pulled(first, 300, "write W1 of cluster 0");
    read_request = send(3, 0, 6, 8, line_address(line, 0));
    wait_cycles(3);
    second = send(5, 1, 6, 8, line_address(line, 0));
    wait_done(first, 400, "write W1");
    wait_done(read_request, 600, "read R held behind W1");
    wait_done(second, 600, "write W2 held behind R");
    if (read_request.done && second.done) begin
      if (read_request.record.target_edge > second.record.target_edge) begin
        board.fail("read R reached the target after write W2, which was picked later");
      end
      for (int beat = 0; beat < 8; beat++) begin
        if (read_request.read_data[beat] != first.data[beat]) begin
          board.fail($sformatf("read R beat %0d does not return the data of write W1", beat));
        end
      end
    end

    // two writes held behind an open write both complete
    line = fresh_line();
    first = send(1, 1, 7, 8, line_address(line, 0));
    wait_pulled(first, 300, "write W1 of cluster 1");
    second = send(2, 1, 7, 8, line_address(line, 0));
    third = send(4, 1, 7, 4, line_address(line, 2));
    wait_done(first, 400, "write W1");
    wait_done(second, 600, "write W2 held behind W1");
    wait_done(third, 600, "write W3 held behind W1");
    read_request = send(6, 0, 7, 8, line_address(line, 0));
    wait_done(read_request, 400, "read after writes W1, W2 and W3");
    writes = '{first, second, third};
    check_read(read_request, writes, "read after writes W1, W2 and W3");
    if (second.done && third.done && (second.record.target_edge < first.record.completion_edge ||
                                      third.record.target_edge < first.record.completion_edge)) begin
      board.fail("a held write reached the target before write W1 completed");
    end

    // Release in the cycle of a check. Target 0 keeps back the completion of write W1 of cluster 0 to line L, and
    // the read of cluster 1 to L is sent 0 to 8 cycles before it is let go, so one of the reads is checked in the
    // cycle in which W1 releases L. A wait kept on the releasing entry would never clear.
    for (int offset = 0; offset <= 8; offset++) begin
      line = fresh_line();
      target[0].hold_responses = 1;
      first = send(0, 1, 0, 8, line_address(line, 0));
      waited = 0;
      while (!target[0].completion_due(edge_count) && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (!target[0].completion_due(edge_count)) board.fail("write W1 of cluster 0 did not reach target 0");

      @(posedge core_clk);
      #(period_ns * 0.5);
      read_request = send(1, 0, 0, 8, line_address(line, 0));
      repeat (offset) begin
        @(posedge core_clk);
        #(period_ns * 0.5);
      end
      target[0].hold_responses = 0;

      wait_cycles(2);
      second = send(2, 1, 0, 8, line_address(line, 0));
      later_read = send(0, 0, 0, 8, line_address(line, 0));
      wait_done(first, 100, $sformatf("write W1 with its completion released %0d cycles after the read", offset));
      wait_done(read_request, 100, $sformatf("read of cluster 1 sent %0d cycles before the release of L", offset));
      wait_done(second, 200, $sformatf("write of cluster 2 behind the read of cluster 1 (offset %0d)", offset));
      wait_done(later_read, 200, $sformatf("read of cluster 0 behind the write of cluster 2 (offset %0d)", offset));
      writes = '{first, second};
      if (read_request.done) check_read(read_request, writes, "read of cluster 1 checked at the release of L");
      if (later_read.done) check_read(later_read, writes, "read of cluster 0 after the write of cluster 2");
    end

    // Starvation case. A write to a line that four clusters keep reading waits only for the transactions
    // picked before it. With its first pick, the reads open when it was held, its own pull and target round
    // trip and the return stream's backlog, that is about 500 cycles, and the bound is 600 from its command
    // transfer to its completion.
    line = fresh_line();
    stream_on = 1;
    fork
      begin
        while (stream_on) begin
          @(posedge core_clk);
          for (int c = 2; c <= 5; c++) begin
            while (cluster[c].pending.size() < 3) stream_reads.push_back(send(c, 0, 0, 8, line_address(line, 0)));
          end
        end
      end
      begin
        wait_cycles(300);
        stream_write = send(1, 1, 0, 8, line_address(line, 0));
        wait_done(stream_write, 2000, "write held by a stream of reads");
        if (stream_write.done && stream_write.done_edge - stream_write.issue_edge > 600) begin
          board.fail($sformatf("write held by a stream of reads took %0d cycles, bound 600",
                               stream_write.done_edge - stream_write.issue_edge));
        end
        wait_cycles(300);
        stream_on = 0;
      end
    join
    drain(4000);
    writes = '{stream_write};
    foreach (stream_reads[position]) begin
      check_read(stream_reads[position], writes, "read of the streamed line");
    end

    // Every cluster floods target 0 with reads and then with writes. A waiting head is picked within 7 other
    // picks of its kind, so no cluster sees more than 7 other commands reach the target between two of its own.
    traffic_targets = 8'h01;
    traffic_min_beats = 8;
    traffic_max_beats = 8;
    traffic_pool_percent = 0;
    traffic_random_start = 0;
    traffic_reread_percent = 0;
    for (int kind = 0; kind < 2; kind++) begin
      traffic_write_percent = 100 * kind;
      traffic_on = 1;
      wait_cycles(600);
      board.clear_statistics();
      wait_cycles(1500);
      traffic_on = 0;
      $display("flood of target 0 with write %0d: %0d commands, longest waits %0d %0d %0d %0d %0d %0d %0d %0d", kind,
               board.arrival_total, board.largest_arrival_gap[0], board.largest_arrival_gap[1],
               board.largest_arrival_gap[2], board.largest_arrival_gap[3], board.largest_arrival_gap[4],
               board.largest_arrival_gap[5], board.largest_arrival_gap[6], board.largest_arrival_gap[7]);
      for (int c = 0; c < CLUSTERS; c++) begin
        if (board.arrivals[c] == 0 || board.largest_arrival_gap[c] > 7) begin
          board.fail($sformatf("flood of target 0: cluster %0d had %0d of %0d commands, up to %0d others between",
                               c, board.arrivals[c], board.arrival_total, board.largest_arrival_gap[c]));
        end
      end
      drain(6000);
    end
    traffic_defaults();

    // A tag reused while it is open gets both responses. Target 1 holds the first read, so its tag stays open.
    board.tag_reuse_allowed = 1;
    target[1].command_stall.held = 1;
    first = send(2, 0, 1, 8, line_address(fresh_line(), 0));
    second = send(2, 0, 6, 3, line_address(fresh_line(), 5));
    second.reuse_of = first;
    wait_cycles(60);
    if (second.issue_edge < 0 || first.done) board.fail("cluster 2 did not send a read on the open tag of another");
    target[1].command_stall.held = 0;
    wait_done(first, 400, "first read on a reused tag");
    wait_done(second, 400, "second read on a reused tag");
    board.tag_reuse_allowed = 0;
  endtask

  // CREDITS

  // Reads held in the target queue behind a write to their line whose pull the cluster does not answer. The port
  // takes commands until the queue holds the limit, so the count accepted rises by one for each step of the limit.
  task automatic queued_behind_pull(input int c, input int t, input int limit, output int accepted);
    xbar_request held_write;
    xbar_request reads[$];
    longint line;
    line = fresh_line();
    reg_write(8 + c, limit);
    cluster[c].pull_stall.held = 1;
    cluster[c].blocked_allowed = 1;
    held_write = send(c, 1, t, 1, line_address(line, 0));
    for (int index = 0; index < 28; index++) reads.push_back(send(c, 0, t, 1, line_address(line, index % 8)));
    wait_cycles(80);
    accepted = 0;
    foreach (reads[position]) begin
      if (reads[position].issue_edge >= 0) accepted++;
    end
    cluster[c].pull_stall.held = 0;
    reg_write(8 + c, 16);
    wait_done(held_write, 400, "write whose pull was held");
    foreach (reads[position]) wait_done(reads[position], 800, "read queued behind a held pull");
    cluster[c].blocked_allowed = 0;
  endtask

  task automatic test_credits();
    int depth_limits[3] = '{2, 5, 16};
    xbar_request waiting[$];
    longint arrivals_before;
    longint stopped_arrivals [CLUSTERS];
    longint line;
    int limit_now [CLUSTERS];
    int zeroed = -1;
    int c;
    int value;
    logic [31:0] readback;
    board.stall_limit = 2000;
    traffic_clusters = 8'hfd;
    traffic_on = 1;

    // limit 0 stops every grant of cluster 1, and limit 16 releases the waiting commands
    reg_write(9, 0);
    reg_expect(9, 0);
    wait_cycles(10);
    arrivals_before = board.arrivals[1];
    cluster[1].blocked_allowed = 1;
    for (int index = 0; index < 6; index++) begin
      waiting.push_back(send(1, 1'(index % 2), (3 * index) % 8, 1 + index, line_address(fresh_line(), 0)));
    end
    wait_cycles(400);
    if (board.arrivals[1] != arrivals_before) board.fail("a command of cluster 1 was granted at credit limit 0");
    if (cluster[1].outstanding_count == 0) board.fail("cluster 1 had no command waiting at credit limit 0");
    reg_write(9, 16);
    foreach (waiting[position]) wait_done(waiting[position], 800, "command waiting at credit limit 0");
    cluster[1].blocked_allowed = 0;
    waiting.delete();

    // limit 4 filled by writes held on one line, then limit 0, then 16
    reg_write(11, 4);
    line = fresh_line();
    for (int index = 0; index < 8; index++) waiting.push_back(send(3, 1, 6, 8, line_address(line, 0)));
    for (int index = 0; index < 4; index++) waiting.push_back(send(3, 0, index, 2, line_address(fresh_line(), 0)));
    wait_cycles(80);
    reg_write(11, 0);
    wait_cycles(200);
    reg_write(11, 16);
    foreach (waiting[position]) wait_done(waiting[position], 3000, "command of cluster 3 after limits 4, 0, 16");
    waiting.delete();

    traffic_on = 0;
    drain(4000);

    // limit 0 and then 16 on clusters 4 to 7, whose register addresses have bit 2 set
    // The clusters are idle when limit 0 is written, so their first commands meet eligibility bits that only the
    // write's update can have cleared.
    for (int stopped = 4; stopped < CLUSTERS; stopped++) begin
      reg_write(8 + stopped, 0);
      reg_expect(8 + stopped, 0);
    end
    wait_cycles(10);
    for (int stopped = 4; stopped < CLUSTERS; stopped++) begin
      stopped_arrivals[stopped] = board.arrivals[stopped];
      cluster[stopped].blocked_allowed = 1;
      for (int index = 0; index < 6; index++) begin
        waiting.push_back(send(stopped, 1'(index % 2), (3 * index + stopped) % 8, 1 + index,
                               line_address(fresh_line(), 0)));
      end
    end
    wait_cycles(100);
    for (int stopped = 4; stopped < CLUSTERS; stopped++) begin
      if (board.arrivals[stopped] != stopped_arrivals[stopped]) begin
        board.fail($sformatf("a command of cluster %0d was granted at credit limit 0", stopped));
      end
      if (cluster[stopped].outstanding_count == 0) begin
        board.fail($sformatf("cluster %0d had no command waiting at credit limit 0", stopped));
      end
      reg_write(8 + stopped, 16);
    end
    foreach (waiting[position]) wait_done(waiting[position], 800, "command of clusters 4 to 7 at credit limit 0");
    for (int stopped = 4; stopped < CLUSTERS; stopped++) cluster[stopped].blocked_allowed = 0;
    waiting.delete();

    // queue depth at limits 1, 2, 5 and 16 for every target of cluster 7
    for (int t = 0; t < TARGETS; t++) begin
      int base;
      int accepted;
      queued_behind_pull(7, t, 1, base);
      foreach (depth_limits[index]) begin
        queued_behind_pull(7, t, depth_limits[index], accepted);
        if (accepted - base != depth_limits[index] - 1) begin
          board.fail($sformatf("cluster 7 at limit %0d: %0d more reads to target %0d taken than at limit 1",
                               depth_limits[index], accepted - base, t));
        end
      end
      if (t == 0) $display("credits: %0d reads of cluster 7 taken at limit 1", base);
    end

    // limit writes under traffic on every cluster
    traffic_on = 1;
    traffic_clusters = 8'hff;
    for (int index = 0; index < CLUSTERS; index++) limit_now[index] = 16;
    // a limit of 0 is lifted by the next write, so no cluster stays stopped
    repeat (60) begin
      if (zeroed >= 0) begin
        c = zeroed;
        value = 1 + stimulus.below(16);
        zeroed = -1;
      end else begin
        c = stimulus.below(CLUSTERS);
        value = stimulus.chance(15) ? 0 : 1 + stimulus.below(20);
        if (value == 0) zeroed = c;
      end
      // half the writes also set bits 31:5, which the register ignores
      reg_write(8 + c, 32'(value % 32) | (stimulus.chance(50) ? 32'(stimulus.next()) << 5 : 32'h0));
      limit_now[c] = value % 32 > 16 ? 16 : value % 32;
      if (stimulus.chance(30)) begin
        reg_read(8 + c, readback);
        if (readback != 32'(limit_now[c])) begin
          board.fail($sformatf("CREDIT_LIMIT%0d reads %0d after a write of %0d", c, readback, value));
        end
      end
      wait_cycles(stimulus.below(40));
    end
    for (int index = 0; index < CLUSTERS; index++) reg_write(8 + index, 16);
    wait_cycles(200);
    traffic_on = 0;
    drain(6000);
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    board.stall_limit = 4000;

    // cluster 2 stops taking reads while target 5 fills its read buffer and writes complete beside it
    cluster[2].read_stall.held = 1;
    for (int index = 0; index < 20; index++) void'(send(2, 0, 5, 8, line_address(fresh_line(), 0)));
    for (int index = 0; index < 12; index++) void'(send(6, 1, 5, 8, line_address(fresh_line(), 0)));
    for (int index = 0; index < 6; index++) void'(send(4, 0, 5, 8, line_address(fresh_line(), 0)));
    for (int index = 0; index < 6; index++) void'(send(7, 1, 5, 2, line_address(fresh_line(), 3)));
    wait_cycles(500);
    cluster[2].read_stall.held = 0;
    drain(4000);

    // every target holds cmd_ready low while writes fill its write buffer, then takes them all
    for (int t = 0; t < TARGETS; t++) target[t].command_stall.held = 1;
    for (int index = 0; index < 10; index++) begin
      for (int t = 0; t < TARGETS; t++) void'(send((t + index) % 8, 1, t, 8, line_address(fresh_line(), 0)));
    end
    wait_cycles(400);
    for (int t = 0; t < TARGETS; t++) target[t].command_stall.held = 0;
    drain(4000);

    // stretches of low ready at every port under mixed traffic
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster[c].read_stall.set(3, 60);
      cluster[c].pull_stall.set(3, 40);
    end
    for (int t = 0; t < TARGETS; t++) begin
      target[t].command_stall.set(4, 40);
      target[t].write_stall.set(4, 40);
    end
    traffic_on = 1;
    wait_cycles(3000);

    // every cluster holds reads back at once for a while
    for (int c = 0; c < CLUSTERS; c++) cluster[c].read_stall.held = 1;
    wait_cycles(300);
    for (int c = 0; c < CLUSTERS; c++) cluster[c].read_stall.held = 0;
    wait_cycles(500);
    traffic_on = 0;
    drain(8000);
    clear_stalls();
  endtask

  // PRIORITY

  task automatic check_shares(input int favoured, input bit [7:0] requesting, input string what);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!requesting[c]) continue;
      if (board.arrivals[c] == 0) begin
        board.fail($sformatf("%s: cluster %0d was never granted", what, c));
      end
      // Every sixteenth grant ignores priority, so a requesting cluster waits at most 16 x 8 grants. The bound has
      // 16 more, because slices may pass commands to their targets in a different order than granted.
      if (board.largest_arrival_gap[c] > 144) begin
        board.fail($sformatf("%s: cluster %0d waited %0d grants, bound 128", what, c, board.largest_arrival_gap[c]));
      end
      if (favoured >= 0 && c == favoured && board.arrivals[c] * 100 < board.arrival_total * 75) begin
        board.fail($sformatf("%s: cluster %0d got %0d of %0d grants at the highest priority", what, c,
                             board.arrivals[c], board.arrival_total));
      end
      if (favoured < 0 && board.arrivals[c] * 100 < board.arrival_total * 8) begin
        board.fail($sformatf("%s: cluster %0d got %0d of %0d grants at equal priority", what, c, board.arrivals[c],
                             board.arrival_total));
      end
    end
    $display("%s: %0d grants, shares %0d %0d %0d %0d %0d %0d %0d %0d, longest waits %0d %0d %0d %0d %0d %0d %0d %0d",
             what, board.arrival_total, board.arrivals[0], board.arrivals[1], board.arrivals[2], board.arrivals[3],
             board.arrivals[4], board.arrivals[5], board.arrivals[6], board.arrivals[7],
             board.largest_arrival_gap[0], board.largest_arrival_gap[1], board.largest_arrival_gap[2],
             board.largest_arrival_gap[3], board.largest_arrival_gap[4], board.largest_arrival_gap[5],
             board.largest_arrival_gap[6], board.largest_arrival_gap[7]);
  endtask

  task automatic test_priority();
    traffic_write_percent = 0;
    traffic_min_beats = 1;
    traffic_max_beats = 1;
    traffic_pool_percent = 0;
    traffic_random_start = 0;
    traffic_reread_percent = 0;
    traffic_depth = 6;

    // cluster 0 at level 3, clusters 1 and 2 at level 0
    reg_write(2, 32'h0000_0003);
    traffic_clusters = 8'b0000_0111;
    traffic_on = 1;
    wait_cycles(300);
    board.clear_statistics();
    wait_cycles(2000);
    check_shares(0, 8'b0000_0111, "cluster 0 high");

    // priority moved to cluster 1 under traffic
    reg_write(2, 32'h0000_000c);
    wait_cycles(100);
    board.clear_statistics();
    wait_cycles(2000);
    check_shares(1, 8'b0000_0111, "cluster 1 high");

    // cluster 3 at level 2 and cluster 4 at level 1 against six clusters at level 0
    reg_write(2, 32'h0000_0180);
    traffic_clusters = 8'hff;
    wait_cycles(100);
    board.clear_statistics();
    wait_cycles(2000);
    check_shares(3, 8'hff, "cluster 3 high");

    // equal priority
    reg_write(2, 32'h0000_0000);
    wait_cycles(100);
    board.clear_statistics();
    wait_cycles(2000);
    check_shares(-1, 8'hff, "equal priority");

    traffic_on = 0;
    drain(3000);
  endtask

  // CORE RESET ALONE

  task automatic test_core_reset();
    xbar_request first;
    xbar_request second;
    logic [31:0] value;
    longint edges_before;
    core_reset_across_access();
    both_resets_across_access();
    reg_write(2, 32'h0000_9c63);
    reg_write(10, 5);
    reg_expect(2, 32'h0000_9c63);
    reg_expect(10, 5);
    traffic_on = 1;
    wait_cycles(600);

    // a register read raised during the core reset, and commands presented for the first edge after it
    traffic_on = 0;
    fork
      pulse_core_reset(40);
      begin
        while (!core_in_reset) @(posedge core_clk);
        wait_cycles(4);
        reg_read(2, value);
        if (master_start_ns > core_release_ns && core_release_ns > 0) begin
          board.fail("the register read was not raised during the core reset");
        end
        if (master_ack_ns < core_release_ns || core_release_ns < 0) begin
          board.fail("a register access was acknowledged while the core reset was asserted");
        end
        if (value != 32'h0) board.fail($sformatf("PRIORITY read across the core reset gives %h, expected 0", value));
      end
      begin
        while (!core_in_reset) @(posedge core_clk);
        wait_cycles(2);
        first = send(3, 0, 4, 8, line_address(fresh_line(), 0));
        second = send(5, 1, 2, 4, line_address(fresh_line(), 2));
      end
    join
    wait_done(first, 400, "read presented at the first edge after the core reset");
    wait_done(second, 400, "write presented at the first edge after the core reset");
    if (first.issue_edge != core_release_edge + 1 || second.issue_edge != core_release_edge + 1) begin
      board.fail($sformatf("commands presented after the core reset transferred at edges %0d and %0d, expected %0d",
                           first.issue_edge, second.issue_edge, core_release_edge + 1));
    end
    reg_expect(2, 32'h0);
    reg_expect(10, 32'h10);

    // a register write raised during a core reset in mid-traffic
    traffic_on = 1;
    wait_cycles(500);
    fork
      pulse_core_reset(40);
      begin
        while (!core_in_reset) @(posedge core_clk);
        wait_cycles(4);
        reg_write(12, 7);
        if (master_ack_ns < core_release_ns) board.fail("a register write was acknowledged during the core reset");
      end
    join
    reg_expect(12, 7);
    wait_cycles(400);

    // a short core reset in mid-traffic
    edges_before = core_release_edge;
    pulse_core_reset(5);
    while (core_release_edge == edges_before) @(posedge core_clk);
    wait_cycles(500);
    reg_expect(12, 32'h10);

    // In scan test the pin drives the internal reset, so it acts and ends at the first edge after the pin moves
    @(posedge core_clk);
    #(period_ns * 0.2);
    test_mode = 1;
    reg_write(12, 3);
    wait_cycles(100);
    traffic_on = 0;
    edges_before = core_release_edge;
    fork
      pulse_core_reset(4);
      begin
        while (!core_in_reset) @(posedge core_clk);
        wait_cycles(1);
        first = send(1, 0, 6, 8, line_address(fresh_line(), 0));
        second = send(2, 1, 0, 8, line_address(fresh_line(), 0));
      end
    join
    while (core_release_edge == edges_before) @(posedge core_clk);
    if (core_release_edge - core_assert_edge != 4) begin
      board.fail($sformatf("scan test core reset lasted %0d edges for a pin held low 4 cycles",
                           core_release_edge - core_assert_edge));
    end
    wait_done(first, 400, "read presented at the first edge after a scan test core reset");
    wait_done(second, 400, "write presented at the first edge after a scan test core reset");
    if (first.issue_edge != core_release_edge + 1 || second.issue_edge != core_release_edge + 1) begin
      board.fail($sformatf("commands presented after a scan test reset transferred at edges %0d and %0d, not %0d",
                           first.issue_edge, second.issue_edge, core_release_edge + 1));
    end
    reg_expect(12, 32'h10);
    traffic_on = 1;
    wait_cycles(10);
    #(period_ns * 0.2);
    test_mode = 0;
    wait_cycles(200);

    // Scan test ends while the pin is still low, so the synchronized reset keeps the block in reset
    #(period_ns * 0.2);
    test_mode = 1;
    wait_cycles(20);
    edges_before = core_release_edge;
    fork
      pulse_core_reset(12);
      begin
        while (!core_in_reset) @(posedge core_clk);
        wait_cycles(6);
        #(period_ns * 0.2);
        test_mode = 0;
      end
    join
    while (core_release_edge == edges_before) @(posedge core_clk);
    if (core_release_edge - core_assert_edge != 15) begin
      board.fail($sformatf("core reset across the end of scan test lasted %0d edges, not 15",
                           core_release_edge - core_assert_edge));
    end
    wait_cycles(200);
    traffic_on = 0;
    drain(5000);
  endtask

  // A core reset at each core cycle from the rise of rp_req, the core's acknowledge among them. The
  // access must give one acknowledge with the value from before or after the reset, and the next
  // access, raised once rp_ack is low, its own data.
  task automatic core_reset_across_access();
    logic [31:0] value;
    bit ok;
    for (int offset = 0; offset < 40; offset++) begin
      reg_write(8, 7);
      fork
        register_access(0, 8, '0, value, ok);
        begin
          while (!rp_req) @(posedge core_clk);
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(4 + offset % 6);
        end
      join
      if (!ok) board.fail($sformatf("CREDIT_LIMIT0 read with a core reset %0d cycles into it did not complete", offset));
      if (value != 32'd7 && value != 32'h10) begin
        board.fail($sformatf("CREDIT_LIMIT0 read with a core reset %0d cycles into it gives %h", offset, value));
      end
      register_access(0, 0, '0, value, ok);
      if (!ok || value != 32'h5842_0001) begin
        board.fail($sformatf("ID read after a core reset %0d cycles into an access gives %h", offset, value));
      end
    end
    reg_expect(8, 32'h10);
  endtask

  // Core and register resets overlapping an access
  task automatic both_resets_across_access();
    logic [31:0] value;
    bit ok;
    for (int core_offset = 0; core_offset < 24; core_offset += 3) begin
      for (int reg_offset = 0; reg_offset < 3; reg_offset++) begin
        reg_write(9, 5);
        fork
          register_access(0, 9, '0, value, ok);
          begin
            while (!rp_req) @(posedge core_clk);
            repeat (core_offset) @(posedge core_clk);
            pulse_core_reset(5);
          end
          begin
            while (!rp_req) @(posedge reg_clk);
            repeat (reg_offset) @(posedge reg_clk);
            pulse_reg_reset(1 + (core_offset + reg_offset) % 2);
          end
        join
        if (ok && value != 32'd5 && value != 32'h10) begin
          board.fail($sformatf("CREDIT_LIMIT1 read across both resets (%0d, %0d) gives %h", core_offset, reg_offset,
                               value));
        end
        register_access(0, 0, '0, value, ok);
        if (!ok || value != 32'h5842_0001) begin
          board.fail($sformatf("ID read after both resets (%0d, %0d) gives %h", core_offset, reg_offset, value));
        end
        reg_expect(9, 32'h10);
      end
    end
  endtask

  // REGISTER RESET ALONE

  task automatic reg_reset_during_access(input bit write, input int address, input logic [31:0] data,
                                         output logic [31:0] after_value);
    logic [31:0] result;
    bit ok;
    longint commands_before;
    fork
      register_access(write, address, data, result, ok);
      begin
        while (master_state != 1) @(posedge reg_clk);
        commands_before = board.commands_at_targets;
        pulse_reg_reset(6);
      end
      begin
        while (master_state != 1) @(posedge reg_clk);
        while (!reg_in_reset) @(posedge reg_clk);
        reg_read(address, after_value);
        if (master_start_edge != reg_release_edge) begin
          board.fail($sformatf("register read queued during the reset started at reg edge %0d, release at %0d",
                               master_start_edge, reg_release_edge));
        end
      end
    join
    if (board.commands_at_targets == commands_before) board.fail("traffic stopped during the register reset");
  endtask

  // A short register reset at each reg_clk cycle from the rise of rp_req. The next accesses must
  // each give one acknowledge with their own data.
  task automatic reg_reset_across_access();
    logic [31:0] value;
    bit ok;
    for (int offset = 0; offset < 6; offset++) begin
      for (int width = 1; width <= 3; width++) begin
        fork
          register_access(0, 13, '0, value, ok);
          begin
            while (!rp_req) @(posedge reg_clk);
            repeat (offset) @(posedge reg_clk);
            pulse_reg_reset(width);
          end
        join
        if (ok && value != 32'd9) begin
          board.fail($sformatf("CREDIT_LIMIT5 read with a register reset %0d cycles into it gives %h", offset, value));
        end
        register_access(0, 0, '0, value, ok);
        if (!ok || value != 32'h5842_0001) begin
          board.fail($sformatf("ID read after a %0d-cycle register reset %0d cycles into an access gives %h", width,
                               offset, value));
        end
        reg_expect(13, 9);
      end
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    longint commands_before;
    bit ok;
    reg_write(2, 32'h0000_4321);
    reg_write(13, 9);
    reg_reset_across_access();
    traffic_on = 1;
    wait_cycles(300);

    // reset in mid-write, which may or may not have been performed
    reg_reset_during_access(1, 2, 32'h0000_1234, value);
    if (value != 32'h0000_4321 && value != 32'h0000_1234) begin
      board.fail($sformatf("PRIORITY reads %h after a register reset during its write", value));
    end
    reg_expect(13, 9);

    // reset in mid-read
    reg_reset_during_access(0, 13, '0, value);
    if (value != 32'd9) board.fail($sformatf("CREDIT_LIMIT5 reads %h after a register reset", value));

    // reset with no access open, then an access at the first edge after it
    commands_before = board.commands_at_targets;
    fork
      pulse_reg_reset(5);
      begin
        while (!reg_in_reset) @(posedge reg_clk);
        reg_read(0, value);
        if (master_start_edge != reg_release_edge) board.fail("register read after the reset did not start at once");
        if (value != 32'h5842_0001) board.fail($sformatf("ID reads %h after a register reset", value));
      end
    join
    if (board.commands_at_targets == commands_before) board.fail("traffic stopped during the register reset");
    reg_expect(13, 9);

    // A write requested and withdrawn while the register reset is asserted is ignored
    reg_read(2, value);
    fork
      pulse_reg_reset(6);
      begin
        while (!reg_in_reset) @(posedge reg_clk);
        #(1.5);
        force rp_write = 1;
        force rp_addr = 6'h02;
        force rp_wdata = ~value;
        force rp_req = 1;
        repeat (2) @(posedge reg_clk);
        #(1.5);
        force rp_req = 0;
        while (reg_in_reset) @(posedge reg_clk);
        release rp_req;
        release rp_write;
        release rp_addr;
        release rp_wdata;
      end
    join
    repeat (4) @(posedge reg_clk);
    reg_expect(2, value);

    // In scan test the register reset follows its pin, so rp_ack falls at the first reg_clk edge after the pin
    @(posedge reg_clk);
    #(reg_period_ns * 0.2);
    test_mode = 1;
    master_hold = 12;
    fork
      register_access(0, 0, '0, value, ok);
      begin
        while (master_state != 2) @(posedge reg_clk);
        pulse_reg_reset(4);
      end
    join
    master_hold = 0;
    while (reg_in_reset) @(posedge reg_clk);
    repeat (8) @(posedge reg_clk);
    fork
      pulse_reg_reset(4);
      begin
        while (!reg_in_reset) @(posedge reg_clk);
        reg_read(13, value);
        if (master_start_edge != reg_release_edge) begin
          board.fail("register read after a scan test reset did not start at once");
        end
        if (value != 32'd9) board.fail($sformatf("CREDIT_LIMIT5 reads %h after a scan test register reset", value));
      end
    join
    wait_cycles(10);
    #(period_ns * 0.2);
    test_mode = 0;
    wait_cycles(200);
    traffic_on = 0;
    drain(5000);
  endtask

  // REGISTER PORT

  task automatic test_regs();
    logic [31:0] value;

    for (int address = 0; address < 64; address++) reg_expect(address, reset_value(address));

    reg_write(2, 32'hffff_ffff);
    reg_expect(2, 32'h0000_ffff);
    reg_write(2, 32'h0000_a5c3);
    reg_expect(2, 32'h0000_a5c3);

    for (int c = 0; c < CLUSTERS; c++) reg_write(8 + c, c + 1);
    for (int c = 0; c < CLUSTERS; c++) reg_expect(8 + c, c + 1);
    for (int c = 0; c < CLUSTERS; c++) reg_write(8 + c, 17 + 2 * c);
    for (int c = 0; c < CLUSTERS; c++) reg_expect(8 + c, 16);

    // bits 31:5 of a limit write are ignored before the clamp to 16
    reg_write(9, 32'h0000_0025);
    reg_expect(9, 5);
    reg_write(9, 32'h0000_0011);
    reg_expect(9, 16);
    reg_write(10, 32'hffff_ffe3);
    reg_expect(10, 3);
    reg_write(10, 32'h0000_0020);
    reg_expect(10, 0);
    reg_write(10, 32'h0000_003f);
    reg_expect(10, 16);
    reg_write(8, 0);
    reg_expect(8, 0);
    reg_write(8, 16);
    reg_expect(8, 16);

    // read-only and unused addresses ignore writes
    for (int address = 0; address < 64; address++) begin
      if (address != 2 && (address < 8 || address >= 16)) reg_write(address, 32'hffff_ffff ^ 32'(address));
    end
    for (int address = 0; address < 64; address++) begin
      if (address == 2) reg_expect(address, 32'h0000_a5c3);
      else reg_expect(address, reset_value(address));
    end

    // requests held high after the acknowledge, and back-to-back accesses
    master_hold = 3;
    reg_write(2, 32'h0000_0001);
    reg_expect(2, 32'h0000_0001);
    reg_expect(0, 32'h5842_0001);
    master_hold = 0;
    for (int index = 0; index < 8; index++) begin
      reg_write(2, 32'(index * 4097));
      reg_expect(2, 32'(index * 4097) & 32'h0000_ffff);
    end
    reg_write(2, 32'h0);

    // STATUS with one slice and the spine holding reads that the cluster does not take
    for (int t = 0; t < TARGETS; t++) begin
      cluster[(t + 1) % 8].read_stall.held = 1;
      for (int index = 0; index < 6; index++) void'(send((t + 1) % 8, 0, t, 8, line_address(fresh_line(), 0)));
      wait_cycles(150);
      reg_read(1, value);
      if (value != (32'h0000_0100 | (32'h1 << t))) begin
        board.fail($sformatf("STATUS reads %h with slice %0d and the spine holding reads", value, t));
      end
      cluster[(t + 1) % 8].read_stall.held = 0;
      drain(2000);
      wait_cycles(50);
      reg_expect(1, 32'h0);
    end

    // priority and limit writes take effect on traffic
    traffic_on = 1;
    reg_write(2, 32'h0000_3000);
    reg_write(14, 2);
    wait_cycles(400);
    reg_expect(14, 2);
    reg_write(14, 16);
    reg_write(2, 32'h0);
    traffic_on = 0;
    drain(4000);
  endtask

  // BACK-TO-BACK WRITES

  task automatic test_writes();
    xbar_request writes[$];
    xbar_request reads[$];
    longint lines[$];
    longint line;
    int beats;
    int start;

    // every cluster writes to target 2 with some lines shared, and cluster 7 also writes to target 5
    for (int index = 0; index < 10; index++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (index % 4 == 0) line = 64'h300 + longint'(index);
        else line = 64'h400 + longint'(16 * c) + longint'(index);
        beats = index < 6 ? 8 : 1 + stimulus.below(8);
        start = index < 6 ? 0 : stimulus.below(8);
        writes.push_back(send(c, 1, 2, beats, line_address(line, start)));
        if (!(line inside {lines})) lines.push_back(line);
      end
      writes.push_back(send(7, 1, 5, 8, line_address(64'h500 + longint'(index), 0)));
    end
    drain(8000);

    // read every line back from other clusters
    foreach (lines[position]) begin
      reads.push_back(send((position + 3) % 8, 0, 2, 8, line_address(lines[position], 0)));
    end
    for (int index = 0; index < 10; index++) begin
      reads.push_back(send(index % 8, 0, 5, 8, line_address(64'h500 + longint'(index), 0)));
    end
    drain(4000);
    foreach (reads[position]) check_read(reads[position], writes, "read back after back-to-back writes");
  endtask

  // RANDOM TRAFFIC

  bit churn_on = 0;
  bit churn_running = 0;

  task automatic register_churn();
    int c;
    int value;
    int zeroed = -1;
    churn_running = 1;
    while (churn_on) begin
      if (zeroed >= 0) begin
        reg_write(8 + zeroed, 1 + stimulus.below(16));
        zeroed = -1;
      end else if (stimulus.chance(30)) begin
        reg_write(2, 32'(stimulus.below(65536)));
      end else begin
        c = stimulus.below(CLUSTERS);
        value = stimulus.chance(10) ? 0 : 1 + stimulus.below(16);
        reg_write(8 + c, 32'(value));
        if (value == 0) zeroed = c;
      end
      wait_cycles(stimulus.below(100));
    end
    if (zeroed >= 0) reg_write(8 + zeroed, 16);
    churn_running = 0;
  endtask

  task automatic test_random();
    traffic_defaults();
    traffic_write_percent = 40 + stimulus.below(20);
    traffic_pool_percent = 40 + stimulus.below(30);
    traffic_pool_lines = 3 + stimulus.below(6);
    traffic_reread_percent = 20;
    traffic_depth = 3;
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster[c].gap_percent = 5 + stimulus.below(30);
      cluster[c].longest_gap = 8;
      cluster[c].set_tag_count(stimulus.chance(30) ? 1 + stimulus.below(8) : TAGS);
      cluster[c].read_stall.set(2 + stimulus.below(4), 1 + stimulus.below(40));
      cluster[c].pull_stall.set(2 + stimulus.below(3), 1 + stimulus.below(20));
    end
    for (int t = 0; t < TARGETS; t++) begin
      target[t].command_stall.set(2 + stimulus.below(4), 1 + stimulus.below(20));
      target[t].write_stall.set(2 + stimulus.below(4), 1 + stimulus.below(20));
      target[t].cut_in_percent = 30;
    end
    traffic_on = 1;
    churn_on = 1;
    fork
      register_churn();
    join_none
    wait_cycles(5000);
    churn_on = 0;
    while (churn_running) @(posedge core_clk);
    for (int c = 0; c < CLUSTERS; c++) reg_write(8 + c, 16);
    traffic_on = 0;
    drain(8000);
    clear_stalls();
  endtask

endmodule
