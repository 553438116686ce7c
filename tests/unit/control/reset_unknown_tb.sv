// Four-state reset test of the control units

`timescale 1ns / 1ps

module reset_unknown_tb;

  import maloja_pkg::*;

  logic                   clk_core = 1'b0;
  logic                   clk_rf = 1'b0;
  logic                   clk_gnss = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rf_rst_n = 1'b0;
  logic                   gnss_rst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   rst_core;
  logic                   rst_slot;
  logic                   rst_rf;
  logic                   rst_gnss;
  logic                   rst_rf_core;
  logic                   rst_core_rf;
  logic                   rst_gnss_core;
  logic                   rst_core_gnss;
  logic [1:0]             div_phase;
  logic                   en_div2;
  logic                   en_div4;
  logic                   bb_clk;

  // slot controller
  logic                   strobe;
  logic                   bb_slot;
  logic                   prop_start_toggle;
  corr_word_t             prop_words [4];
  logic [15:0]            resid_t [2];
  logic [15:0]            resid_f [2];
  logic [15:0]            prop_resid_t [2];
  logic [15:0]            prop_resid_f [2];
  logic [1:0]             prop_resid_fresh;
  corr_word_t             ul_word [2];
  logic [1:0]             ul_word_valid;
  corr_word_t             dl_word [2];
  logic [1:0]             dl_word_fresh;
  logic                   ev_dl_late;
  logic                   ev_prop_late;

  // configuration
  logic                   cfg_ready;
  logic [31:0]            cfg_rsp_data;
  logic                   cfg_rsp_valid;
  config_t                cfg;
  logic [2*CORR_TAPS-1:0] sync_taps;
  corr_word_t             computed_words [4];
  logic [31:0]            gnss_fix [4];
  logic [15:0]            peak_index [4];
  logic [15:0]            peak_mag [4];
  logic                   eph_req_toggle;
  logic                   eph_write;
  logic [8:0]             eph_address;
  logic [63:0]            eph_wdata;

  int errors = 0;

  always #0.452 clk_core = !clk_core;
  always #2.0345 clk_rf = !clk_rf;
  always #3.0547 clk_gnss = !clk_gnss;

  // known values on every input that another unit drives
  initial begin
    for (int w = 0; w < 4; w++) begin
      prop_words[w] = '0;
      computed_words[w] = '0;
      gnss_fix[w] = '0;
      peak_index[w] = '0;
      peak_mag[w] = '0;
    end
    for (int c = 0; c < 2; c++) begin
      resid_t[c] = '0;
      resid_f[c] = '0;
    end
  end

  clocks_resets u_clocks (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .test_mode     (test_mode),
    .rst_core      (rst_core),
    .rst_slot      (rst_slot),
    .rst_rf        (rst_rf),
    .rst_gnss      (rst_gnss),
    .rst_rf_core   (rst_rf_core),
    .rst_core_rf   (rst_core_rf),
    .rst_gnss_core (rst_gnss_core),
    .rst_core_gnss (rst_core_gnss),
    .div_phase     (div_phase),
    .en_div2       (en_div2),
    .en_div4       (en_div4),
    .bb_clk        (bb_clk)
  );

  slot_controller u_slot (
    .clk_core          (clk_core),
    .en_div2           (en_div2),
    .test_mode         (test_mode),
    .rst_core          (rst_slot),
    .div_phase         (div_phase),
    .slot_period       (cfg.slot_period),
    .strobe            (strobe),
    .bb_slot           (bb_slot),
    .prop_start_toggle (prop_start_toggle),
    .prop_done_toggle  (1'b0),
    .prop_words        (prop_words),
    .resid_t           (resid_t),
    .resid_f           (resid_f),
    .resid_valid       (2'b00),
    .prop_resid_t      (prop_resid_t),
    .prop_resid_f      (prop_resid_f),
    .prop_resid_fresh  (prop_resid_fresh),
    .ul_word           (ul_word),
    .ul_word_valid     (ul_word_valid),
    .ul_word_pop       (2'b00),
    .dl_word           (dl_word),
    .dl_word_fresh     (dl_word_fresh),
    .ev_dl_late        (ev_dl_late),
    .ev_prop_late      (ev_prop_late)
  );

  config_port u_config (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (test_mode),
    .rst_core       (rst_core),
    .rst_port       (rst_core),
    .cfg_data       (32'h0),
    .cfg_last       (1'b0),
    .cfg_valid      (1'b0),
    .cfg_ready      (cfg_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (1'b1),
    .cfg            (cfg),
    .sync_taps      (sync_taps),
    .events         ('0),
    .adv_report     (44'h0),
    .range_rate     (32'h0),
    .computed_words (computed_words),
    .gnss_fix       (gnss_fix),
    .gnss_drops     (16'h0),
    .resid_t        (resid_t),
    .resid_f        (resid_f),
    .peak_index     (peak_index),
    .peak_mag       (peak_mag),
    .eph_req_toggle (eph_req_toggle),
    .eph_write      (eph_write),
    .eph_address    (eph_address),
    .eph_wdata      (eph_wdata),
    .eph_ack_toggle (1'b0),
    .eph_rdata      (64'h0)
  );

  // report every output bit that is unknown
  task automatic check_known(input string phase);
    int unknown;

    unknown = 0;
    if (^{rst_core, rst_rf, rst_gnss, rst_rf_core, rst_core_rf, rst_gnss_core, rst_core_gnss} === 1'bx)
      unknown++;
    if (^{div_phase, en_div2, en_div4, bb_clk} === 1'bx)
      unknown++;
    if (^{strobe, bb_slot, prop_start_toggle, prop_resid_fresh, ul_word_valid, dl_word_fresh} === 1'bx)
      unknown++;
    if (^{ev_dl_late, ev_prop_late} === 1'bx)
      unknown++;
    for (int c = 0; c < 2; c++) begin
      if (^{prop_resid_t[c], prop_resid_f[c], ul_word[c], dl_word[c]} === 1'bx)
        unknown++;
    end
    if (^{cfg_ready, cfg_rsp_valid, cfg_rsp_data, eph_req_toggle, eph_write, eph_address, eph_wdata} === 1'bx)
      unknown++;
    if (^{cfg, sync_taps} === 1'bx)
      unknown++;
    if (unknown != 0) begin
      $display("%0t ERROR: %0d output groups unknown %s", $time, unknown, phase);
      errors++;
    end else begin
      $display("%0t every output known %s", $time, phase);
    end
  endtask

  initial begin
    // all resets together for 40 ns from an unknown start
    #30;
    check_known("in reset");
    #10;
    rst_n = 1'b1;
    rf_rst_n = 1'b1;
    gnss_rst_n = 1'b1;
    #20;
    check_known("after reset");
    #5000;
    check_known("after the first slot strobe");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
