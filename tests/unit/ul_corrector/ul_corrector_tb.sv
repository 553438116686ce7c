// Uplink corrector testbench

module ul_corrector_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import maloja_pkg::*;

  localparam int CORE_PERIOD_PS = 904;

  int unsigned seed = 1;
  int unsigned beat_target = 6000;
  int errors = 0;

  // clocks and divider
  logic       clk_core = 1'b0;
  logic       rst_core = 1'b1;
  logic       rst_rf_core = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] div_phase;
  logic       en_div2;
  logic       clk_div2;

  always #(CORE_PERIOD_PS / 2) clk_core = !clk_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      div_phase <= 2'd3;
      en_div2   <= 1'b1;
    end else begin
      div_phase <= div_phase + 2'd1;
      en_div2   <= !div_phase[0];
    end
  end

  clock_gate u_bench_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  // device under test
  logic [63:0] bb_ul_tdata = '0;
  logic [1:0]  bb_ul_tdest = '0;
  logic        bb_ul_tuser = 1'b0;
  logic        bb_ul_tvalid = 1'b0;
  logic        bb_ul_tready;
  corr_word_t  ul_word [2];
  logic [1:0]  ul_word_valid;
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
    .test_mode     (test_mode),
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

  // reference arithmetic

  int quarter [256];

  initial begin
    for (int j = 0; j < 256; j++) begin
      quarter[j] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * (j + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint lagrange(input longint a, input longint b, input longint c, input longint d,
                                      input longint mu);
    longint d3;
    longint d2;
    longint d1;
    longint h3;
    longint h2;
    longint h1;
    d3 = -a + 3 * b - 3 * c + d;
    d2 = 3 * a - 6 * b + 3 * c;
    d1 = -2 * a - 3 * b + 6 * c - d;
    h3 = (d3 * mu) >>> 16;
    h2 = ((h3 + d2) * mu) >>> 16;
    h1 = ((h2 + d1) * mu) >>> 16;
    return sat16(((h1 + 6 * b) * 10923 + 32768) >>> 16);
  endfunction

  function automatic void sine_cosine(input logic [31:0] theta, output longint sine, output longint cosine);
    logic [1:0] quadrant;
    int         index;
    quadrant = theta[31:30];
    index = int'(theta[29:22]);
    case (quadrant)
      2'd0: begin sine = quarter[index]; cosine = quarter[255 - index]; end
      2'd1: begin sine = quarter[255 - index]; cosine = -quarter[index]; end
      2'd2: begin sine = -quarter[index]; cosine = -quarter[255 - index]; end
      default: begin sine = -quarter[255 - index]; cosine = quarter[index]; end
    endcase
  endfunction

  function automatic longint lane(input logic [31:0] sample, input int k);
    return longint'($signed(sample[16*k +: 16]));
  endfunction

  function automatic logic [7:0] whole_advance(input logic [31:0] advance);
    longint whole;
    whole = longint'($signed(advance[31:16]));
    if (whole > 64) whole = 64;
    if (whole < -64) whole = -64;
    return 8'(whole);
  endfunction

  function automatic bit out_of_range(input logic [31:0] advance);
    longint whole;
    whole = longint'($signed(advance[31:16]));
    return whole > 64 || whole < -64;
  endfunction

  // reference state

  typedef struct {
    logic [1:0]  stream;
    logic        tuser;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    bit         late;
    corr_word_t word;
  } outcome_t;

  corr_word_t  model_word [2];
  logic [31:0] model_adj [2];
  logic [31:0] model_step [2];
  bit          model_fresh [2];
  bit          model_used [2][2];
  logic [31:0] model_history [4][3];
  logic [31:0] model_phase [4];
  logic [47:0] model_frequency [4];
  logic [1:0]  model_expected_stream;

  beat_t    sent [$];
  outcome_t outcomes [2][$];

  int expected_late [2];
  int expected_range;
  int expected_interleave;
  int seen_late [2];
  int seen_range;
  int seen_interleave;
  int words_checked;
  int loads_seen;

  task automatic model_reset();
    for (int c = 0; c < 2; c++) begin
      model_word[c] = '0;
      model_adj[c] = '0;
      model_step[c] = '0;
      model_fresh[c] = 0;
      model_used[c][0] = 1;
      model_used[c][1] = 1;
      outcomes[c].delete();
    end
    for (int s = 0; s < 4; s++) begin
      model_history[s][0] = '0;
      model_history[s][1] = '0;
      model_history[s][2] = '0;
      model_phase[s] = '0;
      model_frequency[s] = '0;
    end
    model_expected_stream = 2'd0;
    sent.delete();
  endtask

  // expected FIFO word of the next beat
  task automatic model_beat(output logic [63:0] data, output logic [7:0] advance, output beat_t beat);
    int          c;
    int          p;
    bit          load;
    logic [31:0] sample;
    logic [31:0] theta;
    longint      y [2];
    longint      rotated [2][2];
    longint      sine;
    longint      cosine;
    longint      mu;
    longint      change;
    outcome_t    outcome;

    beat = sent.pop_front();
    c = beat.stream[1];
    p = beat.stream[0];
    load = 0;

    // word latch
    if (beat.tuser) begin
      if (model_used[c][p]) begin
        model_used[c][0] = 0;
        model_used[c][1] = 0;
        if (outcomes[c].size() == 0) begin
          $display("ERROR: carrier %0d took no word for a tuser beat of stream %0d", c, beat.stream);
          errors++;
          outcome.late = 1;
        end else begin
          outcome = outcomes[c].pop_front();
        end
        if (outcome.late) begin
          model_fresh[c] = 0;
          expected_late[c]++;
        end else begin
          change = longint'($signed(whole_advance(outcome.word.advance)))
                 - longint'($signed(whole_advance(model_word[c].advance)));
          model_word[c] = outcome.word;
          model_fresh[c] = 1;
          model_adj[c] = 32'(-change * longint'(outcome.word.frequency));
          model_step[c] = outcome.word.frequency + model_adj[c];
        end
      end
      model_used[c][p] = 1;
      load = model_fresh[c];
    end
    if (out_of_range(model_word[c].advance)) begin
      expected_range++;
    end
    if (load) begin
      loads_seen++;
    end

    mu = longint'(model_word[c].advance[15:0]);
    for (int n = 0; n < 2; n++) begin
      sample = beat.data[32*n +: 32];

      // fractional delay
      for (int k = 0; k < 2; k++) begin
        y[k] = lagrange(lane(model_history[beat.stream][0], k), lane(model_history[beat.stream][1], k),
                        lane(model_history[beat.stream][2], k), lane(sample, k), mu);
      end
      model_history[beat.stream][0] = model_history[beat.stream][1];
      model_history[beat.stream][1] = model_history[beat.stream][2];
      model_history[beat.stream][2] = sample;

      // phase accumulator
      if (load && n == 0) begin
        theta = model_phase[beat.stream] + model_adj[c];
        model_phase[beat.stream] = model_phase[beat.stream] + model_step[c];
        model_frequency[beat.stream] = {model_word[c].frequency, 16'h0000}
                                     + {{16{model_word[c].rate[31]}}, model_word[c].rate};
      end else begin
        theta = model_phase[beat.stream];
        model_phase[beat.stream] = model_phase[beat.stream] + model_frequency[beat.stream][47:16];
        model_frequency[beat.stream] = model_frequency[beat.stream]
                                     + {{16{model_word[c].rate[31]}}, model_word[c].rate};
      end

      // rotator
      sine_cosine(theta, sine, cosine);
      rotated[n][0] = sat16((y[0] * cosine - y[1] * sine + 16384) >>> 15);
      rotated[n][1] = sat16((y[0] * sine + y[1] * cosine + 16384) >>> 15);
    end

    data = {16'(rotated[1][1]), 16'(rotated[1][0]), 16'(rotated[0][1]), 16'(rotated[0][0])};
    advance = whole_advance(model_word[c].advance);
  endtask

  // carrier word queues, kept as the slot controller keeps them

  corr_word_t queue [2][$];
  bit         push_request = 0;
  corr_word_t push_words [2];
  logic [1:0] queue_valid_before;

  initial begin
    ul_word_valid = 2'b00;
    ul_word[0] = '0;
    ul_word[1] = '0;
  end

  always @(posedge clk_core) begin
    queue_valid_before <= ul_word_valid;
    for (int c = 0; c < 2; c++) begin
      outcome_t outcome;
      if (ul_word_pop[c]) begin
        if (queue[c].size() == 0) begin
          $display("ERROR: carrier %0d popped an empty queue", c);
          errors++;
        end else begin
          outcome.late = 0;
          outcome.word = queue[c].pop_front();
          outcomes[c].push_back(outcome);
        end
      end
      if (ev_ul_late[c]) begin
        seen_late[c]++;
        if (queue_valid_before[c]) begin
          $display("ERROR: UL_LATE of carrier %0d with a word in its queue", c);
          errors++;
        end
        outcome.late = 1;
        outcome.word = '0;
        outcomes[c].push_back(outcome);
      end
      if (push_request) begin
        if (queue[c].size() == 2) begin
          void'(queue[c].pop_front());
        end
        queue[c].push_back(push_words[c]);
      end
    end
    if (ev_adv_range) begin
      seen_range++;
    end
    if (rst_core) begin
      queue[0].delete();
      queue[1].delete();
    end
    push_request = 0;

    // the head is a register of the slot controller
    for (int c = 0; c < 2; c++) begin
      ul_word_valid[c] <= queue[c].size() != 0;
      ul_word[c] <= (queue[c].size() != 0) ? queue[c][0] : '0;
    end
  end

  // random correction word
  function automatic corr_word_t random_word();
    corr_word_t word;
    int         whole;
    whole = $urandom_range(0, 9) == 0 ? $urandom_range(0, 200) - 100 : $urandom_range(0, 128) - 64;
    word.advance = {16'(whole), 16'($urandom())};
    case ($urandom_range(0, 3))
      0: word.frequency = $urandom();
      1: word.frequency = 32'($urandom_range(0, 2000000)) - 32'd1000000;
      2: word.frequency = '0;
      default: word.frequency = 32'h8000_0000 + 32'($urandom_range(0, 255));
    endcase
    word.rate = ($urandom_range(0, 3) == 0) ? $urandom() : 32'($urandom_range(0, 20000)) - 32'd10000;
    return word;
  endfunction

  // push both carriers' words now and then
  bit pushes_enabled = 1;

  event tuser_accepted;

  task automatic push_pair();
    if (pushes_enabled && !rst_core) begin
      push_words[0] = random_word();
      push_words[1] = random_word();
      push_request = 1;
    end
  endtask

  // Half of the pushes land within two cycles of a take, some into a full queue.
  initial begin
    int wait_cycles;
    forever begin
      wait_cycles = $urandom_range(20, 160);
      repeat (wait_cycles) @(negedge clk_core);
      if ($urandom_range(0, 1) == 0) begin
        @(tuser_accepted);
        repeat ($urandom_range(0, 2)) @(negedge clk_core);
        @(negedge clk_core);
        push_pair();
        if ($urandom_range(0, 1) == 0) begin
          @(negedge clk_core);
          push_pair();
        end
      end else begin
        push_pair();
      end
    end
  end

  // baseband source

  bit          source_enabled = 0;
  int          gap_percent = 10;
  int          slot_rotations = 4;
  int          rotation = 0;
  logic [1:0]  source_stream = 2'd0;

  function automatic logic [31:0] random_sample();
    case ($urandom_range(0, 7))
      0: return {$urandom_range(0, 1) ? 16'h8000 : 16'h7fff, $urandom_range(0, 1) ? 16'h8000 : 16'h7fff};
      1: return {16'($urandom_range(0, 64) - 32), 16'($urandom_range(0, 64) - 32)};
      default: return $urandom();
    endcase
  endfunction

  always @(posedge clk_div2) begin
    beat_t beat;
    if (bb_ul_tvalid && bb_ul_tready) begin
      beat.stream = bb_ul_tdest;
      beat.tuser = bb_ul_tuser;
      beat.data = bb_ul_tdata;
      sent.push_back(beat);
      if (bb_ul_tuser) begin
        -> tuser_accepted;
      end
      if (bb_ul_tdest != model_expected_stream) begin
        expected_interleave++;
      end
      model_expected_stream = bb_ul_tdest + 2'd1;
    end
    if (!bb_ul_tvalid || bb_ul_tready) begin
      if (source_enabled && !rst_core && $urandom_range(0, 99) >= gap_percent) begin
        bb_ul_tvalid <= 1'b1;
        bb_ul_tdata <= {random_sample(), random_sample()};
        if ($urandom_range(0, 199) == 0) begin
          bb_ul_tdest <= 2'($urandom());
          bb_ul_tuser <= 1'b0;
        end else begin
          bb_ul_tdest <= source_stream;
          bb_ul_tuser <= rotation == 0;
          if (source_stream == 2'd3) begin
            rotation = (rotation + 1 >= slot_rotations) ? 0 : rotation + 1;
            if (rotation == 0) begin
              slot_rotations = $urandom_range(0, 9) == 0 ? 1 : $urandom_range(2, 12);
            end
          end
          source_stream = source_stream + 2'd1;
        end
      end else begin
        bb_ul_tvalid <= 1'b0;
      end
    end
  end

  // check the FIFO writes and model the fill

  int  fill [4];
  bit  drain_enabled = 1;
  int  drain_credit = 0;
  int  ready_low_cycles = 0;
  int  max_fill = 0;
  int  rf_reset_edges = 0;

  always @(posedge clk_div2) begin
    logic [63:0] data;
    logic [7:0]  advance;
    beat_t       beat;
    int          next_fill [4];
    int          level;

    if (ev_interleave) begin
      seen_interleave++;
    end
    if (!bb_ul_tready && !rst_core && !rst_rf_core) begin
      ready_low_cycles++;
    end

    for (int s = 0; s < 4; s++) begin
      next_fill[s] = fill[s];
    end

    // the FIFO ignores a write on the edge at which its reset arrives
    rf_reset_edges = rst_rf_core ? rf_reset_edges + 1 : 0;

    if (ul_wr_valid) begin
      if (rf_reset_edges > 1) begin
        $display("ERROR: FIFO write while the FIFO is in reset");
        errors++;
      end
      if (sent.size() == 0) begin
        $display("ERROR: FIFO write with no beat outstanding");
        errors++;
      end else begin
        model_beat(data, advance, beat);
        if (ul_wr_stream != beat.stream || ul_wr_data !== data || ul_wr_first != beat.tuser
            || (beat.tuser && ul_wr_advance != advance)) begin
          $display("ERROR: word %0d stream %0d: got stream %0d data %h first %b advance %0d, expected data %h first %b advance %0d",
                   words_checked, beat.stream, ul_wr_stream, ul_wr_data, ul_wr_first, $signed(ul_wr_advance),
                   data, beat.tuser, $signed(advance));
          errors++;
        end
        words_checked++;
      end
      next_fill[ul_wr_stream]++;
    end

    // drain two words per stream every nine cycles
    if (drain_enabled) begin
      drain_credit += 2;
      if (drain_credit >= 9) begin
        drain_credit -= 9;
        for (int s = 0; s < 4; s++) begin
          if (next_fill[s] > 0) next_fill[s]--;
        end
      end
    end
    if (rst_rf_core || rst_core) begin
      for (int s = 0; s < 4; s++) next_fill[s] = 0;
    end

    level = 0;
    for (int s = 0; s < 4; s++) begin
      if (fill[s] > level) level = fill[s];
      if (next_fill[s] > max_fill) max_fill = next_fill[s];
      if (next_fill[s] > UL_FILL_LIMIT) begin
        $display("ERROR: stream %0d FIFO holds %0d words", s, next_fill[s]);
        errors++;
      end
      fill[s] <= next_fill[s];
    end
    ul_level <= 8'(level);
  end

  // test sequence

  task automatic wait_idle();
    source_enabled = 0;
    repeat (80) @(posedge clk_core);
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core = 1'b1;
    #1;
    if (bb_ul_tready) begin
      $display("ERROR: bb_ul_tready high in core reset");
      errors++;
    end
    repeat (12) @(negedge clk_core);
    model_reset();
    rst_core = 1'b0;
  endtask

  initial begin
    int ready_low_before;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beats=%d", beat_target));
    void'($urandom(seed));
    model_reset();
    $display("ul_corrector_tb: seed %0d, %0d beats per phase", seed, beat_target);

    core_reset();
    repeat (4) @(negedge clk_core);

    $display("phase 1: random traffic, words and slots");
    source_enabled = 1;
    gap_percent = 10;
    wait (words_checked >= beat_target);
    $display("  %0d words checked, %0d loads, late %0d/%0d, range %0d, interleave %0d",
             words_checked, loads_seen, expected_late[0], expected_late[1], expected_range, expected_interleave);

    $display("phase 2: full rate against a stalled RF side");
    ready_low_before = ready_low_cycles;
    gap_percent = 0;
    drain_enabled = 0;
    repeat (1500) @(posedge clk_div2);
    if (ready_low_cycles == ready_low_before) begin
      $display("ERROR: bb_ul_tready never fell with the FIFOs full");
      errors++;
    end
    $display("  largest fill %0d words, tready low for %0d cycles", max_fill, ready_low_cycles - ready_low_before);
    drain_enabled = 1;
    gap_percent = 5;
    repeat (1500) @(posedge clk_div2);

    $display("phase 3: RF reset with words in flight");
    @(negedge clk_core);
    source_enabled = 0;
    rst_rf_core = 1'b1;
    repeat (3) @(posedge clk_div2);
    #1;
    if (bb_ul_tready) begin
      $display("ERROR: bb_ul_tready high with the FIFO in reset");
      errors++;
    end
    source_enabled = 1;
    repeat (40) @(posedge clk_div2);
    if (bb_ul_tready) begin
      $display("ERROR: bb_ul_tready rose with the FIFO in reset");
      errors++;
    end

    // the words in flight were dropped, but they still moved the stream state
    $display("  %0d words dropped in reset", sent.size());
    if (sent.size() == 0) begin
      $display("ERROR: no word was in flight at the RF reset");
      errors++;
    end
    while (sent.size() != 0) begin
      logic [63:0] dropped_data;
      logic [7:0]  dropped_advance;
      beat_t       dropped_beat;
      model_beat(dropped_data, dropped_advance, dropped_beat);
    end
    @(negedge clk_core);
    rst_rf_core = 1'b0;
    repeat (1000) @(posedge clk_div2);

    $display("phase 4: core reset with beats offered, then a slot start from reset");
    wait_idle();
    source_enabled = 1;
    core_reset();

    // start a slot in every stream with words waiting, so that the reset history meets a fraction
    source_enabled = 0;
    @(negedge clk_core);
    push_pair();
    repeat (4) @(negedge clk_core);
    rotation = 0;
    source_stream = 2'd0;
    source_enabled = 1;
    source_enabled = 1;
    gap_percent = 20;
    repeat (3000) @(posedge clk_div2);
    wait_idle();

    for (int c = 0; c < 2; c++) begin
      if (outcomes[c].size() != 0) begin
        $display("ERROR: carrier %0d has %0d takes that no tuser beat used", c, outcomes[c].size());
        errors++;
      end
    end
    if (sent.size() != 0) begin
      $display("ERROR: %0d beats never reached the FIFO", sent.size());
      errors++;
    end
    if (seen_late[0] != expected_late[0] || seen_late[1] != expected_late[1]) begin
      $display("ERROR: UL_LATE events %0d/%0d, expected %0d/%0d", seen_late[0], seen_late[1],
               expected_late[0], expected_late[1]);
      errors++;
    end
    if (seen_range != expected_range) begin
      $display("ERROR: ADV_RANGE events %0d, expected %0d", seen_range, expected_range);
      errors++;
    end
    if (seen_interleave != expected_interleave) begin
      $display("ERROR: INTERLEAVE events %0d, expected %0d", seen_interleave, expected_interleave);
      errors++;
    end
    if (loads_seen == 0 || expected_late[0] == 0 || expected_range == 0 || expected_interleave == 0) begin
      $display("ERROR: a case was not reached (loads %0d, late %0d, range %0d, interleave %0d)",
               loads_seen, expected_late[0], expected_range, expected_interleave);
      errors++;
    end

    $display("%0d words checked, %0d loads, %0d errors", words_checked, loads_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
