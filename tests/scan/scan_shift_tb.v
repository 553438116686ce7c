// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam integer CHAINS = 8;
  localparam integer HISTORY = 65536;

  reg clock = 1'b1;
  reg [7:0] scan_in = 8'h00;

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

  // shift with the three clocks in phase and the resets released
  maloja_pce dut (
    .clk_core      (clock),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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
    .bb_dl_tready  (1'b0),
    .cfg_data      (32'h0),
    .cfg_last      (1'b0),
    .cfg_valid     (1'b0),
    .cfg_ready     (cfg_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b0),
    .clk_rf        (clock),
    .rf_rst_n      (1'b1),
    .rf_dl_data    (128'h0),
    .rf_dl_valid   (1'b0),
    .rf_ul_data    (rf_ul_data),
    .rf_ul_valid   (rf_ul_valid),
    .clk_gnss      (clock),
    .gnss_rst_n    (1'b1),
    .gnss_data     (32'h0),
    .gnss_last     (1'b0),
    .gnss_valid    (1'b0),
    .gnss_ready    (gnss_ready)
  );

  // toggle the shift clock, which starts high so that scan_in settles before the first rising edge
  always #(SHIFT_PERIOD / 2.0) clock = !clock;

  // history[k] holds scan_in as captured by edge k
  reg [7:0] history [0:HISTORY - 1];
  reg [31:0] lfsr = 32'h1;
  integer length [0:CHAINS - 1];
  reg [CHAINS - 1:0] parity = 0;
  integer max_length;
  integer errors = 0;
  integer edges = 0;
  integer chain;
  integer longest;
  integer flops;
  integer expected;
  reg settled;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 20000;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = -1;
  end

  task report_error;
    input integer which;
    input [8*48:1] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("SCAN ERROR chain %0d, edge %0d: %0s", which, edges, text);
    end
  endtask

  // drive a new pseudo-random bit on every chain mid-cycle
  always @(negedge clock) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    scan_in = lfsr[7:0] ^ lfsr[15:8] ^ lfsr[23:16];
    history[(edges + 1) % HISTORY] = scan_in;
  end

  // sample scan_out just before each rising edge
  // A chain of L flops shows the bit of edge k - L + 1 after edge k, and stays unknown for its first L edges.
  initial begin
    if (3 * max_length + 64 > HISTORY) begin
      $display("SCAN FAIL: max_length %0d is too long for the history", max_length);
      $finish;
    end
    $display("scan: shifting at %0.1f ns, chains up to %0d flops", SHIFT_PERIOD, max_length);
    settled = 1'b0;
    @(negedge clock);
    while (!settled) begin
      #(SHIFT_PERIOD * 0.4);
      settled = 1'b1;
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 0) begin
          if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
            length[chain] = edges;
            parity[chain] = scan_out[chain] ^ history[1][chain];
            $display("scan: chain %0d known after %0d edges", chain, edges);
            if (edges == 0)
              report_error(chain, "scan_out does not depend on a flop");
          end else if (edges >= max_length) begin
            report_error(chain, "scan_out still unknown, chain broken or too long");
            length[chain] = 0;
          end
          settled = 1'b0;
        end else if (length[chain] > 0) begin
          expected = history[(edges - length[chain] + 1) % HISTORY][chain] ^ parity[chain];
          if (scan_out[chain] !== expected)
            report_error(chain, "scan_out differs from the shifted bit");
        end
        if (length[chain] > longest)
          longest = length[chain];
      end
      if (edges < 2 * longest + 64)
        settled = 1'b0;
      if (edges > 0 && edges % 1000 == 0) begin
        $display("scan: edge %0d, %0d errors", edges, errors);
        $fflush;
      end
      @(posedge clock);
      edges = edges + 1;
      @(negedge clock);
    end

    // summarize
    flops = 0;
    $display("scan: chain  flops  inversion parity");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: %5d  %5d  %0s", chain, length[chain], parity[chain] ? "odd" : "even");
      flops = flops + length[chain];
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d edges shifted", CHAINS, flops, edges);
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
