`timescale 1ns/1ps

module xbar_reset_x_tb;

  // CLOCKS AND RESETS

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // IDLE NEIGHBOURS
  // Every valid into the block is low, and every ready is low in reset and high after it. Data, tags and
  // addresses stay unknown, so no control output may depend on them while its valid is low.

  wire scan_en = 1'b0;
  wire test_mode = 1'b0;
  wire [30:0] scan_in = 31'd0;
  wire rp_req = 1'b0;
  wire rp_write = 1'bx;
  wire [5:0] rp_addr = 6'bx;
  wire [31:0] rp_wdata = 32'bx;

  wire cl0_cmd_valid = 1'b0, cl1_cmd_valid = 1'b0, cl2_cmd_valid = 1'b0, cl3_cmd_valid = 1'b0, cl4_cmd_valid = 1'b0,
       cl5_cmd_valid = 1'b0, cl6_cmd_valid = 1'b0, cl7_cmd_valid = 1'b0;
  wire [63:0] cl0_cmd_data = 64'bx, cl1_cmd_data = 64'bx, cl2_cmd_data = 64'bx, cl3_cmd_data = 64'bx,
              cl4_cmd_data = 64'bx, cl5_cmd_data = 64'bx, cl6_cmd_data = 64'bx, cl7_cmd_data = 64'bx;
  wire cl0_wp_ready = core_rst_n, cl1_wp_ready = core_rst_n, cl2_wp_ready = core_rst_n, cl3_wp_ready = core_rst_n,
       cl4_wp_ready = core_rst_n, cl5_wp_ready = core_rst_n, cl6_wp_ready = core_rst_n, cl7_wp_ready = core_rst_n;
  wire cl0_wr_valid = 1'b0, cl1_wr_valid = 1'b0, cl2_wr_valid = 1'b0, cl3_wr_valid = 1'b0, cl4_wr_valid = 1'b0,
       cl5_wr_valid = 1'b0, cl6_wr_valid = 1'b0, cl7_wr_valid = 1'b0;
  wire [127:0] cl0_wr_data = 128'bx, cl1_wr_data = 128'bx, cl2_wr_data = 128'bx, cl3_wr_data = 128'bx,
               cl4_wr_data = 128'bx, cl5_wr_data = 128'bx, cl6_wr_data = 128'bx, cl7_wr_data = 128'bx;
  wire cl0_wr_last = 1'bx, cl1_wr_last = 1'bx, cl2_wr_last = 1'bx, cl3_wr_last = 1'bx, cl4_wr_last = 1'bx,
       cl5_wr_last = 1'bx, cl6_wr_last = 1'bx, cl7_wr_last = 1'bx;
  wire cl0_rd_ready = core_rst_n, cl1_rd_ready = core_rst_n, cl2_rd_ready = core_rst_n, cl3_rd_ready = core_rst_n,
       cl4_rd_ready = core_rst_n, cl5_rd_ready = core_rst_n, cl6_rd_ready = core_rst_n, cl7_rd_ready = core_rst_n;

  wire tg0_cmd_ready = core_rst_n, tg1_cmd_ready = core_rst_n, tg2_cmd_ready = core_rst_n, tg3_cmd_ready = core_rst_n,
       tg4_cmd_ready = core_rst_n, tg5_cmd_ready = core_rst_n, tg6_cmd_ready = core_rst_n, tg7_cmd_ready = core_rst_n;
  wire tg0_wr_ready = core_rst_n, tg1_wr_ready = core_rst_n, tg2_wr_ready = core_rst_n, tg3_wr_ready = core_rst_n,
       tg4_wr_ready = core_rst_n, tg5_wr_ready = core_rst_n, tg6_wr_ready = core_rst_n, tg7_wr_ready = core_rst_n;
  wire tg0_rd_valid = 1'b0, tg1_rd_valid = 1'b0, tg2_rd_valid = 1'b0, tg3_rd_valid = 1'b0, tg4_rd_valid = 1'b0,
       tg5_rd_valid = 1'b0, tg6_rd_valid = 1'b0, tg7_rd_valid = 1'b0;
  wire [127:0] tg0_rd_data = 128'bx, tg1_rd_data = 128'bx, tg2_rd_data = 128'bx, tg3_rd_data = 128'bx,
               tg4_rd_data = 128'bx, tg5_rd_data = 128'bx, tg6_rd_data = 128'bx, tg7_rd_data = 128'bx;
  wire [4:0] tg0_rd_tag = 5'bx, tg1_rd_tag = 5'bx, tg2_rd_tag = 5'bx, tg3_rd_tag = 5'bx, tg4_rd_tag = 5'bx,
             tg5_rd_tag = 5'bx, tg6_rd_tag = 5'bx, tg7_rd_tag = 5'bx;
  wire tg0_rd_last = 1'bx, tg1_rd_last = 1'bx, tg2_rd_last = 1'bx, tg3_rd_last = 1'bx, tg4_rd_last = 1'bx,
       tg5_rd_last = 1'bx, tg6_rd_last = 1'bx, tg7_rd_last = 1'bx;
  wire [1:0] tg0_rd_resp = 2'bx, tg1_rd_resp = 2'bx, tg2_rd_resp = 2'bx, tg3_rd_resp = 2'bx, tg4_rd_resp = 2'bx,
             tg5_rd_resp = 2'bx, tg6_rd_resp = 2'bx, tg7_rd_resp = 2'bx;

  // BLOCK OUTPUTS

  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [30:0] scan_out;
  wire cl0_cmd_ready, cl1_cmd_ready, cl2_cmd_ready, cl3_cmd_ready, cl4_cmd_ready, cl5_cmd_ready, cl6_cmd_ready,
       cl7_cmd_ready;
  wire cl0_wp_valid, cl1_wp_valid, cl2_wp_valid, cl3_wp_valid, cl4_wp_valid, cl5_wp_valid, cl6_wp_valid, cl7_wp_valid;
  wire [5:0] cl0_wp_tag, cl1_wp_tag, cl2_wp_tag, cl3_wp_tag, cl4_wp_tag, cl5_wp_tag, cl6_wp_tag, cl7_wp_tag;
  wire cl0_wr_ready, cl1_wr_ready, cl2_wr_ready, cl3_wr_ready, cl4_wr_ready, cl5_wr_ready, cl6_wr_ready, cl7_wr_ready;
  wire cl0_rd_valid, cl1_rd_valid, cl2_rd_valid, cl3_rd_valid, cl4_rd_valid, cl5_rd_valid, cl6_rd_valid, cl7_rd_valid;
  wire [127:0] cl0_rd_data, cl1_rd_data, cl2_rd_data, cl3_rd_data, cl4_rd_data, cl5_rd_data, cl6_rd_data, cl7_rd_data;
  wire [5:0] cl0_rd_tag, cl1_rd_tag, cl2_rd_tag, cl3_rd_tag, cl4_rd_tag, cl5_rd_tag, cl6_rd_tag, cl7_rd_tag;
  wire cl0_rd_last, cl1_rd_last, cl2_rd_last, cl3_rd_last, cl4_rd_last, cl5_rd_last, cl6_rd_last, cl7_rd_last;
  wire [1:0] cl0_rd_resp, cl1_rd_resp, cl2_rd_resp, cl3_rd_resp, cl4_rd_resp, cl5_rd_resp, cl6_rd_resp, cl7_rd_resp;
  wire tg0_cmd_valid, tg1_cmd_valid, tg2_cmd_valid, tg3_cmd_valid, tg4_cmd_valid, tg5_cmd_valid, tg6_cmd_valid,
       tg7_cmd_valid;
  wire [63:0] tg0_cmd_data, tg1_cmd_data, tg2_cmd_data, tg3_cmd_data, tg4_cmd_data, tg5_cmd_data, tg6_cmd_data,
              tg7_cmd_data;
  wire [4:0] tg0_cmd_tag, tg1_cmd_tag, tg2_cmd_tag, tg3_cmd_tag, tg4_cmd_tag, tg5_cmd_tag, tg6_cmd_tag, tg7_cmd_tag;
  wire tg0_wr_valid, tg1_wr_valid, tg2_wr_valid, tg3_wr_valid, tg4_wr_valid, tg5_wr_valid, tg6_wr_valid, tg7_wr_valid;
  wire [127:0] tg0_wr_data, tg1_wr_data, tg2_wr_data, tg3_wr_data, tg4_wr_data, tg5_wr_data, tg6_wr_data, tg7_wr_data;
  wire [4:0] tg0_wr_tag, tg1_wr_tag, tg2_wr_tag, tg3_wr_tag, tg4_wr_tag, tg5_wr_tag, tg6_wr_tag, tg7_wr_tag;
  wire tg0_wr_last, tg1_wr_last, tg2_wr_last, tg3_wr_last, tg4_wr_last, tg5_wr_last, tg6_wr_last, tg7_wr_last;
  wire tg0_rd_ready, tg1_rd_ready, tg2_rd_ready, tg3_rd_ready, tg4_rd_ready, tg5_rd_ready, tg6_rd_ready, tg7_rd_ready;

  xbar dut (.*);

  // CONTROL OUTPUTS

  wire [7:0] cluster_cmd_ready = {cl7_cmd_ready, cl6_cmd_ready, cl5_cmd_ready, cl4_cmd_ready, cl3_cmd_ready,
                                 cl2_cmd_ready, cl1_cmd_ready, cl0_cmd_ready};
  wire [7:0] cluster_wp_valid = {cl7_wp_valid, cl6_wp_valid, cl5_wp_valid, cl4_wp_valid, cl3_wp_valid, cl2_wp_valid,
                                cl1_wp_valid, cl0_wp_valid};
  wire [7:0] cluster_wr_ready = {cl7_wr_ready, cl6_wr_ready, cl5_wr_ready, cl4_wr_ready, cl3_wr_ready, cl2_wr_ready,
                                cl1_wr_ready, cl0_wr_ready};
  wire [7:0] cluster_rd_valid = {cl7_rd_valid, cl6_rd_valid, cl5_rd_valid, cl4_rd_valid, cl3_rd_valid, cl2_rd_valid,
                                cl1_rd_valid, cl0_rd_valid};
  wire [7:0] cluster_rd_last = {cl7_rd_last, cl6_rd_last, cl5_rd_last, cl4_rd_last, cl3_rd_last, cl2_rd_last,
                               cl1_rd_last, cl0_rd_last};
  wire [7:0] target_cmd_valid = {tg7_cmd_valid, tg6_cmd_valid, tg5_cmd_valid, tg4_cmd_valid, tg3_cmd_valid,
                                tg2_cmd_valid, tg1_cmd_valid, tg0_cmd_valid};
  wire [7:0] target_wr_valid = {tg7_wr_valid, tg6_wr_valid, tg5_wr_valid, tg4_wr_valid, tg3_wr_valid, tg2_wr_valid,
                               tg1_wr_valid, tg0_wr_valid};
  wire [7:0] target_wr_last = {tg7_wr_last, tg6_wr_last, tg5_wr_last, tg4_wr_last, tg3_wr_last, tg2_wr_last,
                              tg1_wr_last, tg0_wr_last};
  wire [7:0] target_rd_ready = {tg7_rd_ready, tg6_rd_ready, tg5_rd_ready, tg4_rd_ready, tg3_rd_ready, tg2_rd_ready,
                               tg1_rd_ready, tg0_rd_ready};

  // CHECKS

  integer core_edges = 0;
  integer reg_edges = 0;
  integer core_samples = 0;
  integer reg_samples = 0;
  integer failures = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  task check_known(input string name, input [63:0] value);
    string unknown;
    integer i;
    if (^value === 1'bx) begin
      unknown = "";
      for (i = 0; i < 64; i = i + 1) begin
        if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown = {unknown, $sformatf(" %0d", i)};
      end
      failures = failures + 1;
      if (failures <= 20) begin
        $display("ERROR %0.3f ns: %s unknown after reset has acted, index%s", $realtime, name, unknown);
      end
    end
  endtask

  // The internal core reset acts on the fourth core_clk edge and the register reset on the third reg_clk edge
  always @(negedge core_clk) begin
    if (core_edges >= 4) begin
      core_samples = core_samples + 1;
      check_known("cl<c>_cmd_ready", cluster_cmd_ready);
      check_known("cl<c>_wp_valid", cluster_wp_valid);
      check_known("cl<c>_wr_ready", cluster_wr_ready);
      check_known("cl<c>_rd_valid", cluster_rd_valid);
      check_known("cl<c>_rd_last", cluster_rd_last);
      check_known("tg<t>_cmd_valid", target_cmd_valid);
      check_known("tg<t>_wr_valid", target_wr_valid);
      check_known("tg<t>_wr_last", target_wr_last);
      check_known("tg<t>_rd_ready", target_rd_ready);
      check_known("scan_out", scan_out);
    end
    if (reg_edges >= 3) begin
      reg_samples = reg_samples + 1;
      check_known("rp_ack", rp_ack);
      if (rp_ack === 1'b0) begin
        check_known("rp_rdata[31:16] with rp_ack low", rp_rdata[31:16]);
        check_known("rp_rdata[15:0] with rp_ack low", rp_rdata[15:0]);
      end
    end
  end

  // RUN
  // Both resets are held for 64 core cycles and 8 register cycles, and the block then idles for 200 core cycles.

  initial begin
    #80.0;
    core_rst_n = 1'b1;
    #2.1;
    reg_rst_n = 1'b1;
    #250.0;
    if (core_samples < 200 || reg_samples < 200) begin
      $display("ERROR only %0d core and %0d register samples were checked", core_samples, reg_samples);
      failures = failures + 1;
    end
    if (failures == 0) $display("RESET X PASS: %0d samples", core_samples);
    else $display("RESET X FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
