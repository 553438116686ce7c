// Divider phase against the slot strobe
`timescale 1ns / 1ps

module divider_phase_tb;

  localparam real CORE_HALF = 0.4521125;
  localparam real RF_HALF = 2.034505;
  localparam real GNSS_HALF = 3.05474;
  localparam real RESET_LENGTH = 40.0;
  localparam integer RESET_PERIOD = 1105920;
  localparam integer FIND_LIMIT = 64;
  localparam integer SHORT_WATCH = 300;

  reg clk_core = 1'b0;
  reg clk_rf = 1'b0;
  reg clk_gnss = 1'b0;
  reg rst_n = 1'b0;
  reg rf_rst_n = 1'b0;
  reg gnss_rst_n = 1'b0;

  reg  [31:0]  cfg_data = 32'h0;
  reg          cfg_last = 1'b0;
  reg          cfg_valid = 1'b0;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .bb_clk        (bb_clk),
    .bb_slot       (bb_slot),
    .bb_ul_tdata   (64'h0),
    .bb_ul_tdest   (2'd0),
    .bb_ul_tuser   (1'b0),
    .bb_ul_tvalid  (1'b0),
    .bb_ul_tready  (bb_ul_tready),
    .bb_dl_tdata   (bb_dl_tdata),
    .bb_dl_tdest   (bb_dl_tdest),
    .bb_dl_tuser   (bb_dl_tuser),
    .bb_dl_tvalid  (bb_dl_tvalid),
    .bb_dl_tready  (1'b1),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b1),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .rf_dl_data    (128'h0),
    .rf_dl_valid   (1'b0),
    .rf_ul_data    (rf_ul_data),
    .rf_ul_valid   (rf_ul_valid),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .gnss_data     (32'h0),
    .gnss_last     (1'b0),
    .gnss_valid    (1'b0),
    .gnss_ready    (gnss_ready)
  );

  // clocks
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #0.31;
    forever #(RF_HALF) clk_rf = !clk_rf;
  end

  initial begin
    #0.67;
    forever #(GNSS_HALF) clk_gnss = !clk_gnss;
  end

  // options
  integer slots;
  integer releases;
  integer slot_period;

  initial begin
    if (!$value$plusargs("slots=%d", slots))
      slots = 3;
    if (!$value$plusargs("releases=%d", releases))
      releases = 3;
    if (!$value$plusargs("period=%d", slot_period))
      slot_period = 4608;
  end

  // CRC-16, polynomial 0x8005, MSB first
  function [15:0] crc_update;
    input [15:0] crc;
    input [31:0] data;
    input integer width;
    integer index;
    begin
      crc_update = crc;
      for (index = width - 1; index >= 0; index = index - 1)
        crc_update = {crc_update[14:0], 1'b0} ^ ((crc_update[15] ^ data[index]) ? 16'h8005 : 16'h0000);
    end
  endfunction

  // sample the ports a quarter period after every core edge
  integer edge_count = 0;
  reg     bb_clk_rose = 1'b0;
  reg     slot_seen = 1'b0;
  reg     ready_seen = 1'b0;
  reg     response_seen = 1'b0;
  reg     [31:0] response_data = 32'h0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    #(CORE_HALF / 2.0);
    bb_clk_rose = bb_clk;
    slot_seen = bb_slot;
  end

  always @(negedge clk_core) begin
    ready_seen = cfg_ready;
    response_seen = cfg_rsp_valid;
    response_data = cfg_rsp_data;
  end

  // checking state
  integer errors = 0;
  integer release_edge = 0;
  integer first_start = -1;
  integer measured_phase = -1;
  integer next_start = 0;
  integer slot_index = 0;
  integer current_start = 0;
  integer starts_seen = 0;
  integer watch_end = 0;
  reg     checking = 1'b0;

  task report_error;
    input [8*64:1] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("DIVIDER ERROR core edge %0d after release: %0s", edge_count - release_edge, text);
    end
  endtask

  // compare bb_clk and bb_slot with the expected pattern at every edge after the first slot start
  always @(posedge clk_core) begin
    #(CORE_HALF);
    if (checking) begin
      if (edge_count == next_start) begin
        current_start = edge_count;
        starts_seen = starts_seen + 1;
        $display("divider: slot %0d due on core edge %0d after release", slot_index,
                 edge_count - release_edge);
        next_start = edge_count + (slot_index == 0 ? RESET_PERIOD : slot_period);
        slot_index = slot_index + 1;
      end
      if (bb_clk_rose !== ((edge_count - first_start) % 2 == 0))
        report_error("bb_clk does not rise on every second core edge");
      if (slot_seen !== (edge_count - current_start < 2))
        report_error("bb_slot is not high in exactly the bb_clk cycle of the slot start");
      if (edge_count % 100000 == 0) begin
        $display("divider: core edge %0d, %0d slot starts seen, %0d errors", edge_count - release_edge,
                 starts_seen, errors);
        $fflush;
      end
    end
  end

  // hold rst_n for its minimum length, release it mid-cycle and find the first slot start
  task release_core;
    input real offset;
    integer waited;
    begin
      checking = 1'b0;
      rst_n = 1'b0;
      #(RESET_LENGTH);
      @(posedge clk_core);
      #(offset);
      rst_n = 1'b1;
      release_edge = edge_count + 1;
      @(posedge clk_core);
      waited = 0;
      #(CORE_HALF);
      while (slot_seen !== 1'b1 && waited < FIND_LIMIT) begin
        @(posedge clk_core);
        #(CORE_HALF);
        waited = waited + 1;
      end
      if (slot_seen !== 1'b1) begin
        report_error("no bb_slot after release");
        first_start = -1;
      end else begin
        first_start = edge_count;
        $display("divider: release at %0.3f ns into the cycle, first slot start on core edge %0d after release",
                 offset, first_start - release_edge);
        if (measured_phase < 0)
          measured_phase = first_start - release_edge;
        else if (first_start - release_edge != measured_phase)
          report_error("phase differs from the first release");
        current_start = first_start;
        next_start = first_start + RESET_PERIOD;
        slot_index = 1;
        starts_seen = 1;
        checking = 1'b1;
      end
    end
  endtask

  // send one word of a configuration packet
  task send_word;
    input [31:0] data;
    input last;
    integer waited;
    begin
      cfg_data = data;
      cfg_last = last;
      cfg_valid = 1'b1;
      waited = 0;
      @(posedge bb_clk);
      while (ready_seen !== 1'b1 && waited < 1000) begin
        @(posedge bb_clk);
        waited = waited + 1;
      end
      if (ready_seen !== 1'b1)
        report_error("cfg_ready stays low");
      #0.1;
      cfg_valid = 1'b0;
      cfg_last = 1'b0;
    end
  endtask

  // write SLOT_PERIOD with one packet and check the response
  task write_slot_period;
    reg [31:0] header;
    reg [15:0] crc;
    integer waited;
    begin
      header = {4'd1, 8'd1, 20'h00003};
      crc = crc_update(16'hFFFF, header, 32);
      crc = crc_update(crc, slot_period, 32);
      @(posedge bb_clk);
      #0.1;
      send_word(header, 1'b0);
      send_word(slot_period, 1'b0);
      send_word({16'h0000, crc}, 1'b1);
      waited = 0;
      @(posedge bb_clk);
      while (response_seen !== 1'b1 && waited < 1000) begin
        @(posedge bb_clk);
        waited = waited + 1;
      end
      if (response_seen !== 1'b1)
        report_error("no configuration response");
      else if (response_data[31:28] !== 4'd0)
        report_error("SLOT_PERIOD write refused");
      else
        $display("divider: SLOT_PERIOD = %0d written, response %h", slot_period, response_data);
    end
  endtask

  integer run;
  real offset;

  initial begin
    #0.01;

    // check the CRC against its check value
    if (crc_update(crc_update(crc_update(16'hFFFF, "1234", 32), "5678", 32), "9", 8) !== 16'hAEE7) begin
      $display("DIVIDER FAIL: CRC-16 of \"123456789\" is not 0xAEE7");
      $finish;
    end

    // bring up the RF and GNSS domains
    #(RESET_LENGTH);
    rf_rst_n = 1'b1;
    gnss_rst_n = 1'b1;

    // release rst_n at several points of the core cycle
    for (run = 0; run < releases; run = run + 1) begin
      offset = (0.15 + 0.35 * (run % 3)) * 2.0 * CORE_HALF;
      $display("divider: release %0d of %0d", run + 1, releases);
      $fflush;
      release_core(offset);
      if (first_start >= 0 && run < releases - 1) begin
        watch_end = first_start + SHORT_WATCH;
        while (edge_count < watch_end)
          @(posedge clk_core);
      end
    end

    // write the short period and follow the slot starts
    if (first_start >= 0) begin
      write_slot_period;
      watch_end = first_start + SHORT_WATCH;
      if (slots > 1)
        watch_end = watch_end + RESET_PERIOD + (slots - 2) * slot_period;
      while (edge_count < watch_end)
        @(posedge clk_core);
      #(2.0 * CORE_HALF);
    end

    if (errors == 0 && measured_phase >= 0 && starts_seen >= slots)
      $display("DIVIDER PASS: phase %0d core edges from the release edge to the first slot start, %0d slot starts",
               measured_phase, starts_seen);
    else
      $display("DIVIDER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
