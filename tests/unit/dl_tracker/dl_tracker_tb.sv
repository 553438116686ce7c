// Downlink tracker unit testbench

`timescale 1ps / 1ps

module dl_tracker_tb;

  import maloja_pkg::*;

  // run settings
  string test        = "steady";
  int    seed        = 1;
  int    slots       = 6;
  int    slot_period = 4608;
  int    latency_limit = 16;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("slot_period=%d", slot_period));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($urandom(seed));
  end

  // clocks
  logic clk_core = 1'b0;
  logic clk_rf   = 1'b0;
  logic clk_gnss = 1'b0;

  always #452 clk_core = !clk_core;
  always #2035 clk_rf = !clk_rf;
  always #3055 clk_gnss = !clk_gnss;

  // resets and divider from the clock unit
  logic       rst_n      = 1'b0;
  logic       rf_rst_n   = 1'b0;
  logic       gnss_rst_n = 1'b0;
  logic       test_mode  = 1'b0;
  logic       rst_core;
  logic       rst_rf;
  logic       rst_gnss;
  logic       rst_rf_core;
  logic       rst_core_rf;
  logic       rst_gnss_core;
  logic       rst_core_gnss;
  logic [1:0] div_phase;
  logic       en_div2;
  logic       en_div4;
  logic       bb_clk;

  clocks_resets u_clocks (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .test_mode     (test_mode),
    .rst_core      (),
    .rst_downlink  (rst_core),
    .rst_rf_downlink (rst_rf_core),
    .rst_rf        (rst_rf),
    .rst_gnss      (rst_gnss),
    .rst_rf_core   (),
    .rst_core_rf   (rst_core_rf),
    .rst_gnss_core (rst_gnss_core),
    .rst_core_gnss (rst_core_gnss),
    .div_phase     (div_phase),
    .en_div2       (en_div2),
    .en_div4       (en_div4),
    .bb_clk        (bb_clk)
  );

  // device under test
  logic                   strobe = 1'b0;
  corr_word_t             dl_word [2];
  logic [1:0]             dl_word_fresh = 2'b00;
  logic [2*CORR_TAPS-1:0] sync_taps;
  logic [3:0]             dl_nonempty = 4'b0000;
  logic                   dl_rd_en;
  logic [1:0]             dl_rd_stream;
  logic [63:0]            dl_rd_data = '0;
  logic [63:0]            bb_dl_tdata;
  logic [1:0]             bb_dl_tdest;
  logic                   bb_dl_tuser;
  logic                   bb_dl_tvalid;
  logic                   bb_dl_tready = 1'b1;
  logic [15:0]            resid_t [2];
  logic [15:0]            resid_f [2];
  logic [1:0]             resid_valid;
  logic [15:0]            peak_index [4];
  logic [15:0]            peak_mag [4];

  dl_tracker dut (
    .clk_core      (clk_core),
    .en_div2       (en_div2),
    .test_mode     (test_mode),
    .rst_core      (rst_core),
    .rst_port      (rst_core),
    .rst_rf_core   (rst_rf_core),
    .div_phase     (div_phase),
    .strobe        (strobe),
    .dl_word       (dl_word),
    .dl_word_fresh (dl_word_fresh),
    .sync_taps     (sync_taps),
    .dl_nonempty   (dl_nonempty),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_stream  (dl_rd_stream),
    .dl_rd_data    (dl_rd_data),
    .bb_dl_tdata   (bb_dl_tdata),
    .bb_dl_tdest   (bb_dl_tdest),
    .bb_dl_tuser   (bb_dl_tuser),
    .bb_dl_tvalid  (bb_dl_tvalid),
    .bb_dl_tready  (bb_dl_tready),
    .resid_t       (resid_t),
    .resid_f       (resid_f),
    .resid_valid   (resid_valid),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag)
  );

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("%0t ERROR: %s", $time, message);
    end
    errors++;
  endtask

  // reference model

  int quarter [256];

  initial begin
    for (int j = 0; j < 256; j++) begin
      quarter[j] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * (j + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int round8(input int value);
    return saturate((value + 128) >>> 8, 8);
  endfunction

  function automatic void sine_cosine(input logic [31:0] theta, output int sine, output int cosine);
    int k;
    int low;
    int high;
    k = int'(theta[31:22]);
    low = quarter[k % 256];
    high = quarter[255 - k % 256];
    case (k / 256)
      0: begin
        sine = low;
        cosine = high;
      end
      1: begin
        sine = high;
        cosine = -low;
      end
      2: begin
        sine = -low;
        cosine = -high;
      end
      default: begin
        sine = -high;
        cosine = low;
      end
    endcase
  endfunction

  function automatic logic [31:0] derotate(input logic [31:0] sample, input int cosine, input int sine);
    longint x_i;
    longint x_q;
    int     y_i;
    int     y_q;
    x_i = longint'($signed(sample[15:0]));
    x_q = longint'($signed(sample[31:16]));
    y_i = saturate((x_i * cosine + x_q * sine + 16384) >>> 15, 16);
    y_q = saturate((x_q * cosine - x_i * sine + 16384) >>> 15, 16);
    return {y_q[15:0], y_i[15:0]};
  endfunction

  // phase accumulators
  logic [31:0] model_phase [4];
  logic [47:0] model_frequency [4];

  function automatic logic [31:0] accumulate(input int stream, input bit load, input corr_word_t word);
    logic [31:0] theta;
    logic [47:0] rate;
    rate = {{16{word.rate[31]}}, word.rate};
    theta = model_phase[stream];
    if (load) begin
      model_phase[stream] = model_phase[stream] + word.frequency;
      model_frequency[stream] = {word.frequency, 16'h0000} + rate;
    end else begin
      model_phase[stream] = model_phase[stream] + model_frequency[stream][47:16];
      model_frequency[stream] = model_frequency[stream] + rate;
    end
    return theta;
  endfunction

  // correlator and peak search of each stream
  typedef struct {
    bit      valid;
    longint  index;
    longint  m;
    longint  early;
    longint  late;
    longint  c1_i;
    longint  c1_q;
    longint  c2_i;
    longint  c2_q;
    bit      trusted;
  } peak_t;

  int     line_i [4][CORR_TAPS];
  int     line_q [4][CORR_TAPS];
  bit     in_window [4];
  longint window_index [4];
  longint previous_m [4];
  peak_t  peak [4];
  bit     waiting_late [4];
  bit     window_trusted [4];
  int     known_samples [4];

  // closed windows and the expected residuals of each carrier
  typedef struct {
    int     resid_t;
    int     resid_f;
    bit     check;
    longint index [2];
    longint m [2];
  } residual_t;

  peak_t     closed [2][2];
  bit        closed_valid [2][2];
  residual_t expected_residuals [2][$];
  int        checked_residuals = 0;
  int        windows_closed = 0;
  int        peaks_at_end = 0;

  function automatic void close_window(input int stream);
    int        carrier;
    residual_t residual;
    longint    timing;
    longint    frequency;
    carrier = stream / 2;
    closed[carrier][stream % 2] = peak[stream];
    closed[carrier][stream % 2].trusted = window_trusted[stream];
    closed_valid[carrier][stream % 2] = 1'b1;
    windows_closed++;
    if (waiting_late[stream]) begin
      peaks_at_end++;
    end
    if (closed_valid[carrier][0] && closed_valid[carrier][1]) begin
      timing = 0;
      frequency = 0;
      for (int p = 0; p < 2; p++) begin
        timing += closed[carrier][p].late - closed[carrier][p].early;
        frequency += (closed[carrier][p].c2_q * closed[carrier][p].c1_i - closed[carrier][p].c2_i * closed[carrier][p].c1_q) >>> 11;
        residual.index[p] = closed[carrier][p].index % 65536;
        residual.m[p] = closed[carrier][p].m;
      end
      residual.resid_t = saturate(timing, 16);
      residual.resid_f = saturate(frequency, 16);
      residual.check = closed[carrier][0].trusted && closed[carrier][1].trusted;
      expected_residuals[carrier].push_back(residual);
      closed_valid[carrier][0] = 1'b0;
      closed_valid[carrier][1] = 1'b0;
    end
  endfunction

  function automatic void track(input int stream, input logic [31:0] sample, input bit first);
    longint c1_i;
    longint c1_q;
    longint c2_i;
    longint c2_q;
    longint m;
    int     t_i;
    int     t_q;

    if (first && in_window[stream] && peak[stream].valid) begin
      close_window(stream);
    end

    for (int k = 0; k < CORR_TAPS - 1; k++) begin
      line_i[stream][k] = line_i[stream][k+1];
      line_q[stream][k] = line_q[stream][k+1];
    end
    line_i[stream][CORR_TAPS-1] = round8(int'($signed(sample[15:0])));
    line_q[stream][CORR_TAPS-1] = round8(int'($signed(sample[31:16])));
    known_samples[stream]++;

    c1_i = 0;
    c1_q = 0;
    c2_i = 0;
    c2_q = 0;
    for (int k = 0; k < CORR_TAPS; k++) begin
      t_i = sync_taps[2*k] ? -1 : 1;
      t_q = sync_taps[2*k+1] ? -1 : 1;
      if (k < CORR_TAPS / 2) begin
        c1_i += line_i[stream][k] * t_i + line_q[stream][k] * t_q;
        c1_q += line_q[stream][k] * t_i - line_i[stream][k] * t_q;
      end else begin
        c2_i += line_i[stream][k] * t_i + line_q[stream][k] * t_q;
        c2_q += line_q[stream][k] * t_i - line_i[stream][k] * t_q;
      end
    end
    m = ((c1_i + c2_i) < 0 ? -(c1_i + c2_i) : (c1_i + c2_i)) + ((c1_q + c2_q) < 0 ? -(c1_q + c2_q) : (c1_q + c2_q));

    if (first) begin
      in_window[stream] = 1'b1;
      window_index[stream] = 0;
      previous_m[stream] = 0;
      peak[stream].valid = 1'b0;
      waiting_late[stream] = 1'b0;
      window_trusted[stream] = known_samples[stream] >= CORR_TAPS;
    end

    if (in_window[stream]) begin
      if (waiting_late[stream]) begin
        peak[stream].late = m;
        waiting_late[stream] = 1'b0;
      end
      if (!peak[stream].valid || m > peak[stream].m) begin
        peak[stream].valid = 1'b1;
        peak[stream].index = window_index[stream];
        peak[stream].m = m;
        peak[stream].early = window_index[stream] != 0 ? previous_m[stream] : 0;
        peak[stream].late = 0;
        peak[stream].c1_i = c1_i;
        peak[stream].c1_q = c1_q;
        peak[stream].c2_i = c2_i;
        peak[stream].c2_q = c2_q;
        waiting_late[stream] = 1'b1;
      end
      previous_m[stream] = m;
      window_index[stream]++;
    end
  endfunction

  // slot strobes, applied to the reads that come four edges or more after them
  typedef struct {
    longint     edge_number;
    corr_word_t words [2];
    logic [1:0] fresh;
  } strobe_t;

  strobe_t    strobes [$];
  corr_word_t model_words [2];
  int         samples_read [4];
  int         window_start [4];
  bit         pending_first [4];
  bit         pending_load [4];

  // expected beats in read order
  typedef struct {
    logic [63:0] data;
    logic [1:0]  dest;
    logic        user;
    longint      read_edge;
    bit          check;
  } beat_t;

  beat_t expected_beats [$];

  // A read that the schedule asked for during an RF reset still steps the phase.
  function automatic void model_read(input longint edge_number, input int stream, input logic [63:0] word,
                                     input bit serviced);
    strobe_t     event_now;
    bit          first;
    bit          load;
    logic [31:0] theta;
    logic [31:0] output_sample [2];
    int          sine;
    int          cosine;
    beat_t       beat;

    while (strobes.size() > 0 && strobes[0].edge_number + 4 <= edge_number) begin
      event_now = strobes.pop_front();
      model_words = event_now.words;
      for (int s = 0; s < 4; s++) begin
        pending_first[s] = 1'b1;
        pending_load[s] = event_now.fresh[s/2];
      end
    end

    first = pending_first[stream];
    load = first && pending_load[stream];
    pending_first[stream] = 1'b0;
    if (serviced && first) begin
      window_start[stream] = samples_read[stream] % 1024;
    end
    if (serviced) begin
      samples_read[stream] += 2;
    end

    for (int position = 0; position < 2; position++) begin
      theta = accumulate(stream, load && position == 0, model_words[stream/2]);
      sine_cosine(theta, sine, cosine);
      output_sample[position] = derotate(word[32*position+:32], cosine, sine);
      if (serviced) begin
        track(stream, output_sample[position], first && position == 0);
      end
    end

    if (serviced) begin
      beat.data = {output_sample[1], output_sample[0]};
      beat.dest = 2'(stream);
      beat.user = first;
      beat.read_edge = edge_number;
      beat.check = 1'b1;
      expected_beats.push_back(beat);
    end
  endfunction

  // return the model to its state after rst_n
  function automatic void model_reset();
    for (int s = 0; s < 4; s++) begin
      model_phase[s] = '0;
      model_frequency[s] = '0;
      for (int k = 0; k < CORR_TAPS; k++) begin
        line_i[s][k] = 0;
        line_q[s][k] = 0;
      end
      in_window[s] = 1'b0;
      window_index[s] = 0;
      previous_m[s] = 0;
      peak[s].valid = 1'b0;
      waiting_late[s] = 1'b0;
      window_trusted[s] = 1'b1;
      known_samples[s] = CORR_TAPS;
      pending_first[s] = 1'b0;
      pending_load[s] = 1'b0;
      samples_read[s] = 0;
      window_start[s] = -1;
    end
    for (int c = 0; c < 2; c++) begin
      model_words[c] = '0;
      closed_valid[c][0] = 1'b0;
      closed_valid[c][1] = 1'b0;
      expected_residuals[c].delete();
    end
    strobes.delete();
    expected_beats.delete();
  endfunction

  // An RF reset drops the words in flight, so the delay lines hold unknown samples for a while.
  function automatic void model_rf_reset();
    for (int s = 0; s < 4; s++) begin
      known_samples[s] = 0;
      window_trusted[s] = 1'b0;
    end
  endfunction

  // stimulus

  longint edge_number = 0;

  always @(posedge clk_core) begin
    edge_number <= edge_number + 1;
  end

  // Nothing is judged until the core reset has been seen, because the flops start random.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // The divided clocks rise at edges where en_div2 was high before the edge.
  logic div2_edge;

  assign div2_edge = en_div2;

  // slot counter, new words at the edge that starts the strobe cycle
  int  slot_count = 0;
  int  slots_done = 0;
  bit  late_words = 1'b0;

  function automatic corr_word_t random_word();
    corr_word_t word;
    word.advance = $urandom;
    word.frequency = $urandom_range(0, 1) ? $urandom_range(0, 32'h0100_0000) : -$urandom_range(0, 32'h0100_0000);
    word.rate = $urandom_range(0, 1) ? $urandom_range(0, 32'h0000_4000) : -$urandom_range(0, 32'h0000_4000);
    case ($urandom_range(0, 7))
      0: begin
        word.frequency = $urandom;
        word.rate = $urandom;
      end
      1, 2: begin
        word.frequency = 32'd0;
        word.rate = 32'd0;
      end
      default: begin
      end
    endcase
    return word;
  endfunction

  always @(posedge clk_core) begin
    strobe_t event_now;
    if (rst_core) begin
      slot_count <= slot_period - 1;
      strobe <= 1'b0;
      dl_word <= '{default: '0};
      dl_word_fresh <= 2'b00;
    end else begin
      if (slot_count == slot_period - 1) begin
        slot_count <= 0;
        strobe <= 1'b1;
        event_now.edge_number = edge_number;
        event_now.words = dl_word;
        event_now.fresh = 2'b00;
        if (!(late_words && $urandom_range(0, 2) == 0)) begin
          event_now.words[0] = random_word();
          event_now.words[1] = random_word();
          event_now.fresh = 2'b11;
        end
        dl_word <= event_now.words;
        dl_word_fresh <= event_now.fresh;
        strobes.push_back(event_now);
        slots_done <= slots_done + 1;
      end else begin
        slot_count <= slot_count + 1;
        strobe <= 1'b0;
      end
    end
  end

  // downlink FIFOs, written on all four streams together
  logic [63:0] fifo [4][$];
  bit          source_on = 1'b0;
  bit          bursty = 1'b0;
  int          rate_credit = 0;
  int          max_fill = 0;
  longint      words_written = 0;
  longint      words_read = 0;
  bit          rf_reset_seen = 1'b0;
  int          sync_offset [4];
  int          sync_repeat [4];
  bit          end_peaks = 1'b0;
  int          sample_number [4];

  function automatic logic [31:0] source_sample(input int stream);
    int     value_i;
    int     value_q;
    int     k;
    int     end_k;
    // The sequence comes twice a slot, so an unrotated slot gives two equal peaks. In the steady
    // test it comes once more, ending on the sample before the next window, so that the peak is
    // often the last sample of its window.
    k = sample_number[stream] % 1024 - sync_offset[stream];
    if (k >= sync_repeat[stream]) begin
      k -= sync_repeat[stream];
    end
    if (end_peaks && window_start[stream] >= 0) begin
      end_k = (sample_number[stream] - window_start[stream] + CORR_TAPS + 2048) % 1024;
      if (end_k < CORR_TAPS) begin
        k = end_k;
      end
    end
    if (k >= 0 && k < CORR_TAPS) begin
      value_i = sync_taps[2*k] ? -12000 : 12000;
      value_q = sync_taps[2*k+1] ? -12000 : 12000;
    end else if ($urandom_range(0, 63) == 0) begin
      value_i = $urandom_range(0, 1) ? 32767 : -32768;
      value_q = $urandom_range(0, 1) ? 32767 : -32768;
    end else begin
      value_i = int'($urandom_range(0, 8000)) - 4000;
      value_q = int'($urandom_range(0, 8000)) - 4000;
    end
    sample_number[stream]++;
    return {value_q[15:0], value_i[15:0]};
  endfunction

  always @(posedge clk_core) begin
    logic [63:0] word;
    bit          push;
    if (div2_edge && reset_seen) begin
      // keep the FIFOs empty while either side is in reset
      if (rst_core || rst_rf_core) begin
        if (dl_rd_en && rst_rf_core && rf_reset_seen) begin
          fail("FIFO read requested during an RF reset");
        end
        if (dl_rd_en && !rst_core) begin
          model_read(edge_number, int'(dl_rd_stream), '0, 1'b0);
        end
        for (int s = 0; s < 4; s++) begin
          fifo[s].delete();
        end
      end else begin
        if (dl_rd_en) begin
          if (fifo[dl_rd_stream].size() == 0) begin
            fail($sformatf("read of empty FIFO %0d", dl_rd_stream));
          end else begin
            word = fifo[dl_rd_stream].pop_front();
            dl_rd_data <= word;
            words_read++;
            model_read(edge_number, int'(dl_rd_stream), word, 1'b1);
          end
        end

        // two samples per stream every 4.5 clk_div2 cycles
        push = 1'b0;
        if (source_on) begin
          rate_credit += 2;
          if (rate_credit >= 9) begin
            rate_credit -= 9;
            push = !bursty || $urandom_range(0, 3) != 0;
          end
          if (bursty && $urandom_range(0, 15) == 0) begin
            push = 1'b1;
          end
        end
        if (push && fifo[0].size() < 128 && fifo[1].size() < 128 && fifo[2].size() < 128 && fifo[3].size() < 128) begin
          for (int s = 0; s < 4; s++) begin
            word[31:0] = source_sample(s);
            word[63:32] = source_sample(s);
            fifo[s].push_back(word);
            if (fifo[s].size() > max_fill) begin
              max_fill = fifo[s].size();
            end
          end
          words_written += 4;
        end
      end
      rf_reset_seen <= rst_rf_core;
      dl_nonempty <= {fifo[3].size() != 0, fifo[2].size() != 0, fifo[1].size() != 0, fifo[0].size() != 0};
    end
  end

  // checks at the baseband port

  bit          random_ready = 1'b0;
  bit          port_stalled = 1'b0;
  bit          beat_held = 1'b0;
  bit          beat_new = 1'b1;
  logic [66:0] held_beat;
  longint      offer_edge;
  longint      offer_stall_edge = -1;
  longint      last_stall_edge = -1;
  longint      free_beats = 0;
  longint      free_latency_min = 1000;
  longint      free_latency_max = 0;
  longint      held_beats = 0;
  longint      held_latency_min = 1000;
  longint      held_latency_max = 0;
  longint      beats_seen = 0;
  longint      beats_checked = 0;
  longint      first_beat_edge = -1;
  longint      last_beat_edge = 0;
  bit          rf_flush_done = 1'b0;

  always @(posedge clk_core) begin
    beat_t  beat;
    longint latency;
    if (div2_edge && reset_seen && !rst_core) begin
      // AXI4-Stream rules
      if (beat_held && !bb_dl_tvalid) begin
        fail("bb_dl_tvalid fell before the transfer");
      end
      if (beat_held && bb_dl_tvalid && {bb_dl_tuser, bb_dl_tdest, bb_dl_tdata} != held_beat) begin
        fail("bb_dl beat changed before the transfer");
      end

      if (bb_dl_tvalid && beat_new) begin
        offer_edge = edge_number - 2;
        offer_stall_edge = last_stall_edge;
        beat_new = 1'b0;
      end

      if (bb_dl_tvalid && bb_dl_tready) begin
        if (expected_beats.size() == 0) begin
          fail("unexpected bb_dl beat");
        end else begin
          beat = expected_beats.pop_front();
          if (bb_dl_tdest != beat.dest || bb_dl_tuser != beat.user) begin
            fail($sformatf("beat tdest %0d tuser %0d, expected %0d %0d", bb_dl_tdest, bb_dl_tuser, beat.dest, beat.user));
          end
          if (beat.check) begin
            beats_checked++;
            if (bb_dl_tdata != beat.data) begin
              fail($sformatf("stream %0d beat %h, expected %h", beat.dest, bb_dl_tdata, beat.data));
            end
          end
          // Bound only the beats read after the last hold before their own offer. A hold at the edge of
          // the read still delays that beat, so the comparison is strict.
          latency = offer_edge - beat.read_edge;
          if (beat.read_edge > offer_stall_edge) begin
            free_beats++;
            if (latency < free_latency_min) free_latency_min = latency;
            if (latency > free_latency_max) free_latency_max = latency;
            if (latency > latency_limit) begin
              fail($sformatf("latency %0d clk_core cycles from FIFO read at edge %0d to bb_dl", latency,
                             beat.read_edge));
            end
          end else begin
            held_beats++;
            if (latency < held_latency_min) held_latency_min = latency;
            if (latency > held_latency_max) held_latency_max = latency;
          end
        end
        beats_seen++;
        if (first_beat_edge < 0) first_beat_edge = edge_number;
        last_beat_edge = edge_number;
        beat_new = 1'b1;
      end

      beat_held = bb_dl_tvalid && !bb_dl_tready;
      if (beat_held) begin
        last_stall_edge = edge_number;
      end
      held_beat = {bb_dl_tuser, bb_dl_tdest, bb_dl_tdata};

      // The beat on offer survives an RF reset. Every other word read before it is dropped.
      if (rst_rf_core && !rf_flush_done) begin
        $display("RF reset reaches the read side with %0d words in flight, beat on offer %0d", expected_beats.size(),
                 beat_held);
        if (beat_held && expected_beats.size() > 0) begin
          beat = expected_beats[0];
          expected_beats.delete();
          expected_beats.push_back(beat);
        end else begin
          expected_beats.delete();
        end
        model_rf_reset();
        rf_flush_done = 1'b1;
      end
      if (!rst_rf_core) begin
        rf_flush_done = 1'b0;
      end

      if (port_stalled) begin
        bb_dl_tready <= 1'b0;
      end else if (random_ready) begin
        bb_dl_tready <= $urandom_range(0, 3) != 0;
      end else begin
        bb_dl_tready <= 1'b1;
      end
    end
  end

  // valid low at once in a core reset
  always @(posedge rst_core) begin
    #1;
    if (bb_dl_tvalid) begin
      fail("bb_dl_tvalid high in a core reset");
    end
  end

  always @(posedge clk_core) begin
    if (rst_core && reset_seen && bb_dl_tvalid) begin
      fail("bb_dl_tvalid high in a core reset");
    end
    if (rst_core) begin
      beat_held = 1'b0;
      beat_new = 1'b1;
    end
  end

  // residuals and peaks
  always @(posedge clk_core) begin
    residual_t residual;
    if (reset_seen && !rst_core) begin
      for (int c = 0; c < 2; c++) begin
        if (resid_valid[c]) begin
          if (expected_residuals[c].size() == 0) begin
            fail($sformatf("unexpected residual of carrier %0d", c));
          end else begin
            residual = expected_residuals[c].pop_front();
            if (residual.check) begin
              checked_residuals++;
              if (resid_t[c] != 16'(residual.resid_t) || resid_f[c] != 16'(residual.resid_f)) begin
                fail($sformatf("carrier %0d residuals t %0d f %0d, expected %0d %0d", c,
                               $signed(resid_t[c]), $signed(resid_f[c]), residual.resid_t, residual.resid_f));
              end
              for (int p = 0; p < 2; p++) begin
                if (peak_index[2*c+p] != 16'(residual.index[p]) || peak_mag[2*c+p] != 16'(residual.m[p])) begin
                  fail($sformatf("stream %0d peak %0d M %0d, expected %0d %0d", 2*c+p, peak_index[2*c+p],
                                 peak_mag[2*c+p], residual.index[p], residual.m[p]));
                end
              end
            end
          end
        end
      end
    end
  end

  // test sequence

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_slots(input int count);
    int target;
    target = slots_done + count;
    while (slots_done < target) @(posedge clk_core);
  endtask

  task automatic new_taps();
    for (int k = 0; k < 2 * CORR_TAPS; k += 32) begin
      sync_taps[k+:32] = $urandom;
    end
    for (int s = 0; s < 4; s++) begin
      sync_offset[s] = $urandom_range(100, 400);
      sync_repeat[s] = $urandom_range(CORR_TAPS + 10, 400);
      sample_number[s] = 0;
    end
  endtask

  task automatic drain();
    source_on = 1'b0;
    random_ready = 1'b0;
    while (fifo[0].size() + fifo[1].size() + fifo[2].size() + fifo[3].size() != 0) @(posedge clk_core);
    wait_edges(100);
    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d beats never left the port", expected_beats.size()));
    end
  endtask

  initial begin
    // watchdog
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint span;
    model_reset();
    new_taps();

    // leave reset with the RF side first
    #(3000);
    gnss_rst_n = 1'b1;
    #(40_000);
    rf_rst_n = 1'b1;
    #(40_000);
    @(negedge clk_core);
    rst_n = 1'b1;
    while (rst_core) @(posedge clk_core);
    $display("out of reset, test %s, seed %0d, %0d taps", test, seed, CORR_TAPS);

    case (test)
      "steady": begin
        end_peaks = 1'b1;
        source_on = 1'b1;
        wait_slots(slots);
        span = last_beat_edge - first_beat_edge;
        $display("steady: %0d words written, %0d read, largest FIFO fill %0d words", words_written, words_read, max_fill);
        if (max_fill > 8) begin
          fail($sformatf("FIFO fill grew to %0d words at the full rate", max_fill));
        end
        drain();
      end

      "stall": begin
        late_words = 1'b1;
        bursty = 1'b1;
        random_ready = 1'b1;
        source_on = 1'b1;
        wait_slots(slots);
        drain();
      end

      "reset": begin
        // RF reset in the middle of a slot
        source_on = 1'b1;
        random_ready = 1'b1;
        wait_slots(2);
        wait_edges(slot_period / 2 + $urandom_range(0, 40));
        // hold a beat on offer across the reset
        port_stalled = 1'b1;
        wait_edges(4);
        $display("RF reset at edge %0d", edge_number);
        rf_rst_n = 1'b0;
        #(40_000);
        rf_rst_n = 1'b1;
        wait_edges(20);
        port_stalled = 1'b0;
        wait_slots(2);

        // RF reset with the port taking beats
        wait_edges(slot_period / 2 + $urandom_range(0, 40));
        $display("RF reset at edge %0d", edge_number);
        rf_rst_n = 1'b0;
        #(40_000);
        rf_rst_n = 1'b1;
        wait_slots(2);

        // core reset in mid-traffic
        wait_edges(slot_period / 3 + $urandom_range(0, 40));
        $display("core reset at edge %0d", edge_number);
        @(negedge clk_core);
        #(100);
        rst_n = 1'b0;
        #(40_000);
        model_reset();
        rst_n = 1'b1;
        while (rst_core) @(posedge clk_core);
        wait_slots(slots);
        drain();
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("%0d beats, %0d compared, %0d windows (%0d with the peak on the last sample), %0d residual pairs compared",
             beats_seen, beats_checked, windows_closed, peaks_at_end, checked_residuals);
    $display("latency from FIFO read to bb_dl: %0d to %0d clk_core cycles for %0d beats read after the last hold",
             free_latency_min, free_latency_max, free_beats);
    if (held_beats > 0) begin
      $display("latency from FIFO read to bb_dl: %0d to %0d clk_core cycles for %0d beats read before a hold",
               held_latency_min, held_latency_max, held_beats);
    end
    $display("FIGURE latency_cycles %0d", free_latency_max);
    $display("FIGURE latency_beats %0d", free_beats);
    $display("FIGURE back_pressure_latency_cycles %0d", held_latency_max);
    $display("FIGURE back_pressure_beats %0d", held_beats);
    if (beats_checked == 0 || checked_residuals == 0) begin
      fail("nothing was compared");
    end
    if (free_beats == 0) begin
      fail("no beat was read after the last hold");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
