// Uplink corrector four-state check

module ul_xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import maloja_pkg::*;

  logic       clk_core = 1'b0;
  logic       rst_core = 1'b1;
  logic       rst_rf_core = 1'b0;
  logic [1:0] div_phase;
  logic       en_div2;
  int         errors = 0;
  int         checks = 0;
  int         words = 0;

  always #452 clk_core = !clk_core;

  // divider as in the clocks unit
  always @(posedge clk_core) begin
    if (rst_core) begin
      div_phase <= 2'd3;
      en_div2   <= 1'b1;
    end else begin
      div_phase <= div_phase + 2'd1;
      en_div2   <= !div_phase[0];
    end
  end

  logic [63:0] bb_ul_tdata = '0;
  logic [1:0]  bb_ul_tdest = '0;
  logic        bb_ul_tuser = 1'b0;
  logic        bb_ul_tvalid = 1'b0;
  logic        bb_ul_tready;
  corr_word_t  ul_word [2];
  logic [1:0]  ul_word_valid = 2'b00;
  logic [1:0]  ul_word_pop;
  logic        ul_wr_valid;
  logic [1:0]  ul_wr_stream;
  logic [63:0] ul_wr_data;
  logic        ul_wr_first;
  logic [7:0]  ul_wr_advance;
  logic [7:0]  ul_level = '0;
  logic [1:0]  ev_ul_late;
  logic        ev_adv_range;
  logic        ev_interleave;

  ul_corrector dut (
    .clk_core      (clk_core),
    .en_div2       (en_div2),
    .test_mode     (1'b0),
    .rst_core      (rst_core),
    .rst_port      (rst_core),
    .rst_rf_core   (rst_rf_core),
    .div_phase     (div_phase),
    .bb_ul_tdata   (bb_ul_tdata),
    .bb_ul_tdest   (bb_ul_tdest),
    .bb_ul_tuser   (bb_ul_tuser),
    .bb_ul_tvalid  (bb_ul_tvalid),
    .bb_ul_tready  (bb_ul_tready),
    .ul_word       (ul_word),
    .ul_word_valid (ul_word_valid),
    .ul_word_pop   (ul_word_pop),
    .ul_wr_valid   (ul_wr_valid),
    .ul_wr_stream  (ul_wr_stream),
    .ul_wr_data    (ul_wr_data),
    .ul_wr_first   (ul_wr_first),
    .ul_wr_advance (ul_wr_advance),
    .ul_level      (ul_level),
    .ev_ul_late    (ev_ul_late),
    .ev_adv_range  (ev_adv_range),
    .ev_interleave (ev_interleave)
  );

  // check every control output on each edge after reset
  always @(posedge clk_core) begin
    if (!rst_core) begin
      checks++;
      if ((^{bb_ul_tready, ul_word_pop, ul_wr_valid, ev_ul_late, ev_adv_range, ev_interleave}) === 1'bx) begin
        $display("ERROR: unknown control output at %0t: tready %b pop %b write %b late %b range %b interleave %b",
                 $time, bb_ul_tready, ul_word_pop, ul_wr_valid, ev_ul_late, ev_adv_range, ev_interleave);
        errors++;
      end
      if (ul_wr_valid === 1'b1) begin
        words++;
      end
      if (ul_wr_valid && (^{ul_wr_stream, ul_wr_first, ul_wr_data}) === 1'bx) begin
        $display("ERROR: unknown FIFO word at %0t", $time);
        errors++;
      end
    end
  end

  initial begin
    ul_word[0] = '0;
    ul_word[1] = '0;
    $display("ul_xprop_tb: reset from an unknown state, then beats and words");
    repeat (6) @(negedge clk_core);
    rst_core = 1'b0;

    // offer beats with a word waiting on each carrier
    ul_word[0] = {32'h0003_8000, 32'h0100_0000, 32'h0000_0010};
    ul_word[1] = {32'hFFFE_4000, 32'hFF00_0000, 32'hFFFF_FFF0};
    ul_word_valid = 2'b11;
    for (int n = 0; n < 64; n++) begin
      @(negedge clk_core);
      @(negedge clk_core);
      bb_ul_tvalid = 1'b1;
      bb_ul_tdest = 2'(n);
      bb_ul_tuser = n < 4;
      bb_ul_tdata = {32'(n * 7919), 32'(n * 104729)};
    end
    @(negedge clk_core);
    bb_ul_tvalid = 1'b0;
    repeat (40) @(negedge clk_core);

    $display("%0d edges and %0d FIFO words checked, %0d errors", checks, words, errors);
    if (errors == 0 && checks > 100 && words > 32) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
