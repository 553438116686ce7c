// Control outputs after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF = 0.4521125;
  localparam real RF_HALF = 2.034505;
  localparam real GNSS_HALF = 3.05474;
  localparam real RESET_LENGTH = 40.0;
  localparam real RUN_LENGTH = 200.0;

  reg clk_core = 1'b0;
  reg clk_rf = 1'b0;
  reg clk_gnss = 1'b0;
  reg rst_n = 1'b0;
  reg rf_rst_n = 1'b0;
  reg gnss_rst_n = 1'b0;

  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'h00;
  reg  [63:0]  bb_ul_tdata = 64'h0;
  reg  [1:0]   bb_ul_tdest = 2'd0;
  reg          bb_ul_tuser = 1'b0;
  reg          bb_ul_tvalid = 1'b0;
  reg          bb_dl_tready = 1'b1;
  reg  [31:0]  cfg_data = 32'h0;
  reg          cfg_last = 1'b0;
  reg          cfg_valid = 1'b0;
  reg          cfg_rsp_ready = 1'b1;
  reg  [127:0] rf_dl_data = 128'h0;
  reg          rf_dl_valid = 1'b0;
  reg  [31:0]  gnss_data = 32'h0;
  reg          gnss_last = 1'b0;
  reg          gnss_valid = 1'b0;

  wire [7:0]   scan_out;
  wire         bb_clk;
  wire         bb_slot;
  wire         bb_ul_tready;
  wire [63:0]  bb_dl_tdata;
  wire [1:0]   bb_dl_tdest;
  wire         bb_dl_tuser;
  wire         bb_dl_tvalid;
  wire         cfg_ready;
  wire [31:0]  cfg_rsp_data;
  wire         cfg_rsp_valid;
  wire [127:0] rf_ul_data;
  wire         rf_ul_valid;
  wire         gnss_ready;

  maloja_pce dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bb_clk        (bb_clk),
    .bb_slot       (bb_slot),
    .bb_ul_tdata   (bb_ul_tdata),
    .bb_ul_tdest   (bb_ul_tdest),
    .bb_ul_tuser   (bb_ul_tuser),
    .bb_ul_tvalid  (bb_ul_tvalid),
    .bb_ul_tready  (bb_ul_tready),
    .bb_dl_tdata   (bb_dl_tdata),
    .bb_dl_tdest   (bb_dl_tdest),
    .bb_dl_tuser   (bb_dl_tuser),
    .bb_dl_tvalid  (bb_dl_tvalid),
    .bb_dl_tready  (bb_dl_tready),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .rf_dl_data    (rf_dl_data),
    .rf_dl_valid   (rf_dl_valid),
    .rf_ul_data    (rf_ul_data),
    .rf_ul_valid   (rf_ul_valid),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .gnss_data     (gnss_data),
    .gnss_last     (gnss_last),
    .gnss_valid    (gnss_valid),
    .gnss_ready    (gnss_ready)
  );

  // clocks, started apart
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #0.31;
    forever #(RF_HALF) clk_rf = !clk_rf;
  end

  initial begin
    #0.67;
    forever #(GNSS_HALF) clk_gnss = !clk_gnss;
  end

  // control output names
  reg  [18*8:1] names [0:10];
  integer errors = 0;
  integer checks = 0;
  reg watching = 1'b0;
  reg [8*16:1] phase = "power-up";

  initial begin
    names[0] = "bb_ul_tready";
    names[1] = "bb_dl_tvalid";
    names[2] = "bb_dl_tuser";
    names[3] = "bb_dl_tdest";
    names[4] = "bb_slot";
    names[5] = "bb_clk";
    names[6] = "cfg_ready";
    names[7] = "cfg_rsp_valid";
    names[8] = "rf_ul_valid";
    names[9] = "gnss_ready";
    names[10] = "scan_out";
  end

  task check_outputs;
    reg [10:0] unknown;
    integer index;
    begin
      unknown = {^bb_ul_tready === 1'bx, ^bb_dl_tvalid === 1'bx, ^bb_dl_tuser === 1'bx, ^bb_dl_tdest === 1'bx,
                 ^bb_slot === 1'bx, ^bb_clk === 1'bx, ^cfg_ready === 1'bx, ^cfg_rsp_valid === 1'bx,
                 ^rf_ul_valid === 1'bx, ^gnss_ready === 1'bx, ^scan_out === 1'bx};
      checks = checks + 1;
      for (index = 0; index < 11; index = index + 1) begin
        if (unknown[10 - index]) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("XPROP ERROR %0t ps, %0s: %0s is X or Z", $time, phase, names[index]);
        end
      end
    end
  endtask

  // sample between core edges once the first reset has done its work
  always @(negedge clk_core)
    if (watching)
      check_outputs;

  always @(negedge clk_rf)
    if (watching)
      check_outputs;

  always @(negedge clk_gnss)
    if (watching)
      check_outputs;

  // hold one reset low for its minimum length, then run
  task pulse_reset;
    input integer which;
    begin
      case (which)
        0: rst_n = 1'b0;
        1: rf_rst_n = 1'b0;
        2: gnss_rst_n = 1'b0;
      endcase
      #(RESET_LENGTH);
      check_outputs;
      case (which)
        0: rst_n = 1'b1;
        1: rf_rst_n = 1'b1;
        2: gnss_rst_n = 1'b1;
      endcase
      #(RUN_LENGTH);
      $display("xprop: %0s done at %0t ps, %0d checks, %0d errors", phase, $time, checks, errors);
      $fflush;
    end
  endtask

  initial begin
    // apply all resets together from the unknown power-up state
    phase = "all resets";
    $display("xprop: all resets low for %0.1f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    check_outputs;
    watching = 1'b1;
    rst_n = 1'b1;
    rf_rst_n = 1'b1;
    gnss_rst_n = 1'b1;
    #(RUN_LENGTH);
    $display("xprop: %0s done at %0t ps, %0d checks, %0d errors", phase, $time, checks, errors);

    // apply each reset alone
    phase = "rst_n";
    pulse_reset(0);
    phase = "rf_rst_n";
    pulse_reset(1);
    phase = "gnss_rst_n";
    pulse_reset(2);

    if (errors == 0 && checks > 100)
      $display("XPROP PASS: %0d checks of 11 control outputs", checks);
    else
      $display("XPROP FAIL: %0d unknown values in %0d checks", errors, checks);
    $finish;
  end

endmodule
