// Sample FIFO unit testbench

`timescale 1ps / 1ps

module sample_fifos_tb;

  import maloja_pkg::*;

  // clocks
  int core_half_ps = 452;
  int rf_half_ps   = 2035;
  int seed         = 1;
  bit verbose      = 1'b0;

  logic clk_core = 1'b0;
  logic clk_rf   = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rf_half_ps=%d", rf_half_ps));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    forever #(core_half_ps) clk_core = !clk_core;
  end

  initial begin
    #(137 + seed * 311 % 1700);
    forever #(rf_half_ps) clk_rf = !clk_rf;
  end

  // resets as the clock unit makes them
  logic rst_n    = 1'b1;
  logic rf_rst_n = 1'b1;
  logic rst_core;
  logic rst_rf;
  logic rst_rf_core;
  logic rst_core_rf;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .rst_out  (rst_core)
  );

  reset_sync u_rf_reset (
    .clk      (clk_rf),
    .rst_in_n (rf_rst_n),
    .rst_out  (rst_rf)
  );

  sync_2ff u_rf_to_core (
    .clk (clk_core),
    .d   (rst_rf),
    .q   (rst_rf_core)
  );

  sync_2ff u_core_to_rf (
    .clk (clk_rf),
    .d   (rst_core),
    .q   (rst_core_rf)
  );

  // divider
  logic [1:0] div_phase;
  logic       en_div2;
  logic       clk_div2;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      div_phase <= 2'd0;
    end else begin
      div_phase <= div_phase + 2'd1;
    end
  end

  assign en_div2 = rst_core || div_phase[0];

  clock_gate u_tb_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (1'b0),
    .gclk        (clk_div2)
  );

  wire rst_div2    = rst_core || rst_rf_core;
  wire rst_rf_side = rst_rf || rst_core_rf;

  // device under test
  logic         ul_wr_valid   = 1'b0;
  logic [1:0]   ul_wr_stream  = 2'd0;
  logic [63:0]  ul_wr_data    = 64'd0;
  logic         ul_wr_first   = 1'b0;
  logic [7:0]   ul_wr_advance = 8'd0;
  logic [7:0]   ul_level;
  logic [3:0]   dl_nonempty;
  logic         dl_rd_en      = 1'b0;
  logic [1:0]   dl_rd_stream  = 2'd0;
  logic [63:0]  dl_rd_data;
  logic [127:0] rf_dl_data    = '0;
  logic         rf_dl_valid   = 1'b0;
  logic [127:0] rf_ul_data;
  logic         rf_ul_valid;
  logic         ev_adv_clamp;
  logic         ev_ul_underrun;
  logic         ev_dl_overflow;

  sample_fifos dut (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (1'b0),
    .clk_rf         (clk_rf),
    .rst_core       (rst_core),
    .rst_rf         (rst_rf),
    .rst_rf_core    (rst_rf_core),
    .rst_core_rf    (rst_core_rf),
    .ul_wr_valid    (ul_wr_valid),
    .ul_wr_stream   (ul_wr_stream),
    .ul_wr_data     (ul_wr_data),
    .ul_wr_first    (ul_wr_first),
    .ul_wr_advance  (ul_wr_advance),
    .ul_level       (ul_level),
    .dl_nonempty    (dl_nonempty),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_stream   (dl_rd_stream),
    .dl_rd_data     (dl_rd_data),
    .rf_dl_data     (rf_dl_data),
    .rf_dl_valid    (rf_dl_valid),
    .rf_ul_data     (rf_ul_data),
    .rf_ul_valid    (rf_ul_valid),
    .ev_adv_clamp   (ev_adv_clamp),
    .ev_ul_underrun (ev_ul_underrun),
    .ev_dl_overflow (ev_dl_overflow)
  );

  // error count and progress
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps ERROR %s", $time, text);
    end
  endfunction

  // A sample carries its stream and its index, so any output can be traced back.
  function automatic logic [31:0] sample(int stream, int index);
    return {2'b10, 2'(stream), 4'h0, 24'(index)};
  endfunction

  function automatic int sample_stream(logic [31:0] value);
    return int'(value[29:28]);
  endfunction

  function automatic int sample_index(logic [31:0] value);
    return int'(value[23:0]);
  endfunction

  // test controls
  bit checking      = 1'b0;
  bit ul_enable     = 1'b0;
  int ul_limit      = 80;
  int ul_rate       = 100;
  bit dl_enable     = 1'b0;
  int dl_rate       = 100;
  bit reader_enable = 1'b0;
  int reader_rate   = 100;

  // event counts in clk_div2
  int clamp_events     = 0;
  int underrun_events  = 0;
  int overflow_events  = 0;

  always @(posedge clk_div2) begin
    if (ev_adv_clamp) clamp_events++;
    if (ev_ul_underrun) underrun_events++;
    if (ev_dl_overflow) overflow_events++;
  end

  // Uplink slot schedule: length in words and integer advance of each carrier. The two
  // carriers are kept within a few samples of each other, as they are on one satellite.
  int slot_length [$] = '{97, 131, 1, 2, 100, 128, 113, 127, 129, 150, 101, 126, 130, 96, 140, 117, 123, 133};
  int advance_a   [$] = '{0, 1, 0, -1, 2, -2, 0, 62, 0, -62, 63, -63, 64, -64, 64, -64, 0, 31, -31, 32, -32, 1};
  int advance_b   [$] = '{3, 1, -2, -1, 4, -4, 2, 60, 0, -60, 62, -64, 64, -62, 64, -64, 2, 33, -30, 30, -32, 0};

  // changes of 1, 31 and 32 words and of 1 and 128 samples, each way
  int required_changes [$] = '{2, -2, 62, -62, 64, -64, 1, -1, 128, -128};

  // uplink model, one per carrier
  typedef struct {
    int start;
    int advance;
  } slot_t;

  slot_t model_slots [2][$];
  int    model_position [2];
  int    model_offset [2];
  int    model_zeros [2];
  int    model_clamps = 0;
  int    words_written [4];
  int    ul_samples_checked = 0;
  int    ul_skips = 0;
  int    ul_retards = 0;
  int    ul_starts = 0;
  int    ul_stops = 0;
  int    ul_replaced = 0;
  int    ul_wrap_skips = 0;
  bit    changes_seen [int];

  function automatic void model_clear();
    for (int c = 0; c < 2; c++) begin
      model_slots[c].delete();
      model_position[c] = 0;
      model_offset[c]   = 0;
      model_zeros[c]    = 0;
    end
    for (int s = 0; s < 4; s++) begin
      words_written[s] = 0;
    end
  endfunction

  // Uplink writer in the place of the corrector. With shuffle set it writes the streams
  // out of rotation, within three words of each other, so a Y stream can lag its X stream.
  bit ul_shuffle   = 1'b0;
  bit same_advance = 1'b0;
  bit gentle       = 1'b0;
  bit short_slots  = 1'b1;
  int next_stream;
  int stream_slot [4];
  int stream_slot_word [4];

  task automatic writer_clear();
    next_stream = 0;
    for (int s = 0; s < 4; s++) begin
      stream_slot[s]      = 0;
      stream_slot_word[s] = 0;
    end
  endtask

  function automatic int pick_stream();
    int least;
    int stream;
    least = words_written[0];
    for (int s = 1; s < 4; s++) begin
      if (words_written[s] < least) least = words_written[s];
    end
    do begin
      stream = $urandom % 4;
    end while (words_written[stream] >= least + 3);
    return stream;
  endfunction

  initial begin
    int stream;
    int carrier;
    int index;
    int slot;
    int length;
    writer_clear();
    forever begin
      @(posedge clk_div2);
      #1;
      ul_wr_valid = 1'b0;
      ul_wr_first = 1'b0;
      if (rst_div2) begin
        writer_clear();
      end else if (ul_enable && (int'(ul_level) < ul_limit - 2) && ($urandom % 100 < ul_rate)) begin
        stream  = ul_shuffle ? pick_stream() : next_stream;
        carrier = stream / 2;
        index   = words_written[stream];
        ul_wr_valid  = 1'b1;
        ul_wr_stream = 2'(stream);
        ul_wr_data   = {sample(stream, 2 * index + 1), sample(stream, 2 * index)};
        if (index == stream_slot_word[stream]) begin
          slot = stream_slot[stream];
          ul_wr_first   = 1'b1;
          ul_wr_advance = 8'((carrier == 0 || same_advance) ? advance_a[slot % advance_a.size()]
                                                            : advance_b[slot % advance_b.size()]);
          if (gentle) ul_wr_advance = 8'($signed(ul_wr_advance) / 4);
          // a bundle that arrives before R reaches the previous one replaces it
          if (stream % 2 == 0) begin
            if (model_slots[carrier].size() > 0) begin
              void'(model_slots[carrier].pop_back());
              ul_replaced++;
            end
            model_slots[carrier].push_back('{start: 2 * index, advance: $signed(ul_wr_advance)});
          end
          length = slot_length[slot % slot_length.size()];
          if (!short_slots && length < 8) length += 96;
          stream_slot_word[stream] = index + length;
          stream_slot[stream]      = slot + 1;
        end
        words_written[stream] = index + 1;
        next_stream = (stream + 1) % 4;
      end
    end
  end

  // uplink checker at the RF port
  bit was_valid = 1'b0;
  int idle_cycles = 0;
  int stall_cycles = 0;

  always @(posedge clk_rf) begin
    if (checking && ul_enable && !rf_ul_valid) begin
      stall_cycles++;
      if (stall_cycles == 2500) fail("uplink stalled for 10 us with the source running");
    end else begin
      stall_cycles = 0;
    end
  end

  always @(posedge clk_rf) begin
    int expect_index;
    int change;
    int jump;
    int fill;
    bit clamped;
    logic [31:0] first;
    logic [31:0] second;
    if (!checking) begin
      was_valid   = 1'b0;
      idle_cycles = 0;
    end else if (rf_ul_valid) begin
      if (!was_valid) begin
        ul_starts++;
        for (int s = 0; s < 4; s++) begin
          fill = words_written[s] - model_position[s / 2] / 2;
          if (fill < UL_START_LEVEL) begin
            fail($sformatf("uplink started with %0d words in stream %0d", fill, s));
          end
        end
      end
      clamped = 1'b0;
      for (int c = 0; c < 2; c++) begin
        first  = rf_ul_data[64 * c +: 32];
        second = rf_ul_data[64 * c + 32 +: 32];
        if (model_zeros[c] > 0) begin
          model_zeros[c]--;
          if (first != 0 || second != 0) fail($sformatf("carrier %0d: zero sample expected", c));
        end else if (model_slots[c].size() > 0 && model_position[c] >= model_slots[c][0].start) begin
          if (model_position[c] != model_slots[c][0].start) begin
            fail($sformatf("carrier %0d: slot at %0d passed at %0d", c, model_slots[c][0].start, model_position[c]));
          end
          change = model_slots[c][0].advance - model_offset[c];
          void'(model_slots[c].pop_front());
          if (change < 0) begin
            ul_retards++;
            changes_seen[change] = 1'b1;
            if (verbose) $display("%0t carrier %0d slot at %0d: change %0d", $time, c, model_position[c], change);
            model_zeros[c]  = -change - 1;
            model_offset[c] = model_offset[c] + change;
            if (first != 0 || second != 0) fail($sformatf("carrier %0d: zero sample expected at a retard", c));
          end else begin
            jump = sample_index(first) - model_position[c];
            if (jump < 0 || jump > change) begin
              fail($sformatf("carrier %0d: skip of %0d for a change of %0d", c, jump, change));
            end
            if (jump < change) clamped = 1'b1;
            if (verbose) $display("%0t carrier %0d slot at %0d: change %0d, skip %0d", $time, c, model_position[c], change, jump);
            if (jump > 0) ul_skips++;
            if (jump > 0 && (model_position[c] % 256) + jump >= 256) ul_wrap_skips++;
            changes_seen[change] = 1'b1;
            model_offset[c]   = model_offset[c] + jump;
            model_position[c] = model_position[c] + jump;
            expect_index = model_position[c];
            if (first != sample(2 * c, expect_index) || second != sample(2 * c + 1, expect_index)) begin
              fail($sformatf("carrier %0d: %h %h after a skip to %0d", c, first, second, expect_index));
            end
            model_position[c]++;
            ul_samples_checked++;
          end
        end else begin
          expect_index = model_position[c];
          if (first != sample(2 * c, expect_index) || second != sample(2 * c + 1, expect_index)) begin
            fail($sformatf("carrier %0d: %h %h, expected index %0d", c, first, second, expect_index));
          end
          model_position[c]++;
          ul_samples_checked++;
        end
      end
      if (clamped) model_clamps++;
      idle_cycles = 0;
      was_valid   = 1'b1;
    end else begin
      if (was_valid) ul_stops++;
      was_valid = 1'b0;
      // every FIFO well above the start level must start the reader
      fill = 1000;
      for (int s = 0; s < 4; s++) begin
        if (words_written[s] - model_position[s / 2] / 2 < fill) begin
          fill = words_written[s] - model_position[s / 2] / 2;
        end
      end
      if (fill >= UL_START_LEVEL + 8 && !rst_div2 && !rst_rf_side) begin
        idle_cycles++;
        if (idle_cycles > 12) fail("uplink did not start with every FIFO above the start level");
      end else begin
        idle_cycles = 0;
      end
    end
  end

  // downlink source at the RF port
  int dl_index = 0;

  always @(posedge clk_rf) begin
    #1;
    if (dl_enable && ($urandom % 100 < dl_rate)) begin
      rf_dl_valid = 1'b1;
      for (int s = 0; s < 4; s++) begin
        rf_dl_data[32 * s +: 32] = sample(s, dl_index);
      end
      dl_index++;
    end else begin
      rf_dl_valid = 1'b0;
    end
  end

  // downlink reader in the place of the tracker
  int dl_words [4][$];
  int dl_words_checked = 0;
  int dl_gaps = 0;

  initial begin
    bit pending_read = 1'b0;
    int pending_stream;
    int turn = 0;
    int stream;
    logic [31:0] low;
    logic [31:0] high;
    forever begin
      @(posedge clk_div2);
      #1;
      if (pending_read && checking) begin
        low  = dl_rd_data[31:0];
        high = dl_rd_data[63:32];
        if (sample_stream(low) != pending_stream || sample_stream(high) != pending_stream ||
            sample_index(high) != sample_index(low) + 1) begin
          fail($sformatf("downlink stream %0d read %h %h", pending_stream, high, low));
        end
        dl_words[pending_stream].push_back(sample_index(low));
        dl_words_checked++;
      end
      pending_read = 1'b0;
      dl_rd_en     = 1'b0;
      if (!rst_div2 && reader_enable && ($urandom % 100 < reader_rate)) begin
        for (int k = 0; k < 4; k++) begin
          stream = (turn + k) % 4;
          if (!pending_read && dl_nonempty[stream]) begin
            dl_rd_en       = 1'b1;
            dl_rd_stream   = 2'(stream);
            pending_read   = 1'b1;
            pending_stream = stream;
            turn           = (stream + 1) % 4;
          end
        end
        // a request for an empty stream must be ignored
        if (!pending_read && ($urandom % 8 == 0)) begin
          dl_rd_en     = 1'b1;
          dl_rd_stream = 2'(turn);
        end
      end
    end
  end

  // The streams must stay aligned: word k of every stream holds the same samples.
  task automatic check_downlink_alignment();
    int count;
    count = dl_words[0].size();
    for (int s = 1; s < 4; s++) begin
      if (dl_words[s].size() < count) count = dl_words[s].size();
    end
    for (int k = 0; k < count; k++) begin
      for (int s = 1; s < 4; s++) begin
        if (dl_words[s][k] != dl_words[0][k]) begin
          fail($sformatf("downlink word %0d: stream %0d at %0d, stream 0 at %0d", k, s, dl_words[s][k], dl_words[0][k]));
          break;
        end
      end
      if (k > 0 && dl_words[0][k] != dl_words[0][k - 1] + 2) begin
        dl_gaps += (dl_words[0][k] - dl_words[0][k - 1] - 2) / 2;
      end
    end
  endtask

  // pointer crossings
  logic [3:0][7:0] ul_write_previous;
  logic [1:0][7:0] ul_read_previous;
  logic [7:0]      dl_write_previous;
  logic [3:0][7:0] dl_read_previous;
  logic [1:0][7:0] published_previous;
  logic [3:0][7:0] gray_ul_write_previous;
  logic [3:0][7:0] gray_dl_read_previous;
  logic [1:0][7:0] gray_ul_read_previous;
  logic [7:0]      gray_dl_write_previous;
  int              crossing_checks = 0;

  function automatic void check_step(string name, logic [7:0] now, logic [7:0] earlier, int most);
    logic [7:0] moved;
    moved = now - earlier;
    if (int'(moved) > most) begin
      fail($sformatf("%s moved from %0d to %0d", name, earlier, now));
    end
  endfunction

  function automatic void check_gray(string name, logic [7:0] now, logic [7:0] earlier);
    if ($countones(now ^ earlier) > 1) begin
      fail($sformatf("%s Gray code changed from %b to %b", name, earlier, now));
    end
  endfunction

  function automatic void check_lag(string name, logic [7:0] source, logic [7:0] seen, int most);
    logic [7:0] lag;
    lag = source - seen;
    if (int'(lag) > most) begin
      fail($sformatf("%s seen at %0d while the source is at %0d", name, seen, source));
    end
  endfunction

  always @(posedge clk_rf) begin
    if (!rst_rf_side && !rst_div2) begin
      crossing_checks++;
      for (int s = 0; s < 4; s++) begin
        check_step("uplink write pointer", dut.ul_write_pointer_rf[s], ul_write_previous[s], 4);
        check_lag("uplink write pointer", dut.ul_write_pointer[s], dut.ul_write_pointer_rf[s], 16);
        check_step("downlink read pointer", dut.dl_read_pointer_rf[s], dl_read_previous[s], 4);
        check_lag("downlink read pointer", dut.dl_read_pointer[s], dut.dl_read_pointer_rf[s], 16);
      end
      for (int c = 0; c < 2; c++) begin
        check_step("published read pointer", dut.ul_read_pointer[c], published_previous[c], 1);
        check_gray("published read pointer", dut.u_ul_read_sync.gray[c], gray_ul_read_previous[c]);
      end
      check_gray("downlink write pointer", dut.u_dl_write_sync.gray[0], gray_dl_write_previous);
      check_lag("published read pointer", dut.u_ul_read.u_carrier_a.word, dut.ul_read_pointer[0], 70);
      check_lag("published read pointer", dut.u_ul_read.u_carrier_b.word, dut.ul_read_pointer[1], 70);
    end
    ul_write_previous      = dut.ul_write_pointer_rf;
    dl_read_previous       = dut.dl_read_pointer_rf;
    published_previous     = dut.ul_read_pointer;
    gray_ul_read_previous  = dut.u_ul_read_sync.gray;
    gray_dl_write_previous = dut.u_dl_write_sync.gray[0];
  end

  int level_expected = 0;
  int level_true     = 0;

  always @(posedge clk_div2) begin
    int fill;
    if (!rst_rf_side && !rst_div2) begin
      for (int c = 0; c < 2; c++) begin
        check_step("published pointer seen", dut.ul_read_pointer_div2[c], ul_read_previous[c], 1);
        check_lag("published pointer seen", dut.ul_read_pointer[c], dut.ul_read_pointer_div2[c], 4);
      end
      check_step("downlink write pointer seen", dut.dl_write_pointer_div2, dl_write_previous, 1);
      check_lag("downlink write pointer seen", dut.dl_write_pointer, dut.dl_write_pointer_div2, 4);
      for (int s = 0; s < 4; s++) begin
        check_gray("uplink write pointer", dut.u_ul_write_sync.gray[s], gray_ul_write_previous[s]);
        check_gray("downlink read pointer", dut.u_dl_read_sync.gray[s], gray_dl_read_previous[s]);
        // no overwrite: a write never reaches a word that R may still read
        fill = int'(8'(dut.ul_write_pointer[s] - dut.ul_read_pointer[s / 2]));
        if (fill > 128) fail($sformatf("uplink stream %0d holds %0d words", s, fill));
      end
      // no false full: the level is the fill of the last edge and close to the true fill
      if (int'(ul_level) != level_expected) begin
        fail($sformatf("uplink level %0d, fill %0d", ul_level, level_expected));
      end
      if (int'(ul_level) > level_true + 4) begin
        fail($sformatf("uplink level %0d above the true fill %0d", ul_level, level_true));
      end
    end
    level_expected = 0;
    level_true     = 0;
    for (int s = 0; s < 4; s++) begin
      fill = int'(8'(dut.ul_write_pointer[s] - dut.ul_read_pointer_div2[s / 2]));
      if (fill > level_expected) level_expected = fill;
      fill = int'(8'(dut.ul_write_pointer[s] - dut.ul_read_pointer[s / 2]));
      if (fill > level_true) level_true = fill;
    end
    ul_read_previous       = dut.ul_read_pointer_div2;
    dl_write_previous      = dut.dl_write_pointer_div2;
    gray_ul_write_previous = dut.u_ul_write_sync.gray;
    gray_dl_read_previous  = dut.u_dl_read_sync.gray;
  end

  // resets
  task automatic wait_rf(int cycles);
    repeat (cycles) @(posedge clk_rf);
  endtask

  task automatic wait_ns(int nanoseconds);
    #(nanoseconds * 1000);
  endtask

  // Clear the models when a reset starts and check again once both sides are out.
  task automatic pulse_reset(bit core, bit rf, int length_ps);
    checking = 1'b0;
    check_downlink_alignment();
    for (int s = 0; s < 4; s++) begin
      dl_words[s].delete();
    end
    if (core) rst_n = 1'b0;
    if (rf) rf_rst_n = 1'b0;
    #1;
    if (rf && rf_ul_valid) fail("rf_ul_valid stayed high with rf_rst_n low");
    if (core) begin
      wait_rf(4);
      #1;
      if (rf_ul_valid) fail("rf_ul_valid stayed high four clk_rf edges into rst_n");
    end
    #(length_ps);
    rst_n    = 1'b1;
    rf_rst_n = 1'b1;
    model_clear();
    wait (!rst_div2 && !rst_rf_side);
    if (rf_ul_valid) fail("rf_ul_valid high as a reset ends");
    checking = 1'b1;
  endtask

  // scenario
  initial begin
    int length;
    $display("sample_fifos_tb: seed %0d, clk_rf half period %0d ps", seed, rf_half_ps);
    model_clear();
    ul_enable     = 1'b1;
    dl_enable     = 1'b1;
    reader_enable = 1'b1;
    #10;
    pulse_reset(1'b1, 1'b1, 100000);

    $display("phase 1: streaming with advance changes");
    wait_ns(60000);
    $display("  %0d uplink samples, %0d skips, %0d retards, %0d bundles replaced, %0d downlink words",
             ul_samples_checked, ul_skips, ul_retards, ul_replaced, dl_words_checked);
    if (ul_skips < 10 || ul_retards < 10) fail("too few advance changes");
    $display("  %0d skips across the pointer wrap", ul_wrap_skips);
    if (ul_wrap_skips == 0) fail("no skip across the pointer wrap");
    foreach (required_changes[k]) begin
      if (!changes_seen.exists(required_changes[k])) begin
        fail($sformatf("no advance change of %0d samples", required_changes[k]));
      end
    end
    if (clamp_events != 0 || model_clamps != 0) fail("clamp at full fill");
    if (underrun_events != 0 || overflow_events != 0) fail("underrun or overflow at full rate");

    // Both carriers take the same advance here, as on one satellite. With the writer held
    // this close to the start level, carriers that drift apart by more than the margin
    // could never restart together.
    $display("phase 2: low fill, so large skips are clamped");
    same_advance = 1'b1;
    ul_limit     = UL_START_LEVEL + 8;
    wait_ns(80000);
    ul_limit     = 80;
    same_advance = 1'b0;
    wait_ns(3000);
    $display("  %0d clamps in the model, %0d clamp events", model_clamps, clamp_events);
    if (model_clamps == 0) fail("no clamp seen");
    if (model_clamps != clamp_events) fail("clamp events differ from the model");

    // A restart finds only the start level in the FIFOs, so the carriers clamp at different
    // points. Small advance steps keep them close enough to restart together. Slots of one
    // or two words are left out, because the model cannot tell which of their bundles R
    // reaches first when the FIFOs run nearly empty.
    $display("phase 3: uplink source pauses, so the reader underruns");
    ul_shuffle  = 1'b1;
    gentle      = 1'b1;
    short_slots = 1'b0;
    for (int k = 0; k < 3; k++) begin
      ul_enable = 1'b0;
      wait_ns(1500 + 700 * k);
      ul_enable = 1'b1;
      wait_ns(4000);
    end
    ul_rate = 45;
    wait_ns(20000);
    ul_rate = 100;
    wait_ns(3000);
    $display("  %0d stops, %0d underrun events, %0d starts", ul_stops, underrun_events, ul_starts);
    if (underrun_events < 3) fail("too few underruns");
    if (underrun_events != ul_stops) fail("underrun events differ from the stops");

    $display("phase 4: downlink reader stalls, so the RF side drops words");
    reader_enable = 1'b0;
    wait_ns(2500);
    reader_enable = 1'b1;
    wait_ns(3000);
    reader_rate = 20;
    wait_ns(6000);
    reader_rate = 100;
    wait_ns(3000);
    dl_gaps = 0;
    check_downlink_alignment();
    $display("  %0d words dropped, %0d overflow events", dl_gaps, overflow_events);
    if (dl_gaps == 0) fail("no downlink word dropped");
    if (dl_gaps != overflow_events) fail("dropped words differ from the overflow events");

    $display("phase 5: each reset alone and both, in mid-traffic");
    gentle      = 1'b0;
    short_slots = 1'b1;
    for (int k = 0; k < 30; k++) begin
      length = 40000 + $urandom % 9000;
      wait_ns(2000 + $urandom % 3000);
      #($urandom % 4069);
      case (k % 3)
        0: pulse_reset(1'b0, 1'b1, length);
        1: pulse_reset(1'b1, 1'b0, length);
        default: pulse_reset(1'b1, 1'b1, length);
      endcase
    end
    wait_ns(8000);

    $display("phase 6: drain");
    dl_enable = 1'b0;
    ul_enable = 1'b0;
    wait_ns(4000);
    dl_gaps = 0;
    check_downlink_alignment();
    if (dl_gaps != 0) fail("downlink words dropped after the last reset");
    if (dl_nonempty != 4'b0000) fail("downlink FIFOs not empty after the drain");

    $display("checked %0d uplink samples, %0d downlink words, %0d crossing cycles",
             ul_samples_checked, dl_words_checked, crossing_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
