// Slot controller unit test

`timescale 1ns / 1ps

module slot_controller_tb;

  import maloja_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_rf = 1'b0;
  logic        clk_gnss = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_core;
  logic        rst_raw;
  logic [1:0]  div_phase;
  logic        en_div2;
  logic        en_div4;
  logic        bb_clk;
  logic        clk_div4;
  logic [20:0] slot_period = 21'd4608;
  logic        strobe;
  logic        bb_slot;
  logic        prop_start_toggle;
  logic        prop_done_toggle = 1'b0;
  corr_word_t  prop_words [4];
  logic [15:0] resid_t [2];
  logic [15:0] resid_f [2];
  logic [1:0]  resid_valid = '0;
  logic [15:0] prop_resid_t [2];
  logic [15:0] prop_resid_f [2];
  logic [1:0]  prop_resid_fresh;
  corr_word_t  ul_word [2];
  logic [1:0]  ul_word_valid;
  logic [1:0]  ul_word_pop = '0;
  corr_word_t  dl_word [2];
  logic [1:0]  dl_word_fresh;
  logic        ev_dl_late;
  logic        ev_prop_late;

  int errors = 0;

  always #0.452 clk_core = !clk_core;
  always #2.0345 clk_rf = !clk_rf;
  always #3.0547 clk_gnss = !clk_gnss;

  clocks_resets u_clocks (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rst_n),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (rst_n),
    .test_mode     (test_mode),
    .rst_core      (rst_raw),
    .rst_slot      (rst_core),
    .rst_rf        (),
    .rst_gnss      (),
    .rst_rf_core   (),
    .rst_core_rf   (),
    .rst_gnss_core (),
    .rst_core_gnss (),
    .div_phase     (div_phase),
    .en_div2       (en_div2),
    .en_div4       (en_div4),
    .bb_clk        (bb_clk)
  );

  slot_controller dut (
    .clk_core          (clk_core),
    .en_div2           (en_div2),
    .test_mode         (test_mode),
    .rst_core          (rst_core),
    .div_phase         (div_phase),
    .slot_period       (slot_period),
    .strobe            (strobe),
    .bb_slot           (bb_slot),
    .prop_start_toggle (prop_start_toggle),
    .prop_done_toggle  (prop_done_toggle),
    .prop_words        (prop_words),
    .resid_t           (resid_t),
    .resid_f           (resid_f),
    .resid_valid       (resid_valid),
    .prop_resid_t      (prop_resid_t),
    .prop_resid_f      (prop_resid_f),
    .prop_resid_fresh  (prop_resid_fresh),
    .ul_word           (ul_word),
    .ul_word_valid     (ul_word_valid),
    .ul_word_pop       (ul_word_pop),
    .dl_word           (dl_word),
    .dl_word_fresh     (dl_word_fresh),
    .ev_dl_late        (ev_dl_late),
    .ev_prop_late      (ev_prop_late)
  );

  clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (en_div4),
    .test_enable (test_mode),
    .gclk        (clk_div4)
  );

  task automatic fail(input string message);
    if (errors < 30)
      $display("%0t ERROR: %s", $time, message);
    errors++;
  endtask

  function automatic corr_word_t random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // propagator model on clk_div4
  // It answers each start after prop_delay clk_div4 cycles, and in the stress phase also sends
  // extra results at random, so that waiting words are replaced.
  int  prop_delay = 200;
  bit  extra_results = 1'b0;
  bit  start_seen = 1'b0;
  int  prop_countdown = -1;

  always @(posedge clk_div4) begin
    if (rst_core) begin
      start_seen       <= 1'b0;
      prop_countdown   <= -1;
      prop_done_toggle <= #0.05 1'b0;
      prop_words       <= #0.05 '{default: '0};
    end else begin
      if (prop_start_toggle != start_seen) begin
        start_seen     <= prop_start_toggle;
        prop_countdown <= prop_delay;
      end else if (prop_countdown > 0) begin
        prop_countdown <= prop_countdown - 1;
      end
      if (prop_countdown == 0 || (extra_results && $urandom_range(0, 40) == 0)) begin
        if (prop_countdown == 0)
          prop_countdown <= -1;
        prop_done_toggle <= #0.05 !prop_done_toggle;
        prop_words       <= #0.05 '{random_word(), random_word(), random_word(), random_word()};
      end
    end
  end

  // tracker and uplink models on clk_core
  int       pop_chance = 0;
  int       resid_chance = 0;
  bit [1:0] force_resid = '0;

  always @(posedge clk_core) begin
    logic [1:0]  valid_next;
    logic [1:0]  pop_next;
    logic [15:0] timing_next [2];
    logic [15:0] frequency_next [2];

    for (int c = 0; c < 2; c++) begin
      valid_next[c]     = force_resid[c] || (resid_chance != 0 && $urandom_range(1, resid_chance) == 1);
      pop_next[c]       = pop_chance != 0 && $urandom_range(1, pop_chance) == 1;
      timing_next[c]    = resid_valid[c] ? 16'($urandom) : resid_t[c];
      frequency_next[c] = resid_valid[c] ? 16'($urandom) : resid_f[c];
    end
    resid_valid <= #0.05 valid_next;
    ul_word_pop <= #0.05 pop_next;
    resid_t     <= #0.05 timing_next;
    resid_f     <= #0.05 frequency_next;
  end

  // reference model
  int         edge_number = 0;
  bit         tracking = 1'b0;
  bit         reset_before = 1'b1;
  int         next_strobe = 0;
  int         strobes = 0;
  int         late_slots = 0;
  int         replaced_words = 0;
  bit         ref_done_seen;
  bit         ref_dl_pending;
  bit         ref_first;
  bit         ref_busy;
  bit         ref_start;
  bit         ref_strobe;
  bit         ref_dl_late;
  bit         ref_prop_late;
  bit [1:0]   ref_resid_pending;
  bit [1:0]   ref_resid_fresh;
  logic [15:0] ref_resid_t [2];
  logic [15:0] ref_resid_f [2];
  corr_word_t ref_dl [2];
  bit [1:0]   ref_dl_fresh;
  corr_word_t ref_waiting [2][$];

  task automatic reset_reference();
    ref_done_seen     = 1'b0;
    ref_dl_pending    = 1'b0;
    ref_first         = 1'b1;
    ref_busy          = 1'b0;
    ref_start         = 1'b0;
    ref_strobe        = 1'b0;
    ref_dl_late       = 1'b0;
    ref_prop_late     = 1'b0;
    ref_resid_pending = '0;
    ref_resid_fresh   = '0;
    ref_resid_t       = '{default: '0};
    ref_resid_f       = '{default: '0};
    ref_dl            = '{default: '0};
    ref_dl_fresh      = '0;
    ref_waiting[0].delete();
    ref_waiting[1].delete();
  endtask

  initial reset_reference();

  always @(posedge clk_core) begin
    bit         reset_at_edge;
    bit         done_toggle;
    bit         done_event;
    bit         at_strobe;
    bit [1:0]   pops;
    bit [1:0]   resid_pulse;
    logic [15:0] resid_t_now [2];
    logic [15:0] resid_f_now [2];
    logic [20:0] period_now;
    corr_word_t words_now [4];

    // sample the inputs at the edge
    reset_at_edge = rst_core;
    done_toggle   = prop_done_toggle;
    pops          = ul_word_pop;
    resid_pulse   = resid_valid;
    resid_t_now   = resid_t;
    resid_f_now   = resid_f;
    period_now    = slot_period;
    words_now     = prop_words;

    // skip the power-up edges, before the first reset edge
    if ($realtime < 5.0) begin
    end else if (reset_at_edge) begin
      tracking = 1'b0;
      reset_reference();
    end else begin
      if (reset_before) begin
        tracking    = 1'b1;
        edge_number = 0;
        next_strobe = 0;
      end else begin
        edge_number++;
      end

      // strobe actions on the edge that starts the slot
      done_event    = done_toggle != ref_done_seen;
      ref_done_seen = done_toggle;
      at_strobe     = edge_number == next_strobe;
      ref_strobe    = at_strobe;
      ref_dl_late   = 1'b0;
      ref_prop_late = 1'b0;
      if (at_strobe) begin
        strobes++;
        next_strobe   = edge_number + int'(period_now);
        ref_prop_late = ref_busy && !done_event;
        ref_busy      = 1'b1;
        ref_start     = !ref_start;
        if (ref_dl_pending || done_event) begin
          ref_dl[0]    = words_now[2];
          ref_dl[1]    = words_now[3];
          ref_dl_fresh = 2'b11;
        end else begin
          ref_dl_fresh = 2'b00;
          ref_dl_late  = !ref_first;
          if (!ref_first)
            late_slots++;
        end
        ref_first         = 1'b0;
        ref_dl_pending    = 1'b0;
        ref_resid_fresh   = ref_resid_pending | resid_pulse;
        ref_resid_pending = '0;
        ref_resid_t       = resid_t_now;
        ref_resid_f       = resid_f_now;
      end else begin
        if (done_event) begin
          ref_dl_pending = 1'b1;
          ref_busy       = 1'b0;
        end
        ref_resid_pending = ref_resid_pending | resid_pulse;
      end

      // one waiting word a carrier, pop before push
      for (int c = 0; c < 2; c++) begin
        if (pops[c] && ref_waiting[c].size() != 0)
          void'(ref_waiting[c].pop_front());
        if (done_event) begin
          if (ref_waiting[c].size() != 0) begin
            void'(ref_waiting[c].pop_front());
            replaced_words++;
          end
          ref_waiting[c].push_back(words_now[c]);
        end
      end
    end
    reset_before = reset_at_edge;

    // compare after the edge
    #0.1;
    if (tracking) begin
      if (strobe !== ref_strobe)
        fail($sformatf("strobe %0d at edge %0d", strobe, edge_number));
      if (strobe && div_phase != 2'd0)
        fail($sformatf("strobe with div_phase %0d", div_phase));
      if (prop_start_toggle !== ref_start)
        fail("start toggle");
      if (ev_dl_late !== ref_dl_late)
        fail($sformatf("ev_dl_late %0d at edge %0d", ev_dl_late, edge_number));
      if (ev_prop_late !== ref_prop_late)
        fail($sformatf("ev_prop_late %0d at edge %0d", ev_prop_late, edge_number));
      if (dl_word[0] !== ref_dl[0] || dl_word[1] !== ref_dl[1])
        fail($sformatf("dl_word at edge %0d", edge_number));
      if (ref_strobe && dl_word_fresh !== ref_dl_fresh)
        fail($sformatf("dl_word_fresh %b at edge %0d", dl_word_fresh, edge_number));
      if (ref_strobe && prop_resid_fresh !== ref_resid_fresh)
        fail($sformatf("prop_resid_fresh %b at edge %0d", prop_resid_fresh, edge_number));
      for (int c = 0; c < 2; c++) begin
        if (prop_resid_t[c] !== ref_resid_t[c] || prop_resid_f[c] !== ref_resid_f[c])
          fail($sformatf("residuals of carrier %0d at edge %0d", c, edge_number));
        if (ul_word_valid[c] !== (ref_waiting[c].size() != 0))
          fail($sformatf("ul_word_valid[%0d] %0d at edge %0d", c, ul_word_valid[c], edge_number));
        else if (ul_word_valid[c] && ul_word[c] !== ref_waiting[c][0])
          fail($sformatf("ul_word[%0d] at edge %0d", c, edge_number));
      end
    end
  end

  // bb_slot covers the bb_clk cycle that starts at the strobe edge
  int bb_slots = 0;

  always @(posedge bb_clk) begin
    #0.1;
    if (tracking && !rst_core) begin
      if (bb_slot !== ref_strobe)
        fail($sformatf("bb_slot %0d at edge %0d", bb_slot, edge_number));
      if (bb_slot)
        bb_slots++;
    end
  end

  // measure each slot from the strobe itself
  int last_strobe_edge = 0;
  int slot_length = 0;

  always @(posedge clk_core) begin
    #0.1;
    if (tracking && strobe) begin
      slot_length      = edge_number - last_strobe_edge;
      last_strobe_edge = edge_number;
    end
  end

  task automatic expect_length(input int length);
    #0.2;
    if (slot_length != length)
      fail($sformatf("slot of %0d cycles, expected %0d", slot_length, length));
  endtask

  // change the period on a bb_clk edge, as the register file does
  task automatic set_period(input int period);
    @(posedge bb_clk);
    slot_period <= #0.05 21'(period);
  endtask

  // stop the given number of edges plus one before the next strobe edge
  task automatic before_strobe(input int cycles);
    @(posedge strobe);
    repeat (int'(slot_period) - cycles - 1) @(posedge clk_core);
  endtask

  initial begin
    // power up
    #40;
    rst_n = 1'b1;
    $display("%0t reset released", $time);

    // normal slots
    repeat (3) begin
      @(posedge strobe);
    end
    $display("%0t %0d strobes in normal operation", $time, strobes);

    // late propagator: two slots without a result
    prop_delay = 1300;
    repeat (3) @(posedge strobe);
    prop_delay = 200;
    repeat (3) @(posedge strobe);
    $display("%0t late results checked, %0d late slots", $time, late_slots);

    // period written mid-slot, on the strobe edge and on the clk_div2 edge before it
    @(posedge strobe);
    #100;
    set_period(4644);
    @(posedge strobe);
    expect_length(4608);
    repeat (4644) @(posedge clk_core);
    #0.05;
    slot_period = 21'd4680;
    @(posedge strobe);
    expect_length(4644);
    @(posedge strobe);
    expect_length(4680);
    repeat (4680 - 2) @(posedge clk_core);
    #0.05;
    slot_period = 21'd4608;
    @(posedge strobe);
    expect_length(4680);
    @(posedge strobe);
    expect_length(4608);
    $display("%0t period changes checked", $time);

    // residual pulses, also in the last cycle of a slot
    resid_chance = 3000;
    repeat (6) @(posedge strobe);
    resid_chance = 0;
    repeat (2) @(posedge strobe);

    // a pulse in the last cycle of a slot counts at its strobe
    before_strobe(1);
    #0.05;
    force_resid = 2'b01;
    @(posedge clk_core);
    #0.05;
    force_resid = 2'b00;
    @(posedge strobe);
    #0.2;
    if (prop_resid_fresh != 2'b01)
      fail($sformatf("prop_resid_fresh %b after a pulse in the last cycle", prop_resid_fresh));

    // a pulse in the strobe cycle counts at the next strobe
    before_strobe(0);
    #0.05;
    force_resid = 2'b10;
    @(posedge clk_core);
    #0.05;
    force_resid = 2'b00;
    #0.2;
    if (!strobe || prop_resid_fresh != 2'b00)
      fail($sformatf("prop_resid_fresh %b with a pulse in the strobe cycle", prop_resid_fresh));
    @(posedge strobe);
    #0.2;
    if (prop_resid_fresh != 2'b10)
      fail($sformatf("prop_resid_fresh %b a slot after a pulse in the strobe cycle", prop_resid_fresh));
    $display("%0t residuals checked", $time);

    // waiting words under extra results and random pops
    extra_results = 1'b1;
    pop_chance = 30;
    repeat (6) @(posedge strobe);
    pop_chance = 0;
    repeat (2) @(posedge strobe);
    pop_chance = 5;
    repeat (2) @(posedge strobe);
    extra_results = 1'b0;
    pop_chance = 40;
    repeat (2) @(posedge strobe);
    $display("%0t waiting words checked, %0d replaced", $time, replaced_words);

    // reset in mid-slot, then normal slots again
    #1234.5;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    repeat (3) @(posedge strobe);
    $display("%0t reset in mid-slot checked", $time);
    #1;

    if (strobes < 40 || late_slots < 2 || replaced_words < 4 || bb_slots != strobes)
      fail($sformatf("too little covered: %0d strobes, %0d late, %0d replaced, %0d bb_slot", strobes, late_slots,
                     replaced_words, bb_slots));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #500000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
