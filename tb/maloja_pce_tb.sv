// Maloja-PCE top-level testbench

module maloja_pce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import maloja_pkg::*;
  import maloja_ref_pkg::*;

  // register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_SLOT_PERIOD = 'h03;
  localparam int REG_BASE_ADVANCE = 'h07;
  localparam int REG_LOOP_GAIN = 'h09;
  localparam int REG_K_F_UL_A = 'h0A;
  localparam int REG_K_F_DL_A = 'h0C;
  localparam int REG_CRC_ERRORS = 'h10;
  localparam int REG_FRAME_ERRORS = 'h11;
  localparam int REG_GNSS_DROPS = 'h12;
  localparam int REG_ADV_REPORT = 'h14;
  localparam int REG_TRACK = 'h17;
  localparam int REG_PEAK = 'h19;
  localparam int REG_MANUAL = 'h20;
  localparam int REG_MANUAL_DL_A_FREQUENCY = 'h27;
  localparam int REG_WORD = 'h30;
  localparam int REG_GNSS = 'h40;
  localparam int REG_SYNC = 'h100;
  localparam int REG_EPHEMERIS = 'h1000;

  // CONTROL bits
  localparam logic [2:0] CONTROL_MANUAL = 3'b001;
  localparam logic [2:0] CONTROL_LOOPS = 3'b010;
  localparam logic [2:0] CONTROL_HOLD = 3'b100;

  localparam int SLOT_SHORT = 4608;
  localparam int DL_LATENCY = 16;
  localparam int PROP_CYCLES = 695;
  localparam int MANUAL_EDGES = 11;
  localparam int UL_START_WORDS = 40;
  localparam int UL_FILL_WORDS = 80;
  localparam int THROTTLE_FLOOR = 60;
  localparam int EARLIEST_WRITE = -64;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out = '0;
  logic         bb_clk = '0;
  logic         bb_slot = '0;
  logic [63:0]  bb_ul_tdata = '0;
  logic [1:0]   bb_ul_tdest = '0;
  logic         bb_ul_tuser = 1'b0;
  logic         bb_ul_tvalid = 1'b0;
  logic         bb_ul_tready = '0;
  logic [63:0]  bb_dl_tdata = '0;
  logic [1:0]   bb_dl_tdest = '0;
  logic         bb_dl_tuser = '0;
  logic         bb_dl_tvalid = '0;
  logic         bb_dl_tready = 1'b1;
  logic [31:0]  cfg_data = '0;
  logic         cfg_last = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready = '0;
  logic [31:0]  cfg_rsp_data = '0;
  logic         cfg_rsp_valid = '0;
  logic         cfg_rsp_ready = 1'b1;
  logic         clk_rf = 1'b0;
  logic         rf_rst_n = 1'b0;
  logic [127:0] rf_dl_data = '0;
  logic         rf_dl_valid = 1'b0;
  logic [127:0] rf_ul_data = '0;
  logic         rf_ul_valid = '0;
  logic         clk_gnss = 1'b0;
  logic         gnss_rst_n = 1'b0;
  logic [31:0]  gnss_data = '0;
  logic         gnss_last = 1'b0;
  logic         gnss_valid = 1'b0;
  logic         gnss_ready = '0;

  maloja_pce dut (.*);

  // run control
  string   test_name;
  int      seed = 0;
  real     core_period = 0.0;
  real     rf_half = 0.0;
  real     gnss_half = 0.0;
  real     rf_phase = 0.0;
  real     rf_slip = 0.0;
  real     gnss_phase = 0.0;
  int      errors = 0;
  string   first_error;
  bit      check_async = 0;
  bit      started = 0;

  bit error_kinds [string];

  // print the first errors and the first of each kind
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int c = 0; c < message.len() && kind.len() < 32; c++)
      if (message[c] < "0" || message[c] > "9")
        kind = {kind, message.substr(c, c)};
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40 || !error_kinds.exists(kind))
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    error_kinds[kind] = 1;
  endfunction

  function automatic void say(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // edge counters
  longint  core_edges = 0;
  longint  bb_edges = 0;
  longint  rf_edges = 0;
  realtime t_core = 0.0;
  realtime t_bb = 0.0;
  realtime t_rf = 0.0;
  realtime t_gnss = 0.0;
  realtime t_rst_fall = -1.0;
  realtime t_rf_rst_fall = -1.0;
  realtime t_gnss_rst_fall = -1.0;
  realtime t_rst_rise = 0.0;

  always @(posedge clk_core) begin
    core_edges++;
    t_core = $realtime;
  end

  always @(posedge clk_gnss) begin
    t_gnss = $realtime;
  end

  function automatic longint to_cycles(realtime span);
    return longint'(span / core_period);
  endfunction

  task automatic wait_cycles(int cycles);
    if (cycles > 1)
      #(core_period * real'(cycles - 1));
    @(posedge clk_core);
  endtask

  // Shadow registers and expected status

  logic [31:0] shadow [int];
  logic [8:0]  status_expected = '0;
  logic [8:0]  status_allowed = '0;
  int          crc_errors_expected = 0;
  int          frame_errors_expected = 0;

  function automatic logic [31:0] reset_value(int address);
    case (address)
      REG_ID: return 32'h4D504345;
      REG_CONTROL: return 32'h1;
      REG_SLOT_PERIOD: return 32'd1105920;
      'h04: return 32'd4294967;
      'h06: return 32'd17476;
      'h0A: return 32'd30257502;
      'h0B: return 32'd30410318;
      'h0C: return -32'sd33161000;
      'h0D: return -32'sd33313815;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] shadow_get(int address);
    if (shadow.exists(address))
      return shadow[address];
    return reset_value(address);
  endfunction

  function automatic corr_word_t manual_word(int index);
    corr_word_t word;
    word.advance = shadow_get(REG_MANUAL + 3 * index);
    word.frequency = shadow_get(REG_MANUAL + 3 * index + 1);
    word.rate = shadow_get(REG_MANUAL + 3 * index + 2);
    return word;
  endfunction

  // Slot strobes

  realtime      strobe_time [$];
  longint       strobe_edges [$];
  logic [383:0] strobe_words [$];
  bit           strobe_manual [$];
  longint       strobe_period [$];
  bit           strobe_computed [$];
  bit           bb_slot_seen = 0;
  int           strobe_count = 0;

  function automatic corr_word_t strobe_word(int index, int word);
    logic [383:0] all;
    all = strobe_words[index];
    return all[96 * word +: 96];
  endfunction

  function automatic void observe_strobe();
    int      index;
    longint  interval;
    logic [383:0] words;
    index = strobe_time.size();
    strobe_count = index + 1;
    strobe_time.push_back($realtime - 2.0 * core_period);
    strobe_edges.push_back(bb_edges - 1);
    for (int w = 0; w < 4; w++)
      words[96 * w +: 96] = manual_word(w);
    strobe_words.push_back(words);
    strobe_manual.push_back(shadow_get(REG_CONTROL) & 1);
    strobe_period.push_back(shadow_get(REG_SLOT_PERIOD));
    strobe_computed.push_back(1'b0);
    ul_arrival_strobe.push_back(index);
    ul_arrival_edge.push_back(strobe_edges[index] + (strobe_manual[index] ? MANUAL_EDGES : 2 * PROP_CYCLES + 1));
    if (index >= 1) begin
      interval = to_cycles(strobe_time[index] - strobe_time[index - 1]);
      if (interval != strobe_period[index - 1])
        fail($sformatf("slot %0d lasted %0d clk_core cycles, SLOT_PERIOD was %0d", index - 1, interval,
                       strobe_period[index - 1]));
    end
  endfunction

  // check that bb_slot rises with bb_clk
  always @(posedge bb_slot) begin
    if (check_async && $realtime != t_bb)
      fail("bb_slot rose without a bb_clk rising edge");
  end

  // Uplink reference: word latch, Farrow, phase accumulator, rotator

  corr_word_t   ul_waiting [2];
  bit           ul_waiting_valid [2];
  bit           ul_waiting_known [2];
  int           ul_arrival_strobe [$];
  longint       ul_arrival_edge [$];
  corr_word_t   ul_current [2];
  bit           ul_current_known [2];
  bit           ul_fresh [2];
  bit [1:0]     ul_flag [2];
  logic [31:0]  ul_adj [2];
  logic [31:0]  ul_step [2];
  longint       ul_history_i [4][3];
  longint       ul_history_q [4][3];
  logic [31:0]  ul_phase [4];
  logic [47:0]  ul_freq [4];
  int           ul_expect_stream = 0;
  bit           ul_discard = 0;
  logic [31:0]  ul_fifo [4][$];
  longint       ul_words [4];
  longint       ul_bundle_position [2][$];
  longint       ul_bundle_advance [2][$];
  longint       ul_beats = 0;
  longint       ul_fill_max = 0;
  bit           ul_check_fill = 0;
  longint       ul_throttle_fill = 0;
  longint       ul_throttles = 0;
  longint       ul_throttles_low = 0;

  function automatic void ul_reset_model();
    ul_arrival_strobe.delete();
    ul_arrival_edge.delete();
    for (int c = 0; c < 2; c++) begin
      ul_waiting_valid[c] = 0;
      ul_waiting_known[c] = 1;
      ul_current[c] = '0;
      ul_current_known[c] = 1;
      ul_fresh[c] = 0;
      ul_flag[c] = 2'b11;
      ul_adj[c] = '0;
      ul_step[c] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 3; h++) begin
        ul_history_i[s][h] = 0;
        ul_history_q[s][h] = 0;
      end
      ul_phase[s] = '0;
      ul_freq[s] = '0;
    end
    ul_expect_stream = 0;
  endfunction

  function automatic void ul_new_epoch();
    for (int s = 0; s < 4; s++) begin
      ul_fifo[s].delete();
      ul_words[s] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      ul_bundle_position[c].delete();
      ul_bundle_advance[c].delete();
    end
  endfunction

  // The words of a strobe reach the word latch MANUAL_EDGES bb_clk edges after a manual strobe, or
  // once the computation ends. A tuser beat taken on that edge or later finds them.
  function automatic void ul_take_arrivals();
    while (ul_arrival_edge.size() > 0 && ul_arrival_edge[0] <= bb_edges) begin
      void'(ul_arrival_edge.pop_front());
      ul_push_words(ul_arrival_strobe.pop_front());
    end
  endfunction

  // replace the waiting uplink words with those of strobe index
  function automatic void ul_push_words(int index);
    for (int c = 0; c < 2; c++) begin
      ul_waiting[c] = strobe_word(index, c);
      ul_waiting_valid[c] = 1;
      ul_waiting_known[c] = strobe_manual[index];
      if (strobe_manual[index] && !advance_in_range(strobe_word(index, c).advance))
        status_allowed[ST_ADV_RANGE] = 1'b1;
    end
  endfunction

  function automatic void ul_latch(int carrier);
    longint previous;
    longint change;
    corr_word_t word;
    if (!ul_waiting_valid[carrier]) begin
      ul_fresh[carrier] = 0;
      status_expected[carrier == 0 ? ST_UL_LATE_A : ST_UL_LATE_B] = 1'b1;
      return;
    end
    word = ul_waiting[carrier];
    ul_waiting_valid[carrier] = 0;
    previous = integer_advance(ul_current[carrier].advance);
    ul_current[carrier] = word;
    ul_current_known[carrier] = ul_waiting_known[carrier];
    ul_fresh[carrier] = 1;
    change = integer_advance(word.advance) - previous;
    ul_adj[carrier] = 32'(-change * longint'(word.frequency));
    ul_step[carrier] = word.frequency + ul_adj[carrier];
    if (!advance_in_range(word.advance))
      status_expected[ST_ADV_RANGE] = 1'b1;
  endfunction

  function automatic logic [31:0] ul_sample(int stream, logic [31:0] x, bit load);
    int          carrier;
    corr_word_t  word;
    longint      mu;
    longint      yi;
    longint      yq;
    logic [31:0] theta;
    logic [47:0] rate;
    carrier = stream >> 1;
    word = ul_current[carrier];
    mu = longint'(word.advance[15:0]);

    // interpolate
    yi = farrow(ul_history_i[stream][2], ul_history_i[stream][1], ul_history_i[stream][0], sample_i(x), mu);
    yq = farrow(ul_history_q[stream][2], ul_history_q[stream][1], ul_history_q[stream][0], sample_q(x), mu);
    ul_history_i[stream][2] = ul_history_i[stream][1];
    ul_history_i[stream][1] = ul_history_i[stream][0];
    ul_history_i[stream][0] = sample_i(x);
    ul_history_q[stream][2] = ul_history_q[stream][1];
    ul_history_q[stream][1] = ul_history_q[stream][0];
    ul_history_q[stream][0] = sample_q(x);

    // advance the phase
    rate = {{16{word.rate[31]}}, word.rate};
    if (load) begin
      theta = ul_phase[stream] + ul_adj[carrier];
      ul_phase[stream] = ul_phase[stream] + ul_step[carrier];
      ul_freq[stream] = {word.frequency, 16'h0} + rate;
    end else begin
      theta = ul_phase[stream];
      ul_phase[stream] = ul_phase[stream] + ul_freq[stream][47:16];
      ul_freq[stream] = ul_freq[stream] + rate;
    end

    return rotate(pack_sample(yi, yq), theta, 1'b0);
  endfunction

  function automatic void ul_accept_beat(int stream, logic [63:0] data, bit tuser);
    int carrier;
    bit load;
    logic [31:0] y0;
    logic [31:0] y1;
    carrier = stream >> 1;
    ul_beats++;

    // check the rotation
    if (stream != ul_expect_stream)
      status_expected[ST_INTERLEAVE] = 1'b1;
    ul_expect_stream = (stream + 1) % 4;

    // latch the carrier word
    load = 0;
    if (tuser) begin
      if (ul_flag[carrier][stream & 1]) begin
        ul_latch(carrier);
        ul_flag[carrier] = 2'b00;
      end
      ul_flag[carrier][stream & 1] = 1'b1;
      load = ul_fresh[carrier];
    end

    y0 = ul_sample(stream, data[31:0], load);
    y1 = ul_sample(stream, data[63:32], 1'b0);
    if (ul_discard)
      return;

    // record the FIFO word and the advance bundle
    if (tuser && (stream & 1) == 0) begin
      ul_bundle_position[carrier].push_back(2 * ul_words[stream]);
      ul_bundle_advance[carrier].push_back(integer_advance(ul_current[carrier].advance));
    end
    ul_fifo[stream].push_back(y0);
    ul_fifo[stream].push_back(y1);
    ul_words[stream]++;
    if (ul_check_fill && ul_fifo[stream].size() / 2 > ul_fill_max)
      ul_fill_max = ul_fifo[stream].size() / 2;
  endfunction

  // The bench's fill runs about 12 words below the design's, which counts against the published read
  // pointer. A throttle far below the limit shows a published pointer that lags or jumps back.
  function automatic void ul_note_throttle();
    longint fill;
    fill = 0;
    for (int s = 0; s < 4; s++)
      if (ul_fifo[s].size() / 2 > fill)
        fill = ul_fifo[s].size() / 2;
    if (ul_throttles == 0 || fill < ul_throttle_fill)
      ul_throttle_fill = fill;
    ul_throttles++;
    if (fill < THROTTLE_FLOOR)
      ul_throttles_low++;
  endfunction

  // L1 uplink source

  bit          l1_on = 0;
  bit          l1_paced = 1;
  bit          l1_offered = 0;
  bit          l1_restart = 0;
  int          l1_mode = 0;
  int          l1_amplitude = 20000;
  longint      l1_origin = 0;
  longint      l1_beat = 0;
  int          l1_stream = 0;
  int          l1_rotation = 0;
  int          l1_slot_length = 0;
  int          l1_plan [$];
  int          l1_next_target = -1;
  bit          l1_balance = 0;
  longint      l1_slots = 0;
  int          l1_force_stream = -1;

  function automatic longint l1_due(longint beat);
    return (9 * beat) / 8;
  endfunction

  function automatic void l1_reanchor();
    l1_origin = bb_edges - l1_due(l1_beat);
  endfunction

  function automatic logic [31:0] l1_make_sample();
    longint i;
    longint q;
    if (l1_mode == 1) begin
      i = 12000;
      q = 0;
    end else begin
      i = longint'($urandom % (2 * l1_amplitude + 1)) - l1_amplitude;
      q = longint'($urandom % (2 * l1_amplitude + 1)) - l1_amplitude;
    end
    return pack_sample(i, q);
  endfunction

  // choose the next slot length for the FIFO test
  function automatic int l1_length_for_target();
    int address;
    int length;
    realtime phase;
    address = int'(ul_words[0] % 128);
    length = 512 + ((l1_next_target - address - 512) % 128 + 128) % 128;
    if (length > 576)
      length -= 128;
    if (l1_balance && strobe_time.size() > 0) begin
      phase = $realtime - strobe_time[$];
      if (phase < 1900.0 * core_period)
        length += 128;
      else if (phase > 2700.0 * core_period)
        length -= 128;
    end
    return length;
  endfunction

  function automatic void l1_start_slot();
    l1_rotation = 0;
    if (l1_plan.size() > 0)
      l1_slot_length = l1_plan.pop_front();
    else if (l1_next_target >= 0)
      l1_slot_length = l1_length_for_target();
    else
      l1_slot_length = 512;
    l1_slots++;
  endfunction

  function automatic void l1_offer();
    logic [63:0] data;
    bit tuser;
    if (l1_stream == 0 && l1_rotation >= l1_slot_length)
      l1_start_slot();
    tuser = (l1_rotation == 0);
    data = {l1_make_sample(), l1_make_sample()};
    bb_ul_tdata <= data;
    bb_ul_tdest <= 2'(l1_force_stream >= 0 ? l1_force_stream : l1_stream);
    bb_ul_tuser <= tuser;
    bb_ul_tvalid <= 1'b1;
    l1_offered = 1;
    l1_force_stream = -1;
    l1_beat++;
    l1_stream = (l1_stream + 1) % 4;
    if (l1_stream == 0)
      l1_rotation++;
  endfunction

  // begin a fresh slot at stream 0
  function automatic void l1_begin(int first_length);
    l1_stream = 0;
    l1_rotation = 0;
    l1_slot_length = first_length;
    l1_slots++;
  endfunction

  // Probe beats
  // A probe beat is offered for one bb_clk edge while L1 is off, and it must be taken there. It
  // bypasses the uplink model, so the model's waiting words are not taken by it.
  longint probe_edges [$];
  bit     probe_offered = 0;
  int     probe_stream = 0;

  function automatic void probe_offer();
    void'(probe_edges.pop_front());
    bb_ul_tdata <= {l1_make_sample(), l1_make_sample()};
    bb_ul_tdest <= 2'(probe_stream);
    bb_ul_tuser <= 1'b1;
    bb_ul_tvalid <= 1'b1;
    probe_offered = 1;
    probe_stream = (probe_stream + 1) % 4;
  endfunction

  // schedule one rotation of tuser beats, stream 0 at the given edge
  function automatic void probe_rotation(longint first);
    for (int s = 0; s < 4; s++)
      probe_edges.push_back(first + s);
  endfunction

  // RF uplink checker

  longint rf_position [2];
  longint rf_offset [2];
  int     rf_zeros [2];
  bit     rf_running = 0;
  bit     rf_flush = 0;
  int     rf_flush_edges = 0;
  longint rf_valid_cycles = 0;
  longint rf_stops = 0;
  longint rf_clamps = 0;
  bit     ul_data_check = 1;
  longint ul_mismatches [2];
  bit     phase_check = 0;
  real    phase_last [2];
  int     phase_gap [2];
  bit     phase_have [2];
  longint phase_checked = 0;

  function automatic void rf_reset_checker();
    for (int c = 0; c < 2; c++) begin
      ul_mismatches[c] = 0;
      rf_position[c] = 0;
      rf_offset[c] = 0;
      rf_zeros[c] = 0;
      phase_have[c] = 0;
    end
    rf_running = 0;
  endfunction

  function automatic bit rf_match(int carrier, longint skip, logic [127:0] data);
    for (int p = 0; p < 2; p++) begin
      int s;
      s = 2 * carrier + p;
      if (ul_fifo[s].size() <= skip)
        return 0;
      if (ul_fifo[s][skip] != data[32 * s +: 32])
        return 0;
    end
    return 1;
  endfunction

  function automatic void rf_pop(int carrier, longint count);
    for (int p = 0; p < 2; p++)
      for (longint k = 0; k < count; k++)
        void'(ul_fifo[2 * carrier + p].pop_front());
    rf_position[carrier] += count;
  endfunction

  function automatic void phase_sample(int carrier, logic [31:0] sample);
    real angle;
    real step;
    real expected;
    real difference;
    real two_pi;
    two_pi = 6.283185307179586;
    if (sample == 32'h0) begin
      phase_gap[carrier]++;
      return;
    end
    angle = $atan2(real'(sample_q(sample)), real'(sample_i(sample)));
    if (phase_have[carrier]) begin
      step = real'($signed(ul_current[carrier].frequency)) / 4294967296.0 * two_pi;
      expected = step * real'(phase_gap[carrier] + 1);
      difference = angle - phase_last[carrier] - expected;
      difference = difference - two_pi * $floor(difference / two_pi + 0.5);
      if (difference > 0.0075 || difference < -0.0075)
        fail($sformatf("carrier %0d phase jumps by %0.4f rad at the RF port after %0d zero samples", carrier,
                       difference, phase_gap[carrier]));
      phase_checked++;
    end
    phase_last[carrier] = angle;
    phase_have[carrier] = 1;
    phase_gap[carrier] = 0;
  endfunction

  // check one sample of a retard gap
  function automatic void rf_check_zero(int carrier, logic [127:0] data);
    rf_zeros[carrier]--;
    for (int p = 0; p < 2; p++)
      if (data[32 * (2 * carrier + p) +: 32] != 32'h0) begin
        ul_mismatches[carrier]++;
        fail($sformatf("stream %0d sent %h during a retard gap, expected zero", 2 * carrier + p,
                       data[32 * (2 * carrier + p) +: 32]));
      end
    if (phase_check)
      phase_sample(carrier, 32'h0);
  endfunction

  function automatic void rf_check_carrier(int carrier, logic [127:0] data);
    longint change;
    longint skip;
    bit     found;
    logic [31:0] expected [2];

    // send zero samples during a retard
    if (rf_zeros[carrier] > 0) begin
      rf_check_zero(carrier, data);
      return;
    end

    // apply an advance bundle
    while (ul_bundle_position[carrier].size() > 0 && ul_bundle_position[carrier][0] < rf_position[carrier]) begin
      fail($sformatf("carrier %0d passed the slot start at sample %0d without its advance", carrier,
                     ul_bundle_position[carrier][0]));
      void'(ul_bundle_position[carrier].pop_front());
      void'(ul_bundle_advance[carrier].pop_front());
    end
    if (ul_bundle_position[carrier].size() > 0 && ul_bundle_position[carrier][0] == rf_position[carrier]) begin
      change = ul_bundle_advance[carrier][0] - rf_offset[carrier];
      void'(ul_bundle_position[carrier].pop_front());
      void'(ul_bundle_advance[carrier].pop_front());
      if (change < 0) begin
        rf_offset[carrier] += change;
        rf_zeros[carrier] = int'(-change);
        say($sformatf("carrier %0d retards %0d samples at sample %0d", carrier, -change, rf_position[carrier]));
        rf_check_zero(carrier, data);
        return;
      end
      if (change > 0) begin
        skip = change;
        found = rf_match(carrier, skip, data);
        while (!found && skip > 0) begin
          skip--;
          found = rf_match(carrier, skip, data);
        end
        if (!found) begin
          ul_mismatches[carrier]++;
          fail($sformatf("carrier %0d: no skip of 0 to %0d samples matches the RF data at sample %0d", carrier,
                         change, rf_position[carrier]));
          skip = change;
        end else if (skip != change) begin
          rf_clamps++;
          status_expected[ST_ADV_CLAMP] = 1'b1;
          phase_have[carrier] = 0;
          say($sformatf("carrier %0d advance of %0d samples clamped to %0d", carrier, change, skip));
        end else
          say($sformatf("carrier %0d skips %0d samples at sample %0d", carrier, skip, rf_position[carrier]));
        rf_offset[carrier] += skip;
        rf_pop(carrier, skip);
      end
    end

    // compare one sample per stream
    for (int p = 0; p < 2; p++) begin
      int s;
      s = 2 * carrier + p;
      if (ul_fifo[s].size() == 0) begin
        ul_mismatches[carrier]++;
        fail($sformatf("stream %0d: RF sent %h at sample %0d, beyond the data written", s, data[32 * s +: 32],
                       rf_position[carrier]));
        expected[p] = data[32 * s +: 32];
      end else
        expected[p] = ul_fifo[s][0];
      if (ul_data_check && ul_current_known[carrier] && expected[p] != data[32 * s +: 32]) begin
        ul_mismatches[carrier]++;
        fail($sformatf("stream %0d uplink sample %0d: RF sent %h, expected %h", s, rf_position[carrier],
                       data[32 * s +: 32], expected[p]));
      end
    end
    if (phase_check)
      phase_sample(carrier, data[32 * (2 * carrier) +: 32]);
    if (ul_fifo[2 * carrier].size() > 0 && ul_fifo[2 * carrier + 1].size() > 0)
      rf_pop(carrier, 1);
  endfunction

  function automatic void rf_uplink_edge();
    longint fill;
    if (rf_flush) begin
      if (!rf_ul_valid) begin
        rf_flush = 0;
        rf_reset_checker();
        ul_new_epoch();
      end else begin
        rf_flush_edges++;
        if (rf_flush_edges > 4)
          fail("rf_ul_valid stayed high more than four clk_rf edges after a reset");
      end
    end

    if (!rf_ul_valid) begin
      if (rf_running && !rf_flush && rf_rst_n && rst_n) begin
        rf_stops++;
        status_expected[ST_UL_UNDERRUN] = 1'b1;
        say("uplink RF reading stopped on an underrun");
      end
      rf_running = 0;
      return;
    end

    // check the start rule
    if (!rf_running && !rf_flush) begin
      fill = ul_fifo[0].size();
      for (int s = 1; s < 4; s++)
        if (ul_fifo[s].size() < fill)
          fill = ul_fifo[s].size();
      if (fill < 2 * UL_START_WORDS)
        fail($sformatf("uplink RF reading started with %0d samples written ahead, below %0d words", fill,
                       UL_START_WORDS));
      say($sformatf("uplink RF reading starts at sample %0d, %0d samples ahead", rf_position[0], fill));
    end
    rf_running = 1;
    rf_valid_cycles++;
    rf_check_carrier(0, rf_ul_data);
    rf_check_carrier(1, rf_ul_data);
  endfunction

  // RF downlink source

  bit          rf_dl_on = 0;
  int          rf_dl_mode = 0;
  logic [31:0] dl_raw [4][$];
  longint      dl_raw_edge [4][$];
  longint      dl_sent [4];
  int          sync_position [4];
  real         sync_fraction = 0.0;
  real         sync_frequency = 0.0;
  int          sync_amplitude = 6000;
  int          noise_amplitude = 1500;
  bit [1:0]    sync_taps_bench [CORR_TAPS];

  function automatic real sync_tap_value(int k, bit q_part);
    if (k < 0 || k >= CORR_TAPS)
      return 0.0;
    return sync_taps_bench[k][q_part] ? -1.0 : 1.0;
  endfunction

  function automatic logic [31:0] rf_make_sample(int stream);
    longint i;
    longint q;
    int     n;
    real    si;
    real    sq;
    real    angle;
    i = longint'($urandom % (2 * noise_amplitude + 1)) - noise_amplitude;
    q = longint'($urandom % (2 * noise_amplitude + 1)) - noise_amplitude;
    if (rf_dl_mode == 0) begin
      i = longint'($urandom % 40001) - 20000;
      q = longint'($urandom % 40001) - 20000;
    end else begin
      n = int'(dl_sent[stream] % 1024) - sync_position[stream];
      if (n >= 0 && n <= CORR_TAPS) begin
        si = (1.0 - sync_fraction) * sync_tap_value(n, 0) + sync_fraction * sync_tap_value(n - 1, 0);
        sq = (1.0 - sync_fraction) * sync_tap_value(n, 1) + sync_fraction * sync_tap_value(n - 1, 1);
        angle = 6.283185307179586 * sync_frequency * real'(dl_sent[stream]);
        i += longint'(real'(sync_amplitude) * (si * $cos(angle) - sq * $sin(angle)));
        q += longint'(real'(sync_amplitude) * (si * $sin(angle) + sq * $cos(angle)));
      end
    end
    return pack_sample(i, q);
  endfunction

  // Downlink reference: derotator and tracker

  logic [31:0] dl_phase [4];
  logic [47:0] dl_freq [4];
  corr_word_t  dl_word [4];
  bit          dl_word_known [4];
  int          dl_tuser_strobe [4];
  int          dl_expect_stream = 0;
  bit          dl_resync [4];
  longint      dl_resync_edge = 0;
  realtime     dl_reset_time = 0.0;
  bit          dl_drops_allowed = 0;
  bit          trace_dl = 0;
  logic [31:0] dl_saved_phase = '0;
  logic [47:0] dl_saved_freq = '0;
  longint      dl_skipped [4];
  longint      dl_beats = 0;
  longint      dl_samples_window = 0;
  bit          dl_window_open = 0;
  bit          dl_strict_tuser = 0;
  realtime     t_dl_ready_low = -1.0e9;
  logic [31:0] dl_other_frequency [int];

  longint trk_line_i [4][CORR_TAPS];
  longint trk_line_q [4][CORR_TAPS];
  int     trk_index [4];
  longint trk_previous_m [4];
  longint trk_best_m [4];
  int     trk_best_index [4];
  longint trk_best_e [4];
  longint trk_best_l [4];
  bit     trk_need_l [4];
  longint trk_best_c [4][4];
  int     trk_closed [4];
  int     trk_waiting_strobe [4];
  longint peak_expected [4];
  longint trk_result_e [4];
  longint trk_result_l [4];
  longint trk_result_c [4][4];
  longint track_t_expected [2];
  longint track_f_expected [2];
  int     track_count [2];

  // residuals by the strobe that hands them to the propagator
  int     resid_strobe [2][$];
  longint resid_t_log [2][$];
  longint resid_f_log [2][$];

  // every window offered for pairing, with its own terms
  int     window_stream [$];
  int     window_strobe [$];
  longint window_t_log [$];
  longint window_f_log [$];

  // Closes wait here while the bench cannot yet tell the strobe after which their beats were read.
  bit      dl_defer_pairs = 0;
  realtime dl_tuser_since [4];
  int      defer_stream [$];
  int      defer_strobe [$];
  bit      defer_known [$];
  longint  defer_e [$];
  longint  defer_l [$];
  longint  defer_c [$];

  // beats noted for a case that checks their tuser flags
  bit      beat_log_on = 0;
  int      beat_log_stream [$];
  bit      beat_log_tuser [$];
  realtime beat_log_time [$];

  // A tuser beat that the port held back over later strobes cannot take its strobe from the port. The
  // case that holds it sets the strobe of its read here, and the next tuser beat taken uses it once.
  int      dl_held_strobe = -1;

  function automatic void dl_reset_model();
    for (int s = 0; s < 4; s++) begin
      dl_phase[s] = '0;
      dl_freq[s] = '0;
      dl_word[s] = '0;
      dl_word_known[s] = 1;
      dl_tuser_strobe[s] = -1;
      for (int k = 0; k < CORR_TAPS; k++) begin
        trk_line_i[s][k] = 0;
        trk_line_q[s][k] = 0;
      end
      trk_index[s] = -1;
      trk_closed[s] = 0;
      trk_waiting_strobe[s] = -1;
      peak_expected[s] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      track_t_expected[c] = 0;
      track_f_expected[c] = 0;
      track_count[c] = 0;
      resid_strobe[c].delete();
      resid_t_log[c].delete();
      resid_f_log[c].delete();
    end
    window_stream.delete();
    window_strobe.delete();
    window_t_log.delete();
    window_f_log.delete();
    dl_held_strobe = -1;
    dl_other_frequency.delete();
    dl_expect_stream = -1;
  endfunction

  function automatic logic [63:0] dl_expect(int stream, int offset, bit load, output logic [31:0] phase_after,
                                            output logic [47:0] freq_after);
    logic [31:0] phase;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [31:0] theta;
    logic [31:0] y [2];
    corr_word_t  word;
    word = dl_word[stream];
    phase = dl_phase[stream];
    freq = dl_freq[stream];
    rate = {{16{word.rate[31]}}, word.rate};
    for (int j = 0; j < 2; j++) begin
      if (load && j == 0) begin
        theta = phase;
        phase = phase + word.frequency;
        freq = {word.frequency, 16'h0} + rate;
      end else begin
        theta = phase;
        phase = phase + freq[47:16];
        freq = freq + rate;
      end
      y[j] = rotate(dl_raw[stream][offset + j], theta, 1'b1);
    end
    phase_after = phase;
    freq_after = freq;
    return {y[1], y[0]};
  endfunction

  function automatic void trk_close(int stream, bit known);
    if (trk_index[stream] < 0)
      return;
    if (trk_need_l[stream])
      trk_best_l[stream] = 0;
    peak_expected[stream] = (longint'(trk_best_index[stream] & 16'hFFFF) << 16) | (trk_best_m[stream] & 16'hFFFF);
    trk_closed[stream]++;

    // A deferred close leaves trk_result alone, because a partner window that waits to be paired still
    // reads its own stream's results from there.
    if (dl_defer_pairs) begin
      defer_stream.push_back(stream);
      defer_strobe.push_back(dl_tuser_strobe[stream]);
      defer_known.push_back(known);
      defer_e.push_back(trk_best_e[stream]);
      defer_l.push_back(trk_best_l[stream]);
      for (int k = 0; k < 4; k++)
        defer_c.push_back(trk_best_c[stream][k]);
      trk_pair_settled();
    end else begin
      trk_result_e[stream] = trk_best_e[stream];
      trk_result_l[stream] = trk_best_l[stream];
      for (int k = 0; k < 4; k++)
        trk_result_c[stream][k] = trk_best_c[stream][k];
      trk_pair(stream, dl_tuser_strobe[stream]);
    end
  endfunction

  // Settle the waiting closes of a stream at its later beats. A second tuser beat after the same observed
  // strobe shows that the earlier one was read before that strobe, and so was every beat ahead of it,
  // because beats leave in the order of their reads. A beat without tuser settles the close only once it
  // comes too late to have been read before the strobe, because the next word of a stream can also be
  // read just ahead of it. The tuser beat that settles an earlier one was itself read after the strobe.
  function automatic bit trk_resolve(int stream, bit tuser, int strobe, realtime first_valid);
    bit after;
    after = 0;
    foreach (defer_stream[n])
      if (defer_stream[n] == stream && !defer_known[n]) begin
        if (tuser && defer_strobe[n] == strobe) begin
          for (int m = 0; m <= n; m++)
            if (!defer_known[m] && defer_strobe[m] == strobe) begin
              defer_known[m] = 1;
              defer_strobe[m]--;
            end
          after = 1;
        end else if (tuser || first_valid - strobe_time[defer_strobe[n]] > real'(DL_LATENCY + 4) * core_period)
          defer_known[n] = 1;
      end
    trk_pair_settled();
    return after;
  endfunction

  // pair the settled closes in order
  function automatic void trk_pair_settled();
    int s;
    while (defer_known.size() > 0 && defer_known[0]) begin
      s = defer_stream[0];
      trk_result_e[s] = defer_e[0];
      trk_result_l[s] = defer_l[0];
      for (int k = 0; k < 4; k++)
        trk_result_c[s][k] = defer_c[k];
      trk_pair(s, defer_strobe[0]);
      void'(defer_stream.pop_front());
      void'(defer_strobe.pop_front());
      void'(defer_known.pop_front());
      void'(defer_e.pop_front());
      void'(defer_l.pop_front());
      for (int k = 0; k < 4; k++)
        void'(defer_c.pop_front());
    end
  endfunction

  function automatic void trk_pair(int stream, int strobe);
    int carrier;
    int other;
    longint cross_product [2];
    longint sum_t;

    // Pair the windows of a carrier that closed after the same strobe. A window whose partner closed
    // after another strobe is dropped.
    carrier = stream >> 1;
    other = stream ^ 1;
    window_stream.push_back(stream);
    window_strobe.push_back(strobe);
    window_t_log.push_back(trk_result_l[stream] - trk_result_e[stream]);
    window_f_log.push_back((trk_result_c[stream][3] * trk_result_c[stream][0]
                            - trk_result_c[stream][2] * trk_result_c[stream][1]) >>> 11);
    if (trk_waiting_strobe[other] != strobe) begin
      trk_waiting_strobe[other] = -1;
      trk_waiting_strobe[stream] = strobe;
    end else begin
      trk_waiting_strobe[other] = -1;
      sum_t = 0;
      for (int p = 0; p < 2; p++) begin
        int s;
        s = 2 * carrier + p;
        sum_t += trk_result_l[s] - trk_result_e[s];
        cross_product[p] = trk_result_c[s][3] * trk_result_c[s][0] - trk_result_c[s][2] * trk_result_c[s][1];
      end
      track_t_expected[carrier] = sat16(sum_t);
      track_f_expected[carrier] = sat16((cross_product[0] >>> 11) + (cross_product[1] >>> 11));
      track_count[carrier]++;
      resid_strobe[carrier].push_back(strobe_time.size());
      resid_t_log[carrier].push_back(track_t_expected[carrier]);
      resid_f_log[carrier].push_back(track_f_expected[carrier]);
    end
  endfunction

  function automatic void trk_sample(int stream, logic [31:0] sample);
    longint c1i;
    longint c1q;
    longint c2i;
    longint c2q;
    longint ci;
    longint cq;
    longint m;
    longint ti;
    longint tq;
    longint xi;
    longint xq;
    for (int k = 0; k < CORR_TAPS - 1; k++) begin
      trk_line_i[stream][k] = trk_line_i[stream][k + 1];
      trk_line_q[stream][k] = trk_line_q[stream][k + 1];
    end
    trk_line_i[stream][CORR_TAPS - 1] = round8(sample_i(sample));
    trk_line_q[stream][CORR_TAPS - 1] = round8(sample_q(sample));
    if (trk_index[stream] < 0)
      return;

    // correlate, oldest sample against tap 0
    c1i = 0;
    c1q = 0;
    c2i = 0;
    c2q = 0;
    for (int k = 0; k < CORR_TAPS; k++) begin
      ti = sync_taps_bench[k][0] ? -1 : 1;
      tq = sync_taps_bench[k][1] ? -1 : 1;
      xi = trk_line_i[stream][k];
      xq = trk_line_q[stream][k];
      if (k < CORR_TAPS / 2) begin
        c1i += xi * ti + xq * tq;
        c1q += xq * ti - xi * tq;
      end else begin
        c2i += xi * ti + xq * tq;
        c2q += xq * ti - xi * tq;
      end
    end
    ci = c1i + c2i;
    cq = c1q + c2q;
    m = (ci < 0 ? -ci : ci) + (cq < 0 ? -cq : cq);

    // keep the first largest peak and its neighbours
    if (m > trk_best_m[stream]) begin
      trk_best_m[stream] = m;
      trk_best_index[stream] = trk_index[stream];
      trk_best_e[stream] = trk_index[stream] == 0 ? 0 : trk_previous_m[stream];
      trk_best_c[stream][0] = c1i;
      trk_best_c[stream][1] = c1q;
      trk_best_c[stream][2] = c2i;
      trk_best_c[stream][3] = c2q;
      trk_need_l[stream] = 1;
    end else if (trk_need_l[stream]) begin
      trk_best_l[stream] = m;
      trk_need_l[stream] = 0;
    end
    trk_previous_m[stream] = m;
    trk_index[stream]++;
  endfunction

  function automatic void trk_open(int stream);
    trk_index[stream] = 0;
    trk_best_m[stream] = -1;
    trk_need_l[stream] = 0;
    trk_previous_m[stream] = 0;
  endfunction

  function automatic void dl_check_beat(int stream, logic [63:0] data, bit tuser, realtime first_valid);
    int          strobe;
    bit          load;
    bit          found;
    int          offset;
    logic [63:0] expected;
    logic [31:0] phase_after;
    logic [47:0] freq_after;
    realtime     since;
    int          dropped;
    int          limit;
    bit          settled;
    dl_beats++;
    if (beat_log_on) begin
      beat_log_stream.push_back(stream);
      beat_log_tuser.push_back(tuser);
      beat_log_time.push_back(first_valid);
    end
    if (trace_dl)
      say($sformatf("bb_dl stream %0d tuser %0d data %h, %0d RF samples queued", stream, tuser, data,
                    dl_raw[stream].size()));
    if (dl_window_open)
      dl_samples_window += 2;

    // check the read rotation, which may restart when new words follow a reset
    if (dl_expect_stream >= 0 && stream != dl_expect_stream && !dl_resync[stream])
      fail($sformatf("bb_dl beat for stream %0d out of rotation, expected stream %0d", stream, dl_expect_stream));
    dl_expect_stream = (stream + 1) % 4;

    // expect bb_dl_tuser on the first beat after a strobe
    strobe = strobe_time.size() - 1;
    if (tuser && dl_held_strobe >= 0) begin
      strobe = dl_held_strobe;
      dl_held_strobe = -1;
    end
    settled = trk_resolve(stream, tuser, strobe, first_valid);
    if (strobe >= 0) begin
      if (dl_tuser_strobe[stream] == strobe) begin
        if (tuser && !(dl_defer_pairs && dl_tuser_since[stream] < real'(DL_LATENCY + 4) * core_period))
          fail($sformatf("stream %0d: second bb_dl_tuser beat in slot %0d", stream, strobe));
      end else begin
        since = first_valid - strobe_time[strobe];
        if (dl_strict_tuser && tuser && since < 0.0)
          fail($sformatf("stream %0d: bb_dl_tuser on a beat read before strobe %0d", stream, strobe));
        if (dl_strict_tuser && !tuser && since > real'(DL_LATENCY + 2) * core_period
            && first_valid - t_dl_ready_low > real'(4 * DL_LATENCY) * core_period)
          fail($sformatf("stream %0d: first beat after strobe %0d has no bb_dl_tuser", stream, strobe));
      end
    end else if (tuser)
      fail("bb_dl_tuser before the first strobe");

    load = 0;
    if (tuser && strobe >= 0) begin
      dl_tuser_strobe[stream] = strobe;
      dl_tuser_since[stream] = first_valid - strobe_time[strobe];
      if (strobe == 0) begin
        dl_word[stream] = '0;
        dl_word_known[stream] = 1;
      end else begin
        dl_word[stream] = strobe_word(strobe - 1, 2 + (stream >> 1));
        dl_word_known[stream] = strobe_manual[strobe - 1] || strobe_computed[strobe - 1];
        load = 1;
      end
      trk_close(stream, settled);
      trk_open(stream);
    end

    // compare with the derotated RF samples
    if (dl_raw[stream].size() < 2) begin
      fail($sformatf("stream %0d: bb_dl beat %h without RF samples behind it", stream, data));
      return;
    end
    expected = dl_expect(stream, 0, load, phase_after, freq_after);
    offset = 0;
    dropped = 0;
    found = (expected == data) || !dl_word_known[stream];

    // try the other value of a MANUAL write timed around the strobe before
    if (!found && load && stream < 2 && dl_other_frequency.exists(strobe - 1)) begin
      logic [31:0] held;
      held = dl_word[stream].frequency;
      dl_word[stream].frequency = dl_other_frequency[strobe - 1];
      expected = dl_expect(stream, 0, load, phase_after, freq_after);
      if (expected == data) begin
        found = 1;
        fail($sformatf("stream %0d: the downlink A word of strobe %0d has frequency %h, MANUAL held %h at it", stream,
                       strobe - 1, dl_other_frequency[strobe - 1], held));
      end else begin
        dl_word[stream].frequency = held;
        expected = dl_expect(stream, 0, load, phase_after, freq_after);
      end
    end

    // Search later samples. After a reset, words that were read but never sent may also have
    // advanced the derotator, so those are tried as well. A tuser beat still loads after them, because
    // the dropped words were read before the strobe. Without the reload a nonzero rate leaves a phase offset.
    // Where drops are allowed the search covers every queued sample, because a port held over several
    // slots drops more than 4,096 of them.
    if (!found) begin
      dl_saved_phase = dl_phase[stream];
      dl_saved_freq = dl_freq[stream];
      limit = dl_drops_allowed ? dl_raw[stream].size() : 4096;
      for (int extra = 0; extra <= (dl_resync[stream] ? 16 : 0) && !found; extra += 2) begin
        if (extra > 0)
          dl_advance(stream, extra - 2, 2);
        for (offset = extra; offset + 2 <= dl_raw[stream].size() && offset < limit; offset++) begin
          expected = dl_expect(stream, offset, load, phase_after, freq_after);
          if (expected == data) begin
            found = 1;
            dropped = extra;
            break;
          end
        end
      end
      if (!found) begin
        dl_phase[stream] = dl_saved_phase;
        dl_freq[stream] = dl_saved_freq;
        offset = 0;
        dropped = 0;
        expected = dl_expect(stream, 0, load, phase_after, freq_after);
        fail($sformatf("stream %0d downlink beat %h matches no RF samples, expected %h", stream, data, expected));
      end else if (!dl_resync[stream] && !dl_drops_allowed)
        fail($sformatf("stream %0d lost %0d downlink samples", stream, offset));
      else if (dropped > 0)
        say($sformatf("stream %0d downlink resumes %0d samples on, %0d of them derotated but not sent", stream,
                      offset, dropped));
      else
        say($sformatf("stream %0d downlink resumes %0d samples on", stream, offset));
    end

    // let the old words drain after a reset, then accept only new samples
    if (dl_resync[stream]) begin
      if (dl_raw_edge[stream][offset] > dl_resync_edge)
        dl_resync[stream] = 0;
      else if (dl_resync_edge > 0 && $realtime - dl_reset_time > 100.0 * core_period)
        fail($sformatf("stream %0d sent a sample from before the reset", stream));
    end
    dl_skipped[stream] += offset - dropped;
    for (int k = 0; k < offset + 2; k++) begin
      void'(dl_raw[stream].pop_front());
      void'(dl_raw_edge[stream].pop_front());
    end
    dl_phase[stream] = phase_after;
    dl_freq[stream] = freq_after;
    trk_sample(stream, expected[31:0]);
    trk_sample(stream, expected[63:32]);
  endfunction

  // derotate samples that the design read but did not send, feeding the tracker
  function automatic void dl_advance(int stream, int offset, int count);
    logic [31:0] theta;
    logic [47:0] rate;
    rate = {{16{dl_word[stream].rate[31]}}, dl_word[stream].rate};
    for (int k = offset; k < offset + count && k < dl_raw[stream].size(); k++) begin
      theta = dl_phase[stream];
      dl_phase[stream] = dl_phase[stream] + dl_freq[stream][47:16];
      dl_freq[stream] = dl_freq[stream] + rate;
      trk_sample(stream, rotate(dl_raw[stream][k], theta, 1'b1));
    end
  endfunction

  // Baseband clock process

  int          dl_ready_mode = 0;
  bit          dl_pending = 0;
  logic [66:0] dl_pending_beat = '0;
  realtime     dl_valid_since = 0.0;
  bit          core_in_reset = 1;
  longint      tready_reset_edges = 0;
  logic [31:0] cfg_responses [$];
  longint      rsp_offered_edge = 0;
  longint      last_response_edge = 0;
  bit          rsp_pending = 0;
  logic [31:0] rsp_pending_data = '0;
  int          rsp_ready_mode = 0;

  always @(posedge bb_clk) begin
    bb_edges++;

    // check that bb_clk runs at half the clk_core rate out of reset
    if (check_async && rst_n && $realtime - t_rst_rise > 10.0 * core_period && t_bb > t_rst_rise
        && ($realtime - t_bb > 2.0 * core_period + 0.002 || $realtime - t_bb < 2.0 * core_period - 0.002))
      fail($sformatf("bb_clk rose %0.3f ns after its previous edge", $realtime - t_bb));
    t_bb = $realtime;

    // check that bb_ul_tready stays low from rst_n falling until the first slot strobe
    if (started && core_in_reset) begin
      if (rst_n && bb_slot)
        core_in_reset = 0;
      else begin
        tready_reset_edges++;
        if (bb_ul_tready)
          fail("bb_ul_tready high while the uplink logic was still in reset");
      end
    end

    // observe the slot strobes
    if (started && rst_n && bb_slot && !bb_slot_seen)
      observe_strobe();
    bb_slot_seen = bb_slot;

    // record the fill at which bb_ul_tready holds back an offered beat
    if (started && ul_check_fill && bb_ul_tvalid && !bb_ul_tready && rst_n && rf_rst_n)
      ul_note_throttle();

    // take an uplink beat and offer the next
    if (probe_offered && !(bb_ul_tvalid && bb_ul_tready))
      fail($sformatf("probe beat of stream %0d was not taken at its bb_clk edge", bb_ul_tdest));
    if (started)
      ul_take_arrivals();
    if (started && bb_ul_tvalid && bb_ul_tready) begin
      if (!probe_offered)
        ul_accept_beat(int'(bb_ul_tdest), bb_ul_tdata, bb_ul_tuser);
      l1_offered = 0;
    end
    probe_offered = 0;
    if (l1_restart && !bb_ul_tready) begin
      l1_restart = 0;
      l1_begin(512);
      l1_beat = 0;
      l1_origin = bb_edges;
      l1_offered = 0;
      if (l1_on)
        l1_offer();
      else
        bb_ul_tvalid <= 1'b0;
    end else if (!l1_offered) begin
      if (l1_on && (!l1_paced || bb_edges - l1_origin >= l1_due(l1_beat)))
        l1_offer();
      else if (!l1_on && probe_edges.size() > 0 && probe_edges[0] == bb_edges + 1)
        probe_offer();
      else
        bb_ul_tvalid <= 1'b0;
    end

    // check a downlink beat and drive bb_dl_tready
    if (started && dl_pending && rst_n) begin
      if (!bb_dl_tvalid)
        fail("bb_dl_tvalid fell before the beat was taken");
      else if ({bb_dl_tuser, bb_dl_tdest, bb_dl_tdata} != dl_pending_beat)
        fail("bb_dl beat changed while it waited for bb_dl_tready");
    end
    if (bb_dl_tvalid && !dl_pending)
      dl_valid_since = $realtime;
    if (!bb_dl_tready)
      t_dl_ready_low = $realtime;
    if (started && bb_dl_tvalid && bb_dl_tready) begin
      dl_check_beat(int'(bb_dl_tdest), bb_dl_tdata, bb_dl_tuser, dl_valid_since);
      dl_pending = 0;
    end else begin
      dl_pending = bb_dl_tvalid;
      dl_pending_beat = {bb_dl_tuser, bb_dl_tdest, bb_dl_tdata};
    end
    case (dl_ready_mode)
      0: bb_dl_tready <= 1'b1;
      1: bb_dl_tready <= ($urandom % 32) != 0;
      // one bb_clk cycle high, then low
      3: begin
        bb_dl_tready <= 1'b1;
        dl_ready_mode = 2;
      end
      default: bb_dl_tready <= 1'b0;
    endcase

    // collect configuration responses
    if (started && rsp_pending && rst_n && (!cfg_rsp_valid || cfg_rsp_data != rsp_pending_data))
      fail("cfg_rsp_valid or cfg_rsp_data changed while it waited for cfg_rsp_ready");
    if (started && cfg_rsp_valid && !rsp_pending)
      rsp_offered_edge = bb_edges - 1;
    if (started && cfg_rsp_valid && cfg_rsp_ready) begin
      cfg_responses.push_back(cfg_rsp_data);
      last_response_edge = rsp_offered_edge;
      rsp_pending = 0;
    end else begin
      rsp_pending = cfg_rsp_valid;
      rsp_pending_data = cfg_rsp_data;
    end
    cfg_rsp_ready <= rsp_ready_mode == 0 ? 1'b1 : (($urandom % 3) != 0);
  end

  // RF clock process

  always @(posedge clk_rf) begin
    logic [127:0] data;
    rf_edges++;
    t_rf = $realtime;
    if (rf_fall_check && check_async && rf_ul_valid)
      fail("rf_ul_valid was still high after rf_rst_n fell");
    rf_fall_check = 0;
    if (started)
      rf_uplink_edge();
    if (rf_dl_on) begin
      for (int s = 0; s < 4; s++) begin
        data[32 * s +: 32] = rf_make_sample(s);
        dl_raw[s].push_back(data[32 * s +: 32]);
        dl_raw_edge[s].push_back(rf_edges + 1);
        dl_sent[s]++;
      end
      rf_dl_data <= data;
      rf_dl_valid <= 1'b1;
    end else
      rf_dl_valid <= 1'b0;
  end

  // Ports change only at their own clock edges

  always @(bb_ul_tready or bb_dl_tvalid or bb_dl_tdata or bb_dl_tdest or bb_dl_tuser or cfg_ready or cfg_rsp_valid
           or cfg_rsp_data or bb_slot) begin
    if (check_async && $realtime != t_core && $realtime != t_rst_fall)
      fail("a bb_* or cfg_* output changed between clk_core edges");
  end

  always @(rf_ul_valid or rf_ul_data) begin
    if (check_async && $realtime != t_rf && $realtime != t_rf_rst_fall)
      fail("an rf_ul output changed between clk_rf edges");
  end

  always @(gnss_ready) begin
    if (check_async && $realtime != t_gnss && $realtime != t_gnss_rst_fall)
      fail("gnss_ready changed between clk_gnss edges");
  end

  // Loop reference: integrators, trims and the copy of HOLD from the previous strobe

  logic [19:0] loop_gains = '0;
  longint      loop_integral_t [2];
  longint      loop_integral_f [2];
  longint      loop_trim_t [2];
  longint      loop_trim_f [2];
  bit          loop_hold_previous = 0;
  logic [31:0] loop_last_words [12];
  logic [31:0] loop_last_report [3];
  bit          loop_last_valid = 0;
  int          loop_updates = 0;
  int          loop_drops = 0;
  int          loop_zeroings = 0;
  int          loop_manual_strobes = 0;
  longint      loop_previous_t [2];
  longint      loop_previous_f [2];
  int          loop_changes = 0;

  function automatic void loop_reset_model();
    for (int c = 0; c < 2; c++) begin
      loop_integral_t[c] = 0;
      loop_integral_f[c] = 0;
      loop_trim_t[c] = 0;
      loop_trim_f[c] = 0;
      loop_previous_t[c] = 0;
      loop_previous_f[c] = 0;
    end
    loop_hold_previous = 0;
    loop_last_valid = 0;
  endfunction

  // find the residuals that strobe index hands to the propagator
  function automatic bit loop_residual(int carrier, int index, output longint e_t, output longint e_f);
    int found;
    found = 0;
    e_t = 0;
    e_f = 0;
    foreach (resid_strobe[carrier][n])
      if (resid_strobe[carrier][n] == index) begin
        e_t = resid_t_log[carrier][n];
        e_f = resid_f_log[carrier][n];
        found++;
      end
    if (found > 1)
      fail($sformatf("carrier %s closed %0d windows before strobe %0d", carrier ? "B" : "A", found, index));
    return found > 0;
  endfunction

  // apply the loop rule of one strobe to the reference
  function automatic void loop_step(logic [2:0] control, int index);
    bit     held;
    longint e_t;
    longint e_f;
    string  action;
    held = control[2] || loop_hold_previous;
    loop_hold_previous = control[2];
    if (control[0]) begin
      loop_manual_strobes++;
      say($sformatf("strobe %0d, CONTROL %03b: manual, integrators and trims left as they are", index, control));
      return;
    end
    if (!control[1]) begin
      for (int c = 0; c < 2; c++) begin
        loop_integral_t[c] = 0;
        loop_integral_f[c] = 0;
        loop_trim_t[c] = 0;
        loop_trim_f[c] = 0;
      end
      loop_zeroings++;
      say($sformatf("strobe %0d, CONTROL %03b: LOOPS clear, integrators and trims zeroed", index, control));
      return;
    end
    for (int c = 0; c < 2; c++) begin
      if (!loop_residual(c, index, e_t, e_f)) begin
        action = "no new residuals, trims kept";
      end else begin
        if (e_t != loop_previous_t[c] || e_f != loop_previous_f[c])
          loop_changes++;
        loop_previous_t[c] = e_t;
        loop_previous_f[c] = e_f;
        if (held) begin
          loop_drops++;
          action = $sformatf("held, residuals e_t %0d e_f %0d dropped", e_t, e_f);
        end else begin
          loop_updates++;
          loop_integral_t[c] = sat32(loop_integral_t[c] - sat32(e_t << loop_gains[9:5]));
          loop_trim_t[c] = sat32(loop_integral_t[c] - sat32(e_t << loop_gains[4:0]));
          loop_integral_f[c] = sat32(loop_integral_f[c] - sat32(e_f << loop_gains[19:15]));
          loop_trim_f[c] = sat32(loop_integral_f[c] - sat32(e_f << loop_gains[14:10]));
          action = $sformatf("updated from e_t %0d e_f %0d", e_t, e_f);
        end
      end
      say($sformatf("strobe %0d, CONTROL %03b, carrier %s: %s, trim_t %0d trim_f %0d", index, control,
                    c ? "B" : "A", action, loop_trim_t[c], loop_trim_f[c]));
    end
  endfunction

  // Compare the readback of one computation with the words that the reference gives for BASE_ADVANCE
  // base. The loop runs write 0 to both downlink Doppler scales, so each downlink frequency is the
  // carrier's frequency trim. The uplink rate needs the second evaluation and is left to the orbit run.
  function automatic string loop_mismatch(logic [31:0] words [12], logic [31:0] report [3], longint base);
    longint advance;
    longint range_rate;
    longint doppler;
    logic [31:0] expected [12];
    advance = (longint'(report[0][27:0]) << 16) | longint'(report[1][15:0]);
    range_rate = longint'($signed(report[2]));
    for (int c = 0; c < 2; c++) begin
      doppler = sat32((range_rate * longint'($signed(shadow_get(REG_K_F_UL_A + c)))) >>> 24);
      expected[3 * c] = 32'(sat32(advance + loop_trim_t[c] - (base << 16)));
      expected[3 * c + 1] = 32'(sat32(doppler + loop_trim_f[c]));
      expected[3 * c + 2] = words[3 * c + 2];
      expected[6 + 3 * c] = 32'(sat32(advance - (base << 16)));
      expected[6 + 3 * c + 1] = 32'(sat32(loop_trim_f[c]));
      expected[6 + 3 * c + 2] = 32'h0;
    end
    for (int i = 0; i < 12; i++)
      if (words[i] !== expected[i])
        return $sformatf("WORD register %0d reads %h, expected %h", i, words[i], expected[i]);
    return "";
  endfunction

  // Reset events

  function automatic void core_reset_models();
    shadow.delete();
    strobe_time.delete();
    strobe_edges.delete();
    strobe_words.delete();
    strobe_manual.delete();
    strobe_period.delete();
    strobe_computed.delete();
    strobe_count = 0;
    bb_slot_seen = 0;
    ul_reset_model();
    dl_reset_model();
    loop_reset_model();
  endfunction

  always @(negedge rst_n) begin
    t_rst_fall = $realtime;
    core_in_reset = 1;
    core_reset_models();
    ul_discard = 1;
    rf_flush = 1;
    rf_flush_edges = 0;
    l1_restart = 1;
    for (int s = 0; s < 4; s++)
      dl_resync[s] = 1;
    dl_resync_edge = rf_edges;
    dl_reset_time = $realtime;
    dl_expect_stream = -1;
    dl_pending = 0;
    rsp_pending = 0;
    core_fall_check = 1;
  end

  always @(posedge rst_n) begin
    t_rst_rise = $realtime;
    if (rf_rst_n)
      ul_discard = 0;
  end

  always @(negedge rf_rst_n) begin
    t_rf_rst_fall = $realtime;
    ul_discard = 1;
    rf_flush = 1;
    rf_flush_edges = 0;
    l1_restart = 1;
    for (int s = 0; s < 4; s++)
      dl_resync[s] = 1;
    dl_resync_edge = rf_edges;
    dl_reset_time = $realtime;
    dl_expect_stream = -1;
    rf_fall_check = 1;
  end

  always @(posedge rf_rst_n) begin
    if (rst_n)
      ul_discard = 0;
  end

  always @(negedge gnss_rst_n) begin
    t_gnss_rst_fall = $realtime;
    gnss_fall_check = 1;
  end

  // check that ready and valid outputs are low from the reset edge to the next clock edge
  bit core_fall_check = 0;
  bit rf_fall_check = 0;
  bit gnss_fall_check = 0;

  always @(posedge clk_core) begin
    if (core_fall_check && check_async && (bb_ul_tready || bb_dl_tvalid || cfg_ready || cfg_rsp_valid))
      fail("a ready or valid output was still high after rst_n fell");
    core_fall_check = 0;
  end

  always @(posedge clk_gnss) begin
    if (gnss_fall_check && check_async && gnss_ready)
      fail("gnss_ready was still high after gnss_rst_n fell");
    gnss_fall_check = 0;
  end

  // Configuration port

  // Inputs from a task change a little after the edge. A nonblocking drive from a resumed task can
  // reach the design's flops on the same edge in Verilator.
  localparam real DRIVE_DELAY = 0.1;

  task automatic cfg_send(logic [31:0] words [$], int last_at);
    @(posedge bb_clk);
    #(DRIVE_DELAY);
    for (int i = 0; i < words.size(); i++) begin
      cfg_data = words[i];
      cfg_last = (i == last_at);
      cfg_valid = 1'b1;
      @(posedge bb_clk);
      while (!cfg_ready)
        @(posedge bb_clk);
      #(DRIVE_DELAY);
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  task automatic cfg_receive(int count, output logic [31:0] words [$], output bit timed_out);
    longint start;
    start = core_edges;
    timed_out = 0;
    words.delete();
    while (words.size() < count) begin
      if (cfg_responses.size() > 0)
        words.push_back(cfg_responses.pop_front());
      else begin
        @(posedge clk_core);
        if (core_edges - start > 60000) begin
          timed_out = 1;
          fail($sformatf("no configuration response after 60000 cycles (%0d of %0d words)", words.size(), count));
          return;
        end
      end
    end
  endtask

  function automatic logic [31:0] cfg_header(int opcode, int count, int address);
    return {4'(opcode), 8'(count), 20'(address)};
  endfunction

  // send a packet and return its response status
  task automatic cfg_packet(logic [31:0] body [$], int last_at, bit append_crc, output int status,
                            output logic [31:0] data [$]);
    logic [31:0] words [$];
    logic [31:0] response [$];
    bit          timed_out;
    int          count;
    words = body;
    if (append_crc)
      words.push_back({16'h0, crc16_words(body)});
    if (last_at < 0)
      last_at = words.size() - 1;
    cfg_send(words, last_at);
    cfg_receive(1, response, timed_out);
    data.delete();
    if (timed_out) begin
      status = -1;
      return;
    end
    status = int'(response[0][31:28]);
    count = int'(response[0][27:20]);
    if (response[0][19:0] != body[0][19:0] || response[0][27:20] != body[0][27:20])
      fail($sformatf("response %h does not echo the header %h", response[0], body[0]));
    if (status == 0 && body[0][31:28] == 4'd2) begin
      cfg_receive(count, data, timed_out);
    end
    if (status == 1)
      crc_errors_expected++;
    else if (status != 0)
      frame_errors_expected++;
  endtask

  task automatic reg_write(int address, logic [31:0] value, int expect_status = 0);
    logic [31:0] body [$];
    logic [31:0] data [$];
    int status;
    body = '{cfg_header(1, 1, address), value};
    cfg_packet(body, -1, 1, status, data);
    if (status != expect_status)
      fail($sformatf("write of %h to %h returned status %0d, expected %0d", value, address, status, expect_status));
    if (status == 0)
      shadow[address] = value;
  endtask

  task automatic reg_read(int address, output logic [31:0] value, input int expect_status = 0);
    logic [31:0] body [$];
    logic [31:0] data [$];
    int status;
    body = '{cfg_header(2, 1, address)};
    cfg_packet(body, -1, 1, status, data);
    value = 32'hDEADBEEF;
    if (status != expect_status)
      fail($sformatf("read of %h returned status %0d, expected %0d", address, status, expect_status));
    if (status == 0 && data.size() == 1)
      value = data[0];
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic write_manual(int index, corr_word_t word);
    reg_write(REG_MANUAL + 3 * index, word.advance);
    reg_write(REG_MANUAL + 3 * index + 1, word.frequency);
    reg_write(REG_MANUAL + 3 * index + 2, word.rate);
  endtask

  // compare STATUS with what the models expect
  task automatic check_status(string where);
    logic [31:0] value;
    logic [8:0]  must;
    reg_read(REG_STATUS, value);
    must = status_expected & ~status_allowed;
    if ((value[8:0] & must) != must)
      fail($sformatf("%s: STATUS %h lacks expected flags %h", where, value, must & ~value[8:0]));
    if ((value[8:0] & ~status_expected & ~status_allowed) != 0)
      fail($sformatf("%s: STATUS %h has unexpected flags %h", where, value, value[8:0] & ~status_expected
                     & ~status_allowed));
    if (value[31:9] != 0)
      fail($sformatf("%s: STATUS %h has bits above 8", where, value));
    say($sformatf("%s: STATUS %h", where, value));
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h1FF);
    status_expected = '0;
  endtask

  // GNSS port

  task automatic gnss_send(logic [31:0] words [$], int last_at);
    @(posedge clk_gnss);
    #(DRIVE_DELAY);
    for (int i = 0; i < words.size(); i++) begin
      gnss_data = words[i];
      gnss_last = (i == last_at);
      gnss_valid = 1'b1;
      @(posedge clk_gnss);
      while (!gnss_ready && gnss_rst_n)
        @(posedge clk_gnss);
      #(DRIVE_DELAY);
      if (!gnss_rst_n)
        break;
    end
    gnss_valid = 1'b0;
    gnss_last = 1'b0;
  endtask

  // send fixes back to back, gnss_last on every fourth word
  task automatic gnss_send_fixes(logic [31:0] words [$]);
    @(posedge clk_gnss);
    #(DRIVE_DELAY);
    for (int i = 0; i < words.size(); i++) begin
      gnss_data = words[i];
      gnss_last = (i % 4 == 3);
      gnss_valid = 1'b1;
      @(posedge clk_gnss);
      while (!gnss_ready)
        @(posedge clk_gnss);
      #(DRIVE_DELAY);
    end
    gnss_valid = 1'b0;
    gnss_last = 1'b0;
  endtask

  // Common steps

  task automatic release_resets();
    rst_n = 1'b0;
    rf_rst_n = 1'b0;
    gnss_rst_n = 1'b0;
    #(60.0);
    @(negedge clk_core);
    rf_rst_n = 1'b1;
    gnss_rst_n = 1'b1;
    #(3.0);
    @(negedge clk_core);
    core_reset_models();
    started = 1;
    rst_n = 1'b1;
    wait_cycles(8);
    check_async = 1;
  endtask

  task automatic wait_strobe(int index);
    while (strobe_count <= index)
      @(posedge bb_clk);
  endtask

  task automatic wait_next_strobe();
    wait_strobe(strobe_time.size());
  endtask

  function automatic corr_word_t make_word(longint whole, int fraction, logic [31:0] frequency, logic [31:0] rate);
    corr_word_t word;
    word.advance = {16'(whole), 16'(fraction)};
    word.frequency = frequency;
    word.rate = rate;
    return word;
  endfunction

  function automatic corr_word_t random_word(longint whole, bit with_rate);
    logic [31:0] rate;
    rate = with_rate ? 32'(random_range(-4000, 4000)) : 32'h0;
    return make_word(whole, random_range(0, 65535), 32'(random_range(-300000000, 300000000)), rate);
  endfunction

  // start L1 with a slot that begins lead bb_clk cycles before strobe index
  task automatic l1_start_before(int index, int lead);
    longint strobe_edge;
    wait_strobe(index - 1);
    @(posedge bb_clk);
    #0.01;
    strobe_edge = bb_edges + longint'((strobe_time[index - 1] - t_bb) / (2.0 * core_period))
                  + strobe_period[index - 1] / 2;
    l1_plan.delete();
    l1_stream = 0;
    l1_rotation = 0;
    l1_slot_length = 0;
    l1_beat = 0;
    l1_origin = strobe_edge - lead - 1;
    l1_on = 1;
    say($sformatf("L1 uplink starts, slot boundary %0d bb_clk cycles before strobe %0d", lead, index));
  endtask

  // shift the L1 schedule later by a number of bb_clk cycles
  function automatic void l1_delay(int cycles);
    l1_origin += cycles;
  endfunction

  // Runs

  // workload: both directions at line rate
  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    longint  rf_start;
    longint  ul_count;
    longint  rf_count;
    real     ul_rate;
    real     dl_rate;
    release_resets();
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    for (int w = 0; w < 4; w++)
      write_manual(w, random_word(0, 1));

    // Send beats without tuser first, so that every stream steps its phase from the reset state with
    // no word loaded. A wrong start leaves an offset in the phase that the later slots show.
    l1_plan.delete();
    l1_stream = 0;
    l1_rotation = 1;
    l1_slot_length = 1 << 30;
    l1_beat = 0;
    l1_reanchor();
    l1_on = 1;
    say("L1 uplink starts without a slot start");
    wait_cycles(20000);
    l1_on = 0;
    say($sformatf("L1 pauses after %0d beats without tuser", ul_beats));

    say("waiting for the first slot strobe after the reset slot");
    wait_strobe(1);
    rf_dl_on = 1;
    dl_strict_tuser = 1;
    l1_start_before(3, 20);

    // change advance and Doppler every slot
    for (int k = 2; k < 9; k++) begin
      wait_strobe(k);
      wait_cycles(100);
      for (int w = 0; w < 4; w++)
        write_manual(w, random_word(w < 2 ? random_range(-3, 3) : random_range(-100, 100), 1));
      say($sformatf("slot %0d: new correction words written", k));
      if (k == 4) begin
        @(posedge clk_rf);
        window_start = $realtime;
        rf_start = rf_valid_cycles;
        dl_samples_window = 0;
        dl_window_open = 1;
        repeat (4000) @(posedge clk_rf);
        window_end = $realtime;
        dl_window_open = 0;
        rf_count = rf_valid_cycles - rf_start;
        ul_rate = real'(4 * rf_count) * 9.0 * core_period / (window_end - window_start);
        dl_rate = real'(dl_samples_window) * 9.0 * core_period / (window_end - window_start);
        $display("FIGURE workload_start_ns %0.1f", window_start);
        $display("FIGURE workload_end_ns %0.1f", window_end);
        $display("FIGURE ul_samples_per_9_cycles %0.3f", ul_rate);
        $display("FIGURE dl_samples_per_9_cycles %0.3f", dl_rate);
        if (ul_rate < 8.0)
          fail($sformatf("uplink carries %0.3f samples per 9 cycles, below 8", ul_rate));
        if (dl_rate < 8.0)
          fail($sformatf("downlink carries %0.3f samples per 9 cycles, below 8", dl_rate));
        k = strobe_time.size() - 1;
      end
    end
    wait_cycles(2000);
    check_status("after the workload");
    l1_on = 0;
    rf_dl_on = 0;
    say($sformatf("checked %0d uplink RF cycles and %0d downlink beats", rf_valid_cycles, dl_beats));
    if (rf_valid_cycles < 4000 || dl_beats < 8000)
      fail("too little traffic was checked");
  endtask

  // slot: advance and Doppler across slot boundaries
  task automatic run_slot();
    int lead;
    release_resets();
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    for (int w = 0; w < 4; w++)
      write_manual(w, random_word(0, 1));
    wait_strobe(1);
    rf_dl_on = 1;
    dl_strict_tuser = 1;
    l1_start_before(3, 20);

    // Write new words after each strobe. Words written after strobe k serve the L1 slot that begins just
    // before strobe k + 2.
    lead = 20;
    for (int k = 2; k < 9; k++) begin
      wait_strobe(k);
      wait_cycles(100);
      for (int w = 0; w < 4; w++)
        write_manual(w, random_word(w < 2 ? random_range(-4, 4) : 0, 1));
      if (k >= 3) begin
        l1_delay(lead - (6 - k));
        lead = 6 - k;
        say($sformatf("X beat of the next slot %0d bb_clk cycles before strobe %0d, Y beat one cycle later", lead,
                      k + 1));
      end
    end
    l1_delay(lead - 20);
    lead = 20;

    // check phase continuity across a skip and a retard gap
    wait_strobe(9);
    wait_cycles(100);
    l1_mode = 1;
    write_manual(0, make_word(0, 0, 32'd50000000, 32'h0));
    write_manual(1, make_word(0, 0, 32'd90000000, 32'h0));
    wait_strobe(10);
    wait_cycles(100);
    write_manual(0, make_word(6, 0, 32'd50000000, 32'h0));
    write_manual(1, make_word(-5, 0, 32'd90000000, 32'h0));
    wait_strobe(11);
    wait_cycles(100);
    write_manual(0, make_word(1, 0, 32'd50000000, 32'h0));
    write_manual(1, make_word(3, 0, 32'd90000000, 32'h0));
    wait_cycles(700);
    for (int c = 0; c < 2; c++)
      phase_have[c] = 0;
    phase_check = 1;
    say("phase continuity check on");
    wait_strobe(13);
    wait_cycles(800);
    phase_check = 0;
    say($sformatf("phase continuity checked on %0d samples", phase_checked));
    if (phase_checked < 3000)
      fail("too few samples for the phase continuity check");

    // write an advance out of range, then move back
    write_manual(0, make_word(-100, 1234, 32'd40000000, 32'd100));
    write_manual(1, random_word(0, 1));
    l1_mode = 0;
    wait_strobe(14);
    wait_cycles(100);
    write_manual(0, random_word(0, 1));

    // Clamp an advance larger than the fill, to be made up in the next slot. The retard above holds L1
    // back, so its next slot start can come after the words of the strobe behind it, and the large advance
    // is written one slot later to keep the slot of advance 0 in between.
    wait_strobe(16);
    wait_cycles(100);
    write_manual(0, random_word(40, 0));
    while (integer_advance(ul_current[0].advance) != 40 || l1_rotation < 1)
      @(posedge bb_clk);
    l1_on = 0;
    say("L1 pauses after the first rotation of the slot");
    wait_cycles(700);
    l1_reanchor();
    l1_on = 1;
    wait_strobe(18);
    wait_cycles(1500);
    if (rf_clamps == 0)
      fail("the advance was not clamped");
    run_slot_pause();
    l1_on = 0;
    rf_dl_on = 0;
    wait_cycles(1000);
    check_status("after the slot run");
    clear_status();
    check_status("after clearing STATUS");
  endtask

  // Pause the uplink for two strobes while every slot gets new words, as in a TDD pattern. The words of
  // both strobes reach the word latch before L1 starts again, and every slot start from then on must
  // take the word of the newest strobe.
  task automatic run_slot_pause();
    int     first;
    longint mismatches [2];
    longint cycles;
    l1_on = 0;
    first = strobe_time.size() + 2;
    say($sformatf("L1 uplink pauses, the next slot starts just before strobe %0d", first));
    for (int k = first - 2; k < first + 3; k++) begin
      if (k == first - 1) begin
        l1_start_before(first, 20);
        mismatches = ul_mismatches;
        cycles = rf_valid_cycles;
      end else
        wait_strobe(k);
      wait_cycles(100);
      write_manual(0, random_word(random_range(-4, 4), 1));
      write_manual(1, random_word(random_range(-4, 4), 1));
      say($sformatf("slot %0d: new uplink words written", k));
    end
    wait_cycles(1500);

    // compare the slots after the pause
    if (rf_stops == 0)
      fail("the uplink pause did not stop the RF reading");
    if (rf_valid_cycles - cycles < 2048)
      fail($sformatf("only %0d uplink RF cycles were checked after the pause", rf_valid_cycles - cycles));
    for (int c = 0; c < 2; c++)
      if (ul_mismatches[c] != mismatches[c])
        fail($sformatf("carrier %s after the uplink pause: %0d RF samples lack the word of the newest strobe",
                       c ? "B" : "A", ul_mismatches[c] - mismatches[c]));
    say($sformatf("uplink pause: slot starts before strobes %0d to %0d checked", first, first + 2));
  endtask

  // fifo: full, empty, overflow, underrun and pointer jumps
  task automatic run_fifo();
    int targets [$];
    int advances [$];
    int first;
    release_resets();
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    for (int w = 0; w < 4; w++)
      write_manual(w, random_word(0, 1));
    wait_strobe(1);

    // overflow the downlink FIFOs with bb_dl_tready low
    rf_dl_on = 1;
    wait_cycles(2000);
    say("bb_dl_tready held low");
    dl_ready_mode = 2;
    wait_cycles(3000);
    dl_drops_allowed = 1;
    dl_ready_mode = 0;
    wait_cycles(2000);
    dl_drops_allowed = 0;
    say($sformatf("downlink streams dropped %0d, %0d, %0d and %0d samples", dl_skipped[0], dl_skipped[1],
                  dl_skipped[2], dl_skipped[3]));
    if (dl_skipped[0] == 0)
      fail("no downlink word was dropped with bb_dl_tready low");
    for (int s = 1; s < 4; s++)
      if (dl_skipped[s] != dl_skipped[0])
        fail("the downlink streams dropped different words");
    status_expected[ST_DL_OVERFLOW] = 1'b1;

    // empty the downlink FIFOs
    rf_dl_on = 0;
    wait_cycles(1500);
    if (bb_dl_tvalid)
      fail("bb_dl_tvalid high with every downlink FIFO empty");
    for (int s = 0; s < 4; s++)
      if (dl_raw[s].size() > 1)
        fail($sformatf("stream %0d kept %0d downlink samples", s, dl_raw[s].size()));
    rf_dl_on = 1;
    dl_ready_mode = 1;

    // run the uplink at full rate against tready, with slot starts near the pointer wrap
    wait_next_strobe();
    wait_cycles(2500);
    l1_paced = 0;
    l1_plan.delete();
    l1_plan.push_back(1);
    l1_stream = 0;
    l1_rotation = 0;
    l1_slot_length = 0;
    l1_next_target = 120;
    l1_balance = 1;
    ul_check_fill = 1;
    l1_on = 1;
    say("L1 uplink starts at full rate");
    advances = '{2, 0, 62, 0, 64, 0, -64, 0, -62, 0, -2, 0};
    targets = '{127, 127, 100, 110, 120, 124, 126, 127, 121, 127, 127, 120};
    first = strobe_time.size();
    wait_strobe(first + 1);
    for (int step = 0; step < advances.size(); step++) begin
      int index;
      index = strobe_time.size() - 1;
      wait_cycles(100);
      write_manual(0, random_word(advances[step], 1));
      write_manual(1, random_word(advances[step], 1));
      l1_next_target = targets[step];
      say($sformatf("advance %0d samples written, next slot start at FIFO word %0d", advances[step],
                    targets[step]));
      wait_strobe(index + 1);
    end
    wait_strobe(strobe_time.size() + 1);
    say($sformatf("largest uplink fill %0d words", ul_fill_max));
    if (ul_fill_max > UL_FILL_WORDS + 2)
      fail($sformatf("the uplink fill reached %0d words, above %0d", ul_fill_max, UL_FILL_WORDS));
    if (ul_fill_max < UL_FILL_WORDS - 10)
      fail($sformatf("bb_ul_tready throttled at %0d words, well below %0d", ul_fill_max, UL_FILL_WORDS));
    say($sformatf("bb_ul_tready held back %0d beats, %0d of them with no FIFO at %0d words, the lowest fill %0d",
                  ul_throttles, ul_throttles_low, THROTTLE_FLOOR, ul_throttle_fill));
    if (ul_throttles < 100)
      fail($sformatf("bb_ul_tready held back only %0d beats at full rate", ul_throttles));
    else if (ul_throttles_low * 100 > ul_throttles)
      fail($sformatf("bb_ul_tready held back %0d of %0d beats with every FIFO below %0d words", ul_throttles_low,
                     ul_throttles, THROTTLE_FLOOR));
    ul_check_fill = 0;

    // stop L1 for a common stop and restart
    l1_on = 0;
    say("L1 stops");
    wait_cycles(1500);
    if (rf_stops == 0)
      fail("the uplink did not stop when L1 stopped");
    if (rf_ul_valid)
      fail("rf_ul_valid high with the uplink FIFOs empty");
    l1_on = 1;
    wait_cycles(2000);
    if (!rf_ul_valid)
      fail("the uplink did not restart");
    l1_on = 0;
    rf_dl_on = 0;
    wait_cycles(1500);
    check_status("after the FIFO run");
  endtask

  // divider: phase of the divided clocks against the slot strobe
  task automatic run_divider();
    int periods [$];
    realtime release_time;
    longint  first_edges [$];
    longint  edges;
    int      fast;
    periods = '{4608, 4644, 36 * 200, 4608};
    for (int round = 0; round < 3; round++) begin
      #(core_period * 0.3);
      rst_n = 1'b0;
      rf_rst_n = 1'b0;
      gnss_rst_n = 1'b0;
      check_async = 0;

      // check that both divided clocks run at the clk_core rate in reset
      wait_cycles(10);
      started = 1;
      fast = 0;
      repeat (10) begin
        @(posedge clk_core);
        #0.001;
        if (t_bb == t_core)
          fast++;
      end
      if (fast != 10)
        fail($sformatf("bb_clk rose on %0d of 10 clk_core edges during reset", fast));
      #(40.0 + 0.1 * real'(round));
      rf_rst_n = 1'b1;
      gnss_rst_n = 1'b1;
      #(core_period * (0.2 + 0.3 * real'(round)));
      rst_n = 1'b1;
      release_time = $realtime;
      edges = core_edges;
      check_async = 1;
      wait_strobe(0);
      first_edges.push_back(longint'($ceil((strobe_time[0] - release_time) / core_period - 0.001)));
      say($sformatf("first strobe %0d clk_core edges after rst_n rose", first_edges[$]));
      if (round > 0 && first_edges[$] != first_edges[0])
        fail("the divider does not leave reset in a fixed phase against the strobe");
    end

    // reject bad slot periods and run short ones
    reg_write(REG_SLOT_PERIOD, 32'd4609, 5);
    reg_write(REG_SLOT_PERIOD, 32'd4572, 5);
    reg_write(REG_SLOT_PERIOD, 32'd4590, 5);
    reg_write(REG_SLOT_PERIOD, 32'd0, 5);
    reg_expect(REG_SLOT_PERIOD, 32'd1105920, "SLOT_PERIOD after rejected writes");
    reg_write(REG_SLOT_PERIOD, periods[0]);
    say("waiting for the end of the reset slot");
    wait_strobe(1);
    for (int p = 1; p < periods.size(); p++) begin
      wait_cycles(200);
      reg_write(REG_SLOT_PERIOD, periods[p]);
      reg_write(REG_SLOT_PERIOD, periods[p] + 18, 5);
      wait_next_strobe();
      say($sformatf("slot of %0d cycles, next %0d", strobe_period[strobe_time.size() - 2], periods[p]));
    end
    wait_next_strobe();
    wait_next_strobe();
    if (strobe_time.size() < 6)
      fail("too few strobes seen");
    check_status("after the divider run");
  endtask

  // config: packets, errors, counters and registers
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] body [$];
    logic [31:0] data [$];
    logic [31:0] words [$];
    int          status;
    int          rw [$];
    release_resets();
    if (!crc16_selftest())
      fail("the bench CRC-16 does not give 0xAEE7 for \"123456789\"");

    // read every reset value
    for (int a = 0; a < 'h44; a++) begin
      if ((a >= 'h0E && a <= 'h0F) || a == 'h13 || (a >= 'h1D && a <= 'h1F) || (a >= 'h2C && a <= 'h2F)
          || (a >= 'h3C && a <= 'h3F))
        continue;
      reg_expect(a, reset_value(a), $sformatf("register %h after reset", a));
    end
    reg_expect(REG_SYNC, 32'h0, "SYNC_0 after reset");
    say("reset values checked");

    // write and read back every RW register
    rw = '{'h01, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09, 'h0A, 'h0B, 'h0C, 'h0D};
    for (int a = REG_MANUAL; a < REG_MANUAL + 12; a++)
      rw.push_back(a);
    for (int j = 0; j < SYNC_WORDS; j++)
      rw.push_back(REG_SYNC + j);
    foreach (rw[i]) begin
      case (rw[i])
        'h01: value = 32'h2;
        'h03: value = 36 * random_range(128, 30000);
        'h05: value = $urandom & 32'hFFFF;
        'h07: value = $urandom & 32'h07FF_FFFF;
        'h08: value = $urandom & 32'h1F;
        'h09: value = $urandom & 32'hF_FFFF;
        default: value = $urandom;
      endcase
      reg_write(rw[i], value);
    end
    foreach (rw[i])
      reg_expect(rw[i], shadow[rw[i]], $sformatf("register %h read back", rw[i]));
    reg_write(REG_CONTROL, 32'h1);

    // write and read a block
    body = '{cfg_header(1, 12, REG_MANUAL)};
    for (int i = 0; i < 12; i++)
      body.push_back($urandom);
    cfg_packet(body, -1, 1, status, data);
    if (status != 0)
      fail($sformatf("block write returned status %0d", status));
    for (int i = 0; i < 12; i++)
      shadow[REG_MANUAL + i] = body[1 + i];
    cfg_packet('{cfg_header(2, 12, REG_MANUAL)}, -1, 1, status, data);
    if (status != 0 || data.size() != 12)
      fail($sformatf("block read returned status %0d with %0d words", status, data.size()));
    else
      for (int i = 0; i < 12; i++)
        if (data[i] != shadow[REG_MANUAL + i])
          fail($sformatf("block read word %0d is %h, expected %h", i, data[i], shadow[REG_MANUAL + i]));

    // write and read ephemeris halves
    for (int i = 0; i < 4; i++) begin
      int address;
      address = REG_EPHEMERIS + 32 * random_range(0, 31) + 2 * random_range(0, 15);
      reg_write(address, $urandom);
      reg_write(address + 1, $urandom);
      reg_expect(address, shadow[address], "ephemeris low half");
      reg_expect(address + 1, shadow[address + 1], "ephemeris high half");
    end
    say("read-back checked");

    // send bad packets, each followed by a good one that must take effect
    rsp_ready_mode = 1;
    crc_errors_expected = 0;
    frame_errors_expected = 0;
    for (int kind = 0; kind < 7; kind++) begin
      value = $urandom;
      case (kind)
        0: begin
          body = '{cfg_header(1, 1, 'h09), value & 32'hF_FFFF};
          words = body;
          words.push_back({16'h0, crc16_words(body) ^ 16'h0100});
          cfg_send(words, 2);
          say("packet with a corrupted CRC");
          cfg_receive(1, data, status);
          if (data.size() == 1 && data[0][31:28] != 4'd1)
            fail($sformatf("corrupted CRC gave status %0d", data[0][31:28]));
          crc_errors_expected++;
        end
        1: begin
          body = '{cfg_header(1, 2, 'h20), value, value + 1};
          words = '{cfg_header(1, 3, 'h20), value, value + 1, {16'h0, crc16_words(body)}};
          cfg_send(words, 3);
          say("write whose length 2 arrives as 3");
          cfg_receive(1, data, status);
          if (data.size() == 1 && data[0][31:28] == 4'd1)
            crc_errors_expected++;
          else if (data.size() == 1 && data[0][31:28] == 4'd2)
            frame_errors_expected++;
          else if (data.size() == 1)
            fail($sformatf("corrupted length gave status %0d", data[0][31:28]));
        end
        2: begin
          body = '{cfg_header(1, 3, 'h20), value, value + 1};
          words = body;
          words.push_back({16'h0, crc16_words(body)});
          cfg_send(words, 3);
          say("truncated write");
          cfg_receive(1, data, status);
          if (data.size() == 1 && data[0][31:28] != 4'd2)
            fail($sformatf("truncated write gave status %0d", data[0][31:28]));
          frame_errors_expected++;
        end
        3: begin
          // The word with cfg_last is the CRC word, so give it the right CRC over every word before it.
          body = '{cfg_header(1, 1, 'h20), value, 32'h12345678, 32'h9ABCDEF0};
          words = body;
          words.push_back({16'h0, crc16_words(body)});
          cfg_send(words, 4);
          say("write with cfg_last two words late");
          cfg_receive(1, data, status);
          if (data.size() == 1 && data[0][31:28] != 4'd2)
            fail($sformatf("late cfg_last gave status %0d", data[0][31:28]));
          frame_errors_expected++;
        end
        4: begin
          cfg_packet('{cfg_header(3, 1, 'h20)}, -1, 1, status, data);
          if (status != 3 && status != 2)
            fail($sformatf("unknown opcode gave status %0d", status));
          cfg_packet('{cfg_header(2, 0, 'h20)}, -1, 1, status, data);
          if (status != 3)
            fail($sformatf("count 0 gave status %0d", status));
          cfg_packet('{cfg_header(2, 33, 'h20)}, -1, 1, status, data);
          if (status != 3)
            fail($sformatf("count 33 gave status %0d", status));
        end
        5: begin
          reg_write('h0E, value, 4);
          reg_write(REG_ID, value, 4);
          reg_write(REG_CRC_ERRORS, value, 4);
          reg_write('h30, value, 4);
          reg_write('h1400, value, 4);
          reg_read('h13, value, 4);
          body = '{cfg_header(1, 3, 'h2B), value, value, value};
          cfg_packet(body, -1, 1, status, data);
          if (status != 4)
            fail($sformatf("write across the end of MANUAL gave status %0d", status));
          reg_write(REG_SLOT_PERIOD, 32'd4609, 5);
          reg_write(REG_SLOT_PERIOD, 32'd4572, 5);
        end
        default: begin
          body = '{cfg_header(1, 2, 'h20)};
          words = '{body[0], value};
          cfg_send(words, -1);
          say("reset in the middle of a packet");
          #(1.3);
          rst_n = 1'b0;
          #(40.0);
          rst_n = 1'b1;
          wait_cycles(4);
          crc_errors_expected = 0;
          frame_errors_expected = 0;
          if (cfg_responses.size() != 0)
            fail("a response came for the packet cut by the reset");
        end
      endcase

      // check that nothing changed, then write a good packet
      if (kind != 6) begin
        reg_expect('h09, shadow_get('h09), "LOOP_GAIN after a bad packet");
        reg_expect(REG_MANUAL, shadow_get(REG_MANUAL), "MANUAL word after a bad packet");
        reg_expect('h2B, shadow_get('h2B), "last MANUAL word after a bad packet");
      end
      value = $urandom;
      reg_write(REG_MANUAL + kind, value);
      reg_expect(REG_MANUAL + kind, value, "register written after a bad packet");
    end
    rsp_ready_mode = 0;
    reg_expect(REG_CRC_ERRORS, crc_errors_expected, "CRC_ERRORS");
    reg_expect(REG_FRAME_ERRORS, frame_errors_expected, "FRAME_ERRORS");

    // set and clear STATUS flags
    say("STATUS clearing");
    l1_paced = 0;
    l1_plan = '{1, 1, 1, 100};
    l1_stream = 0;
    l1_rotation = 0;
    l1_slot_length = 0;
    l1_on = 1;
    wait_cycles(200);
    l1_on = 0;
    wait_cycles(50);
    status_allowed = 9'h1FF;
    status_allowed[ST_UL_LATE_A] = 1'b0;
    status_expected = '0;
    status_expected[ST_UL_LATE_A] = 1'b1;
    check_status("after a second tuser rotation");
    @(posedge bb_clk);
    l1_force_stream = 2;
    l1_on = 1;
    @(posedge bb_clk);
    l1_on = 0;
    wait_cycles(50);
    status_expected[ST_INTERLEAVE] = 1'b1;
    status_allowed[ST_INTERLEAVE] = 1'b0;
    check_status("after a beat out of rotation");
    reg_write(REG_STATUS, 32'h1 << ST_UL_LATE_A);
    reg_read(REG_STATUS, value);
    if (value[ST_UL_LATE_A] || !value[ST_INTERLEAVE])
      fail($sformatf("writing 1 to UL_LATE_A left STATUS %h", value));
    reg_write(REG_STATUS, 32'h0);
    reg_read(REG_STATUS, value);
    if (!value[ST_INTERLEAVE])
      fail("writing 0 cleared INTERLEAVE");

    // raise a flag while it is cleared
    l1_paced = 0;
    l1_on = 1;
    fork
      begin
        repeat (40) begin
          @(posedge bb_clk);
          l1_force_stream = 3;
        end
      end
      reg_write(REG_STATUS, 32'h1 << ST_INTERLEAVE);
    join
    l1_on = 0;
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    if (!value[ST_INTERLEAVE])
      fail("INTERLEAVE cleared while beats out of rotation kept arriving");
    reg_write(REG_STATUS, 32'h1FF);
    reg_read(REG_STATUS, value);
    if (value[8:0] & ~status_allowed & ~9'(1 << ST_INTERLEAVE))
      fail($sformatf("STATUS %h after clearing every flag", value));
    status_expected = '0;
    say("configuration run done");
  endtask

  // read the word readback and the advance report of the last computation
  task automatic orbit_read_words(output logic [31:0] words [12], output longint advance);
    logic [31:0] report;
    logic [31:0] fraction;
    for (int i = 0; i < 12; i++)
      reg_read(REG_WORD + i, words[i]);
    reg_read(REG_ADV_REPORT, report);
    reg_read(REG_ADV_REPORT + 1, fraction);
    advance = (longint'(report[27:0]) << 16) | longint'(fraction[15:0]);
  endtask

  // Check the computation one slot later, without a new fix, against the one before. Its frequency
  // is the second evaluation of the first, which gives the first one's rate.
  task automatic orbit_check_next(string name);
    logic [31:0] earlier [12];
    logic [31:0] later [12];
    longint      advance_earlier;
    longint      advance_later;
    longint      base;
    longint      k_rate;
    longint      expected;
    int          index;
    orbit_read_words(earlier, advance_earlier);
    index = strobe_time.size();
    wait_strobe(index);
    wait_cycles(4100);
    orbit_read_words(later, advance_later);
    if (strobe_time.size() != index + 1)
      fail($sformatf("orbit %s: the next computation was read after the following strobe", name));
    base = longint'($signed(shadow_get('h07) << 4)) >>> 4;
    k_rate = longint'(shadow_get('h06));
    for (int w = 0; w < 4; w++) begin
      expected = sat32(((longint'($signed(later[3 * w + 1])) - longint'($signed(earlier[3 * w + 1]))) * k_rate)
                       >>> 16);
      if (earlier[3 * w + 2] != 32'(expected))
        fail($sformatf("orbit %s: word %0d rate %0d, the next slot's frequency gives %0d", name, w,
                       $signed(earlier[3 * w + 2]), expected));
      expected = sat32(advance_later - (base << 16));
      if (later[3 * w] != 32'(expected))
        fail($sformatf("orbit %s: word %0d advance %h one slot later, ADV_REPORT gives %h", name, w,
                       later[3 * w], 32'(expected)));
    end
    say($sformatf("orbit case %s: rates and advances checked against the next slot", name));
  endtask

  // Time the computation at the uplink port. It takes PROP_CYCLES clk_div4 cycles from the strobe, so
  // with carrier A's waiting word taken, a tuser beat of stream 0 taken one bb_clk cycle before then finds
  // no word and sets UL_LATE_A. One taken a bb_clk cycle after it finds the new word, because the words
  // cross to clk_core as a toggle on the next clk_core edge. Stream 2 follows two edges later.
  task automatic orbit_check_timing();
    int          offsets [2];
    longint      strobe_edge;
    longint      probe_edge;
    logic [31:0] value;
    bit          late_a;
    offsets = '{-1, 1};
    foreach (offsets[n]) begin
      wait_next_strobe();
      strobe_edge = strobe_edges[strobe_edges.size() - 1];
      probe_edge = strobe_edge + 2 * PROP_CYCLES + offsets[n];

      // take the word that waits in each carrier
      probe_rotation(strobe_edge + 40);
      while (bb_edges < strobe_edge + 46)
        @(posedge bb_clk);
      clear_status();

      // take one rotation around the end of the computation
      if (bb_edges > probe_edge - 4)
        fail("propagator timing: STATUS was cleared too late for the probe beat");
      probe_rotation(probe_edge);
      while (bb_edges < probe_edge + 8)
        @(posedge bb_clk);
      reg_read(REG_STATUS, value);
      late_a = offsets[n] < 0;
      if (value[ST_UL_LATE_A] != late_a || value[ST_UL_LATE_B])
        fail($sformatf("propagator timing: beats %0d bb_clk cycles off the end gave UL_LATE_A %0d and B %0d",
                       offsets[n], value[ST_UL_LATE_A], value[ST_UL_LATE_B]));
      say($sformatf("propagator timing: tuser beats %0d bb_clk cycles from the end of the computation, UL_LATE_A %0d",
                    offsets[n], value[ST_UL_LATE_A]));
    end
    clear_status();
  endtask

  // read the word readback and ADV_REPORT, ADV_FRACTION and RANGE_RATE with two block reads
  task automatic orbit_read_result(output logic [31:0] result [15]);
    int          status;
    logic [31:0] data [$];
    cfg_packet('{cfg_header(2, 12, REG_WORD)}, -1, 1, status, data);
    for (int i = 0; i < 12; i++)
      result[3 + i] = (status == 0 && data.size() == 12) ? data[i] : 32'hxxxxxxxx;
    cfg_packet('{cfg_header(2, 3, REG_ADV_REPORT)}, -1, 1, status, data);
    for (int i = 0; i < 3; i++)
      result[i] = (status == 0 && data.size() == 3) ? data[i] : 32'hxxxxxxxx;
  endtask

  function automatic string orbit_result_name(int i);
    string names [3];
    names = '{"ADV_REPORT", "ADV_FRACTION", "RANGE_RATE"};
    return i < 3 ? names[i] : $sformatf("WORD register %0d", i - 3);
  endfunction

  // Check that manual strobes advance T_NEXT. A computation with a new fix is followed by two manual
  // strobes, and the next computation must equal one made from a fix dated three slots later. A slot
  // time of 2^26 is 1024 units of the fix time word.
  task automatic orbit_check_manual_time(logic [31:0] fix [$]);
    logic [31:0] at_fix [15];
    logic [31:0] after_manual [15];
    logic [31:0] dated [15];
    logic [31:0] later_fix [$];
    int          index;
    int          differences;
    if (fix.size() != 4) begin
      fail("orbit manual time: no orbit case left a fix to start from");
      return;
    end
    wait_next_strobe();
    wait_cycles(20);
    reg_write('h04, 32'h0400_0000);
    reg_write('h05, 32'h0);
    gnss_send(fix, 3);
    index = strobe_time.size();
    say($sformatf("orbit manual time: strobe %0d computes at the fix, %0d and %0d are manual", index, index + 1,
                  index + 2));

    // compute at the fix, then two manual strobes
    wait_strobe(index);
    wait_cycles(4100);
    orbit_read_result(at_fix);
    reg_write(REG_CONTROL, 32'(CONTROL_MANUAL));
    wait_strobe(index + 2);
    wait_cycles(100);
    reg_write(REG_CONTROL, 32'h0);
    wait_strobe(index + 3);
    wait_cycles(4100);
    orbit_read_result(after_manual);

    // compute from a fix dated three slots after the first
    later_fix = '{fix[0], fix[1], fix[2], fix[3] + 32'd3072};
    gnss_send(later_fix, 3);
    wait_strobe(index + 4);
    wait_cycles(4100);
    orbit_read_result(dated);
    if (strobe_time.size() != index + 5)
      fail("orbit manual time: the results were read after the following strobe");

    // compare
    differences = 0;
    for (int i = 0; i < 15; i++)
      if (after_manual[i] !== dated[i]) begin
        differences++;
        fail($sformatf("orbit manual time: after two manual strobes %s reads %h, a fix three slots later gives %h",
                       orbit_result_name(i), after_manual[i], dated[i]));
      end
    if (dated[0] === at_fix[0] && dated[1] === at_fix[1])
      fail("orbit manual time: the advance did not move in three slots, so the case shows nothing");
    say($sformatf("orbit manual time: ADV_REPORT %h %h at the fix, %h %h after the manual strobes, %0d differ",
                  at_fix[0], at_fix[1], after_manual[0], after_manual[1], differences));
  endtask

  // orbit: vector cases from the model
  task automatic run_orbit();
    string       names [$];
    string       path;
    logic [31:0] vectors [0:1023];
    int          handle;
    int          position;
    int          writes;
    int          expected;
    int          cases;
    logic [31:0] fix [$];
    logic [31:0] value;
    logic [31:0] gnss_before [4];
    int          setup_strobe;
    names = '{"overhead", "low_elevation", "receding", "rewrite"};
    release_resets();
    reg_write(REG_SLOT_PERIOD, 36 * 512);
    say("waiting for the end of the reset slot");
    wait_strobe(1);
    cases = 0;
    foreach (names[n]) begin
      path = {"tests/cases/orbit_", names[n], ".hex"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("orbit vector file %s is missing, the run cannot check the propagator", path));
        continue;
      end
      $fclose(handle);
      for (int i = 0; i < 1024; i++)
        vectors[i] = 32'hxxxxxxxx;
      $readmemh(path, vectors);
      writes = int'(vectors[0]);
      if (writes <= 0 || 1 + 2 * writes + 5 > 1024) begin
        fail($sformatf("%s: cannot parse the write count %h", path, vectors[0]));
        continue;
      end
      say($sformatf("orbit case %s: %0d register writes", names[n], writes));

      // write the registers right after a strobe
      wait_next_strobe();
      setup_strobe = strobe_time.size();
      wait_cycles(20);
      for (int i = 0; i < writes; i++)
        reg_write(int'(vectors[1 + 2 * i]), vectors[2 + 2 * i]);
      position = 1 + 2 * writes;
      fix = '{vectors[position], vectors[position + 1], vectors[position + 2], vectors[position + 3]};
      gnss_send(fix, 3);
      if (strobe_time.size() != setup_strobe)
        fail($sformatf("orbit %s: the register writes and the fix crossed a strobe", names[n]));
      position += 4;
      expected = int'(vectors[position]);
      position++;

      // wait for the computation started at the next strobe
      begin
        int index;
        index = strobe_time.size();
        wait_strobe(index);
        wait_cycles(4100);
        for (int i = 0; i < expected; i++) begin
          reg_read(int'(vectors[position + 2 * i]), value);
          if (value !== vectors[position + 2 * i + 1])
            fail($sformatf("orbit %s: register %h reads %h, expected %h", names[n], vectors[position + 2 * i],
                           value, vectors[position + 2 * i + 1]));
        end
        if (strobe_time.size() != index + 1)
          fail($sformatf("orbit %s: the results were read after the following strobe", names[n]));
        orbit_check_next(names[n]);
      end
      cases++;
      say($sformatf("orbit case %s: %0d registers compared", names[n], expected));
    end
    if (cases == 0)
      fail("no orbit vector case was run");
    orbit_check_manual_time(fix);
    orbit_check_timing();

    // read back the ephemeris set that was written twice
    if (cases == names.size()) begin
      for (int i = 0; i < 2 * 16; i++)
        reg_expect(REG_EPHEMERIS + 32 * 31 + i, shadow[REG_EPHEMERIS + 32 * 31 + i], "rewritten ephemeris");
    end

    // drop and count fixes of the wrong length
    for (int a = 0; a < 4; a++)
      reg_read(REG_GNSS + a, gnss_before[a]);
    gnss_send('{32'h11111111, 32'h22222222, 32'h33333333}, 2);
    gnss_send('{32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444, 32'h55555555}, 4);
    wait_next_strobe();
    wait_cycles(4100);
    reg_expect(REG_GNSS_DROPS, 32'd2, "GNSS_DROPS after two short or long fixes");
    for (int a = 0; a < 4; a++)
      reg_expect(REG_GNSS + a, gnss_before[a], "fix in use after dropped fixes");
    gnss_send('{32'h01020304, 32'h05060708, 32'h090A0B0C, 32'h0D0E0F10}, 3);
    wait_next_strobe();
    wait_cycles(4100);
    reg_expect(REG_GNSS, 32'h01020304, "GNSS_X after a good fix");
    reg_expect(REG_GNSS + 3, 32'h0D0E0F10, "GNSS_TIME after a good fix");

    // send bursts of fixes so that the GNSS FIFO pointers wrap at every phase
    for (int burst = 2; burst <= 7; burst++) begin
      logic [31:0] words [$];
      words.delete();
      for (int i = 0; i < 4 * burst; i++)
        words.push_back($urandom);
      wait_next_strobe();
      wait_cycles(20);
      gnss_send_fixes(words);
      wait_next_strobe();
      wait_cycles(4100);
      for (int a = 0; a < 4; a++)
        reg_expect(REG_GNSS + a, words[4 * (burst - 1) + a], $sformatf("GNSS word %0d after %0d fixes", a, burst));
      reg_expect(REG_GNSS_DROPS, 32'd2, $sformatf("GNSS_DROPS after %0d fixes back to back", burst));
      say($sformatf("%0d fixes back to back, the last one in use", burst));
    end
    status_allowed[ST_ADV_RANGE] = 1'b1;
    status_allowed[ST_UL_LATE_A] = 1'b1;
    status_allowed[ST_UL_LATE_B] = 1'b1;
    check_status("after the orbit cases");
  endtask

  // tracker: sync sequence with timing and frequency offsets
  task automatic run_tracker();
    logic [31:0] sync [$];
    logic [31:0] value;
    longint      index;
    int          checked;
    release_resets();
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    for (int j = 0; j < SYNC_WORDS; j++) begin
      value = $urandom;
      reg_write(REG_SYNC + j, value);
      for (int k = 0; k < 16 && 16 * j + k < CORR_TAPS; k++)
        sync_taps_bench[16 * j + k] = value[2 * k +: 2];
    end
    write_manual(2, make_word(0, 0, 32'd20000000, 32'd0));
    write_manual(3, make_word(0, 0, -32'sd35000000, 32'd50));
    sync_position = '{300, 410, 520, 630};
    sync_fraction = 0.3;
    sync_frequency = 0.0007;
    rf_dl_mode = 1;
    wait_strobe(1);
    rf_dl_on = 1;
    dl_strict_tuser = 1;
    checked = 0;
    for (int k = 2; k < 8; k++) begin
      wait_strobe(k);
      wait_cycles(1500);
      if (k == 4) begin
        sync_fraction = 0.7;
        sync_frequency = -0.0011;
      end
      for (int s = 0; s < 4; s++) begin
        if (trk_closed[s] < 2)
          continue;
        reg_expect(REG_PEAK + s, peak_expected[s], $sformatf("PEAK_%0d", s));
        index = peak_expected[s] >> 16;
        say($sformatf("stream %0d peak at %0d with M %0d", s, index, peak_expected[s] & 16'hFFFF));
        checked++;
      end
      for (int c = 0; c < 2; c++) begin
        if (track_count[c] < 2)
          continue;
        reg_read(REG_TRACK + c, value);
        if (value[15:0] != 16'(track_t_expected[c]))
          fail($sformatf("TRACK_%s e_t is %0d, expected %0d", c ? "B" : "A", $signed(value[15:0]),
                         track_t_expected[c]));
        if (value[31:16] != 16'(track_f_expected[c]))
          fail($sformatf("TRACK_%s e_f is %0d, expected %0d", c ? "B" : "A", $signed(value[31:16]),
                         track_f_expected[c]));
        say($sformatf("carrier %s residuals e_t %0d e_f %0d", c ? "B" : "A", $signed(value[15:0]),
                      $signed(value[31:16])));
        checked++;
      end
    end
    if (checked < 12)
      fail("too few tracker results were checked");
    run_tracker_cut();
    run_tracker_straddle();
    run_tracker_lone_word();
    run_tracker_split_word();
    run_tracker_held_port();
    rf_dl_on = 0;
    wait_cycles(500);
    check_status("after the tracker run");
  endtask

  // Cut rf_rst_n while the first words of a slot are read, so that one stream of a carrier loses its
  // tuser beat. Only the slot of the cut may be spoiled, so from the third slot on each carrier's
  // residuals must be those of the two windows of one slot. Which streams lose their tuser beat depends
  // on where the read rotation stands at the strobe, so the cut moves on until one carrier loses one.
  task automatic run_tracker_cut();
    int          offsets [4];
    int          cut;
    int          found;
    int          lost;
    logic [31:0] value;
    logic [31:0] expected;
    offsets = '{2, 1, 3, 4};
    lost = 0;
    foreach (offsets[n]) begin
      cut = strobe_time.size() + 1;
      wait_strobe(cut - 1);
      #(strobe_time[cut - 1] + real'(strobe_period[cut - 1] + offsets[n]) * core_period + 0.1 - $realtime);
      dl_strict_tuser = 0;
      rf_rst_n = 1'b0;
      say($sformatf("rf_rst_n low for 40 ns from %0d cycles after strobe %0d", offsets[n], cut));
      #(40.0);
      rf_rst_n = 1'b1;

      // find the streams that lost their tuser beat
      wait_cycles(1500);
      for (int c = 0; c < 2; c++) begin
        int missing;
        missing = 0;
        for (int p = 0; p < 2; p++)
          if (dl_tuser_strobe[2 * c + p] != cut) begin
            missing++;
            say($sformatf("stream %0d lost its tuser beat of slot %0d", 2 * c + p, cut));
          end
        if (missing == 1)
          lost++;
      end
      wait_strobe(cut + 1);
      dl_strict_tuser = 1;
      if (lost > 0)
        break;
    end
    if (lost == 0) begin
      fail("no rf_rst_n cut dropped the tuser beat of just one stream of a carrier");
      return;
    end

    // compare TRACK with the windows of one slot
    for (int k = cut + 2; k <= cut + 4; k++) begin
      wait_strobe(k);
      wait_cycles(1500);
      for (int c = 0; c < 2; c++) begin
        found = -1;
        foreach (resid_strobe[c][n])
          if (resid_strobe[c][n] == k + 1)
            found = n;
        reg_read(REG_TRACK + c, value);
        if (found < 0) begin
          fail($sformatf("TRACK_%s: the bench paired no windows of slot %0d", c ? "B" : "A", k - 1));
          continue;
        end
        expected = {16'(resid_f_log[c][found]), 16'(resid_t_log[c][found])};
        if (value !== expected)
          fail($sformatf("TRACK_%s reads %h in slot %0d, after the cut in slot %0d, the windows of slot %0d give %h",
                         c ? "B" : "A", value, k, cut, k - 1, expected));
        else
          say($sformatf("slot %0d: TRACK_%s %h, the windows of slot %0d", k, c ? "B" : "A", value, k - 1));
      end
    end
  endtask

  // Keep the RF side idle for a slot and restart it a little earlier before each next strobe, so that the
  // first reads of that slot come just ahead of the strobe and the two streams of a carrier can be read on
  // either side of it. TRACK must pair the windows by the strobe after which their closing beats were read.
  task automatic run_tracker_straddle();
    int          leads [6];
    int          last;
    int          count [2];
    logic [31:0] value;
    logic [31:0] expected;
    leads = '{34, 30, 26, 22, 18, 14};
    dl_defer_pairs = 1;
    foreach (leads[n]) begin
      // stop the RF side before the next strobe
      last = strobe_time.size() - 1;
      #(strobe_time[last] + real'(strobe_period[last] - 100) * core_period - $realtime);
      rf_dl_on = 0;

      // restart it a lead before the strobe after
      wait_strobe(last + 1);
      #(strobe_time[last + 1] + real'(strobe_period[last + 1] - leads[n]) * core_period - $realtime);
      rf_dl_on = 1;
      say($sformatf("RF downlink restarts %0d cycles before strobe %0d", leads[n], last + 2));
      for (int c = 0; c < 2; c++)
        count[c] = track_count[c];

      // compare TRACK with the windows that the bench paired after that strobe
      wait_strobe(last + 2);
      wait_cycles(400);
      for (int s = 0; s < 4; s++)
        say($sformatf("stream %0d: last bb_dl_tuser beat read after strobe %0d", s, dl_tuser_strobe[s]));
      for (int c = 0; c < 2; c++) begin
        reg_read(REG_TRACK + c, value);
        expected = {16'(track_f_expected[c]), 16'(track_t_expected[c])};
        if (track_count[c] == count[c])
          fail($sformatf("TRACK_%s: the bench paired no windows with the RF restart %0d cycles before strobe %0d",
                         c ? "B" : "A", leads[n], last + 2));
        else if (value !== expected)
          fail($sformatf("TRACK_%s reads %h with the RF restart %0d cycles before strobe %0d, the windows paired by strobe give %h",
                         c ? "B" : "A", value, leads[n], last + 2, expected));
        else
          say($sformatf("TRACK_%s %h with the RF restart %0d cycles before strobe %0d", c ? "B" : "A", value,
                        leads[n], last + 2));
      end
    end
    dl_defer_pairs = 0;
  endtask

  // Idle the RF side through a strobe and then send it one word shortly before the next strobe. The reads
  // of that word close their windows only after the strobe, while every FIFO stays empty, and TRACK must
  // still pair them by the strobe before which they were read. Read TRACK before the RF side restarts,
  // because the restart closes the windows again.
  task automatic run_tracker_lone_word();
    int          idle;
    int          lead;
    int          closed [4];
    int          count [2];
    logic [31:0] value [2];
    logic [31:0] expected;
    dl_defer_pairs = 1;

    // idle the RF side through the next strobe
    rf_dl_on = 0;
    idle = strobe_time.size();
    wait_strobe(idle);

    // send one word a lead before the strobe after
    lead = 34;
    #(strobe_time[idle] + real'(strobe_period[idle] - lead) * core_period - $realtime);
    @(negedge clk_rf);
    rf_dl_on = 1;
    repeat (2) @(negedge clk_rf);
    rf_dl_on = 0;
    say($sformatf("one RF downlink word %0d cycles before strobe %0d", lead, idle + 1));
    for (int s = 0; s < 4; s++)
      closed[s] = trk_closed[s];
    for (int c = 0; c < 2; c++)
      count[c] = track_count[c];

    // sample TRACK once the closes have reached it
    wait_strobe(idle + 1);
    wait_cycles(40);
    for (int c = 0; c < 2; c++)
      reg_read(REG_TRACK + c, value[c]);

    // restart the RF side, whose tuser beats settle the strobe of the lone word's beats
    rf_dl_on = 1;
    wait_cycles(80);

    // A second tuser beat in every stream shows that the word was read before the strobe.
    for (int s = 0; s < 4; s++)
      if (trk_closed[s] != closed[s] + 2)
        fail($sformatf("stream %0d: %0d windows closed around strobe %0d, so the lone RF word was not read before it",
                       s, trk_closed[s] - closed[s], idle + 1));

    // compare with the pair that the bench made from the lone word's closes
    for (int c = 0; c < 2; c++) begin
      if (track_count[c] == count[c]) begin
        fail($sformatf("TRACK_%s: the bench paired no windows closed by the lone RF word", c ? "B" : "A"));
        continue;
      end
      expected = {16'(resid_f_log[c][count[c]]), 16'(resid_t_log[c][count[c]])};
      if (value[c] !== expected)
        fail($sformatf("TRACK_%s reads %h after the lone RF word before strobe %0d, the windows that it closed give %h",
                       c ? "B" : "A", value[c], idle + 1, expected));
      else
        say($sformatf("TRACK_%s %h after the lone RF word before strobe %0d", c ? "B" : "A", value[c], idle + 1));
    end
    dl_defer_pairs = 0;
  endtask

  // Stop the RF side early in a slot, idle it through the next strobe and send two words per stream just
  // before the strobe after. The first words close the windows of the slot in all four streams. The strobe
  // falls between the second reads of streams 2 and 3, so stream 3 reads a new tuser beat before the close
  // of its first word reaches the tracker, and its partner does not. Each carrier must still pair the
  // windows that the first words closed. Read TRACK before the RF side restarts, because that closes the
  // windows again.
  task automatic run_tracker_split_word();
    int          slot;
    int          lead;
    int          count [2];
    bit          flags [8];
    string       seen;
    logic [31:0] value [2];
    logic [31:0] previous [2];
    logic [31:0] expected;
    dl_defer_pairs = 1;

    // stop the RF side 400 cycles after a strobe whose first beats were read
    rf_dl_on = 1;
    slot = strobe_time.size() - 1;
    if ($realtime - strobe_time[slot] > 300.0 * core_period) begin
      wait_strobe(slot + 1);
      slot++;
    end
    #(strobe_time[slot] + 400.0 * core_period - $realtime);
    @(negedge clk_rf);
    rf_dl_on = 0;
    say($sformatf("RF downlink stops 400 cycles after strobe %0d", slot));
    for (int s = 0; s < 4; s++)
      if (dl_tuser_strobe[s] != slot)
        fail($sformatf("stream %0d read no tuser beat after strobe %0d before the RF downlink stopped", s, slot));

    // complete a half word, so that the next samples pair among themselves
    wait_cycles(60);
    if (dl_raw[0].size() % 2 != 0) begin
      @(negedge clk_rf);
      rf_dl_on = 1;
      @(negedge clk_rf);
      rf_dl_on = 0;
      say("one more RF downlink sample completes the last word");
    end
    // note TRACK as the windows of the slot before left it
    wait_strobe(slot + 1);
    for (int c = 0; c < 2; c++) begin
      count[c] = track_count[c];
      reg_read(REG_TRACK + c, previous[c]);
      say($sformatf("TRACK_%s %h before the two RF words", c ? "B" : "A", previous[c]));
    end

    // Delay clk_rf by 1.75 clk_core cycles while the RF side is idle. Without the slip every strobe falls
    // after the read of stream 1 or 3, never between the two streams of a carrier.
    rf_slip = 1.75 * core_period;
    say($sformatf("clk_rf slips %0.3f ns against clk_core", rf_slip));

    // send four samples a lead before the strobe after
    lead = 42;
    #(strobe_time[slot + 1] + real'(strobe_period[slot + 1] - lead) * core_period - $realtime);
    beat_log_stream.delete();
    beat_log_tuser.delete();
    beat_log_time.delete();
    beat_log_on = 1;
    @(negedge clk_rf);
    rf_dl_on = 1;
    repeat (4) @(negedge clk_rf);
    rf_dl_on = 0;
    say($sformatf("two RF downlink words per stream %0d cycles before strobe %0d", lead, slot + 2));

    // read TRACK while the RF side stays idle
    wait_strobe(slot + 2);
    wait_cycles(400);
    beat_log_on = 0;
    for (int c = 0; c < 2; c++)
      reg_read(REG_TRACK + c, value[c]);

    // check that the strobe fell between the second reads of streams 2 and 3
    flags = '{1, 1, 1, 1, 0, 0, 0, 1};
    seen = "";
    foreach (beat_log_stream[n])
      seen = {seen, $sformatf(" %0d:%0d@%0d", beat_log_stream[n], beat_log_tuser[n],
                              to_cycles(beat_log_time[n] - strobe_time[slot + 2]))};
    say($sformatf("bb_dl beats (stream:tuser@cycles after strobe %0d):%s", slot + 2, seen));
    if (beat_log_stream.size() != 8)
      fail($sformatf("%0d bb_dl beats came from the two RF words, expected 8", beat_log_stream.size()));
    else
      foreach (flags[n])
        if (beat_log_stream[n] != n % 4 || beat_log_tuser[n] != flags[n])
          fail($sformatf("bb_dl beat %0d is stream %0d with tuser %0d, expected stream %0d with tuser %0d", n,
                         beat_log_stream[n], beat_log_tuser[n], n % 4, flags[n]));

    // compare with the pair of the windows of the slot that the first words closed
    for (int c = 0; c < 2; c++) begin
      if (track_count[c] != count[c] + 1) begin
        fail($sformatf("TRACK_%s: the bench made %0d pairs from the two RF words, expected 1", c ? "B" : "A",
                       track_count[c] - count[c]));
        continue;
      end
      expected = {16'(resid_f_log[c][count[c]]), 16'(resid_t_log[c][count[c]])};
      if (expected === previous[c])
        fail($sformatf("TRACK_%s: the windows of slot %0d give %h as before, so the case shows nothing",
                       c ? "B" : "A", slot, expected));
      if (value[c] !== expected)
        fail($sformatf("TRACK_%s reads %h after the split second words, the windows of slot %0d give %h",
                       c ? "B" : "A", value[c], slot, expected));
      else
        say($sformatf("TRACK_%s %h, the windows of slot %0d", c ? "B" : "A", value[c], slot));
    end
    dl_defer_pairs = 0;
  endtask

  // Hold bb_dl_tready low from late in a slot until after the fifth strobe, and let the port take one beat
  // just after the first strobe k. That take frees a single read, so one stream reads its tuser beat after
  // strobe k while its partner reads its next one only after strobe k+4, which a two-bit strobe count cannot
  // tell from k. The window that the lone beat closed must be dropped, and each carrier must pair the
  // windows that the reads after strobe k+4 closed.
  task automatic run_tracker_held_port();
    int          held;
    int          lone;
    int          partner;
    int          first;
    int          windows;
    int          count [2];
    int          found [3];
    longint      skipped [4];
    longint      wrong_t;
    longint      wrong_f;
    string       seen;
    logic [31:0] value [2];
    logic [31:0] expected;
    logic [31:0] wrong;

    // Restart the RF side only after a strobe. The split-word case leaves streams 0 to 2 noted as having
    // read their tuser beat after the last strobe, which they have not, so their next one would count twice.
    held = strobe_time.size() + 2;
    wait_strobe(held - 2);
    rf_dl_on = 1;
    say($sformatf("RF downlink at the full rate from strobe %0d", held - 2));

    // hold the port 2,000 cycles before strobe k
    wait_strobe(held - 1);
    #(strobe_time[held - 1] + real'(strobe_period[held - 1] - 2000) * core_period - $realtime);
    for (int s = 0; s < 4; s++)
      if (dl_tuser_strobe[s] != held - 1)
        fail($sformatf("stream %0d read no tuser beat after strobe %0d before the port was held", s, held - 1));
    dl_strict_tuser = 0;
    dl_ready_mode = 2;
    say($sformatf("bb_dl_tready low 2000 cycles before strobe %0d", held));
    wait_cycles(8);
    beat_log_stream.delete();
    beat_log_tuser.delete();
    beat_log_time.delete();
    beat_log_on = 1;

    // take one beat 100 cycles after strobe k
    wait_strobe(held);
    #(strobe_time[held] + 100.0 * core_period - $realtime);
    dl_ready_mode = 3;
    wait_cycles(8);
    if (beat_log_stream.size() != 1)
      fail($sformatf("the port took %0d beats with bb_dl_tready high for one cycle, expected 1",
                     beat_log_stream.size()));
    say($sformatf("bb_dl_tready high for one bb_clk cycle 100 cycles after strobe %0d", held));

    // The single take lets exactly one FIFO word be read, at once and so after strobe k. It leaves the
    // port behind the beats read before strobe k, as the first tuser beat taken after the hold.
    dl_held_strobe = held;

    // keep the port held through strobes k+1 to k+4
    wait_strobe(held + 4);
    #(strobe_time[held + 4] + 200.0 * core_period - $realtime);
    if (beat_log_stream.size() != 1)
      fail($sformatf("the port took %0d beats while bb_dl_tready was held low", beat_log_stream.size() - 1));
    for (int c = 0; c < 2; c++)
      count[c] = track_count[c];
    for (int s = 0; s < 4; s++)
      skipped[s] = dl_skipped[s];
    windows = window_stream.size();
    dl_drops_allowed = 1;
    dl_ready_mode = 0;
    say($sformatf("bb_dl_tready high again 200 cycles after strobe %0d", held + 4));

    // read TRACK 1,200 cycles after strobe k+4
    #(strobe_time[held + 4] + 1200.0 * core_period - $realtime);
    for (int c = 0; c < 2; c++)
      reg_read(REG_TRACK + c, value[c]);

    // find the stream that was read after strobe k
    first = -1;
    seen = "";
    foreach (beat_log_stream[n]) begin
      if (first < 0 && beat_log_tuser[n])
        first = n;
      if (first < 0 || n <= first + 4)
        seen = {seen, $sformatf(" %0d:%0d@%0d", beat_log_stream[n], beat_log_tuser[n],
                                to_cycles(beat_log_time[n] - strobe_time[held + 4]))};
    end
    say($sformatf("bb_dl beats (stream:tuser@cycles after strobe %0d):%s", held + 4, seen));
    if (first < 1 || beat_log_stream.size() < first + 5) begin
      fail($sformatf("no lone tuser beat followed by a read rotation came after the port was held (first at %0d)",
                     first));
      beat_log_on = 0;
      return;
    end
    lone = beat_log_stream[first];
    partner = lone ^ 1;

    // check the reads after strobe k+4, one tuser beat of each stream in rotation
    for (int n = first + 1; n <= first + 4; n++)
      if (beat_log_stream[n] != (lone + n - first) % 4 || !beat_log_tuser[n])
        fail($sformatf("bb_dl beat %0d is stream %0d with tuser %0d, expected stream %0d with tuser 1", n,
                       beat_log_stream[n], beat_log_tuser[n], (lone + n - first) % 4));
    say($sformatf("stream %0d read its tuser beat after strobe %0d, stream %0d only after strobe %0d", lone, held,
                  partner, held + 4));

    // find the windows of the lone carrier
    found = '{-1, -1, -1};
    for (int n = windows; n < window_stream.size(); n++) begin
      if (window_stream[n] == lone && window_strobe[n] == held)
        found[0] = n;
      else if (window_stream[n] == partner && window_strobe[n] == held + 4 && found[1] < 0)
        found[1] = n;
      else if (window_stream[n] == lone && window_strobe[n] == held + 4 && found[2] < 0)
        found[2] = n;
    end
    if (found[0] < 0 || found[1] < 0 || found[2] < 0) begin
      fail($sformatf("the bench closed no windows of streams %0d and %0d after strobes %0d and %0d", lone, partner,
                     held, held + 4));
      beat_log_on = 0;
      return;
    end
    foreach (found[n])
      say($sformatf("stream %0d window closed after strobe %0d: L - E %0d, frequency term %0d",
                    window_stream[found[n]], window_strobe[found[n]], window_t_log[found[n]],
                    window_f_log[found[n]]));
    wrong_t = sat16(window_t_log[found[0]] + window_t_log[found[1]]);
    wrong_f = sat16(window_f_log[found[0]] + window_f_log[found[1]]);
    wrong = {16'(wrong_f), 16'(wrong_t)};

    // compare with the pairs closed after strobe k+4
    for (int c = 0; c < 2; c++) begin
      if (track_count[c] != count[c] + 1) begin
        fail($sformatf("TRACK_%s: the bench made %0d pairs after the port was held, expected 1", c ? "B" : "A",
                       track_count[c] - count[c]));
        continue;
      end
      expected = {16'(resid_f_log[c][count[c]]), 16'(resid_t_log[c][count[c]])};
      if (c == lone >> 1 && expected === wrong)
        fail($sformatf("TRACK_%s: the windows closed after strobe %0d give %h, as the lone window would, so the case shows nothing",
                       c ? "B" : "A", held + 4, expected));
      if (value[c] !== expected)
        fail($sformatf("TRACK_%s reads %h after the port was held over strobes %0d to %0d, the windows closed after strobe %0d give %h%s",
                       c ? "B" : "A", value[c], held, held + 4, held + 4, expected,
                       c == lone >> 1 ? $sformatf(" (with the lone window of stream %0d, %h)", lone, wrong) : ""));
      else
        say($sformatf("TRACK_%s %h, the windows closed after strobe %0d", c ? "B" : "A", value[c], held + 4));
    end
    beat_log_on = 0;

    // let the words that the FIFOs kept drain past the dropped ones
    wait_cycles(1500);
    dl_drops_allowed = 0;
    say($sformatf("downlink streams dropped %0d, %0d, %0d and %0d samples with the port held",
                  dl_skipped[0] - skipped[0], dl_skipped[1] - skipped[1], dl_skipped[2] - skipped[2],
                  dl_skipped[3] - skipped[3]));
    if (dl_skipped[0] == skipped[0])
      fail("no downlink word was dropped with the port held over four strobes");
    for (int s = 1; s < 4; s++)
      if (dl_skipped[s] - skipped[s] != dl_skipped[0] - skipped[0])
        fail("the downlink streams dropped different words with the port held");
    status_expected[ST_DL_OVERFLOW] = 1'b1;
    check_status("after the held downlink port");
    clear_status();
    dl_strict_tuser = 1;
  endtask

  // resets: each alone, all together, swept over the clock phases
  task automatic run_resets();
    real step;
    realtime base;
    logic [31:0] value;
    release_resets();
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    write_manual(0, make_word(0, 21000, 32'd70000000, 32'h0));
    write_manual(1, make_word(0, 43000, -32'sd50000000, 32'h0));
    write_manual(2, make_word(0, 0, 32'd30000000, 32'h0));
    write_manual(3, make_word(0, 0, -32'sd60000000, 32'h0));
    wait_strobe(2);
    status_allowed = 9'h1FF;
    status_allowed[ST_DL_LATE] = 1'b0;
    status_allowed[ST_PROP_LATE] = 1'b0;
    rf_dl_on = 1;
    dl_ready_mode = 1;
    l1_start_before(4, 40);
    wait_strobe(4);
    wait_cycles(800);

    // reset the RF domain alone, sweeping the edge over two clk_rf periods
    step = core_period / 2.0;
    for (int i = 0; i < 18; i++) begin
      @(posedge clk_rf);
      #(step * real'(i) + 0.01);
      rf_rst_n = 1'b0;
      say($sformatf("rf_rst_n low for 40 ns, offset %0.3f ns after a clk_rf edge", step * real'(i) + 0.01));
      fork
        begin
          int edges;
          edges = 0;
          while (bb_ul_tready && edges < 6) begin
            @(posedge bb_clk);
            edges++;
          end
          if (edges > 4)
            fail($sformatf("bb_ul_tready still high at bb_clk edge %0d after rf_rst_n fell", edges - 1));
        end
      join_none
      #(40.0);
      rf_rst_n = 1'b1;
      wait_cycles(900);
      if (!rf_ul_valid)
        fail("the uplink did not restart after rf_rst_n");
    end
    status_allowed[ST_UL_UNDERRUN] = 1'b1;

    // reset the GNSS domain alone during fixes and offer a fix right after
    rf_dl_on = 0;
    l1_on = 0;
    wait_cycles(400);
    reg_write(REG_CONTROL, 32'h0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] fix [$];
      fork
        gnss_send('{32'hA0000000 + i, 32'hB0000000, 32'hC0000000, 32'hD0000000}, 3);
        begin
          @(posedge clk_gnss);
          repeat (i) @(posedge clk_gnss);
          #(core_period * real'(i) * 0.7 + 0.01);
          gnss_rst_n = 1'b0;
          #(40.0);
          gnss_rst_n = 1'b1;
        end
      join
      @(posedge clk_gnss);
      fix = '{32'h10000000 + i, 32'h20000000 + i, 32'h30000000 + i, 32'h40000000 + i};
      gnss_send(fix, 3);
      wait_next_strobe();
      wait_cycles(4100);
      reg_expect(REG_GNSS, fix[0], "GNSS_X after a GNSS reset");
      reg_expect(REG_GNSS + 3, fix[3], "GNSS_TIME after a GNSS reset");
    end

    // reset the core alone in mid-traffic, sweeping over the clk_rf phase
    status_allowed = 9'h1FF;
    for (int i = 0; i < 6; i++) begin
      rf_dl_on = 1;
      l1_paced = 1;
      l1_reanchor();
      l1_on = 1;
      wait_cycles(1200);
      @(posedge clk_rf);
      #(step * real'(3 * i) + 0.02);
      rst_n = 1'b0;
      say($sformatf("rst_n low for 40 ns, offset %0.3f ns after a clk_rf edge", step * real'(3 * i) + 0.02));
      fork
        begin
          int edges;
          edges = 0;
          while (rf_ul_valid && edges < 6) begin
            @(posedge clk_rf);
            edges++;
          end
          if (edges > 4)
            fail($sformatf("rf_ul_valid still high at clk_rf edge %0d after rst_n fell", edges - 1));
        end
        cfg_send('{cfg_header(2, 1, REG_ID), {16'h0, crc16_words('{cfg_header(2, 1, REG_ID)})}}, 1);
      join_none
      #(40.0);
      rst_n = 1'b1;
      wait_cycles(200);
      begin
        logic [31:0] response [$];
        bit timed_out;
        cfg_receive(2, response, timed_out);
        if (!timed_out && (response[0][31:28] != 0 || response[1] != 32'h4D504345))
          fail($sformatf("the read offered during rst_n returned %h %h", response[0], response[1]));
      end
      wait_cycles(1000);
      if (!rf_ul_valid)
        fail("the uplink did not restart after rst_n");
    end

    // assert all resets together and release them in random order
    for (int i = 0; i < 3; i++) begin
      #(real'(random_range(1, 3000)) / 1000.0);
      rst_n = 1'b0;
      rf_rst_n = 1'b0;
      gnss_rst_n = 1'b0;
      say("all three resets low");
      #(40.0);
      case (i)
        0: begin rst_n = 1'b1; #(3.3); rf_rst_n = 1'b1; #(1.1); gnss_rst_n = 1'b1; end
        1: begin gnss_rst_n = 1'b1; #(2.2); rf_rst_n = 1'b1; #(5.7); rst_n = 1'b1; end
        default: begin rf_rst_n = 1'b1; gnss_rst_n = 1'b1; rst_n = 1'b1; end
      endcase
      wait_cycles(1500);
      if (!rf_ul_valid)
        fail("the uplink did not restart after all resets");
    end

    // apply random resets at random times
    for (int i = 0; i < 4; i++) begin
      int which;
      which = random_range(0, 2);
      #(real'(random_range(1, 5000)) / 1000.0);
      case (which)
        0: rst_n = 1'b0;
        1: rf_rst_n = 1'b0;
        default: gnss_rst_n = 1'b0;
      endcase
      say($sformatf("random reset %0d", which));
      #(40.0 + real'(random_range(0, 20000)) / 1000.0);
      rst_n = 1'b1;
      rf_rst_n = 1'b1;
      gnss_rst_n = 1'b1;
      wait_cycles(1500);
    end
    l1_on = 0;
    rf_dl_on = 0;
    wait_cycles(1000);
    reg_read(REG_ID, value);
    if (value != 32'h4D504345)
      fail("ID read after the resets is wrong");
    say($sformatf("checked %0d uplink RF cycles and %0d downlink beats", rf_valid_cycles, dl_beats));
  endtask

  // Loop runs

  // trims seen at the ports, by strobe
  longint     loop_seen_t [64][2];
  longint     loop_seen_f [64][2];

  // read BASE_ADVANCE as a signed number
  function automatic longint loop_base();
    return longint'($signed(shadow_get(REG_BASE_ADVANCE) << 4)) >>> 4;
  endfunction

  // write the registers of an orbit case, with both downlink Doppler scales at 0
  task automatic loop_configure(bit with_ephemeris, output logic [31:0] fix [$]);
    logic [31:0] vectors [0:1023];
    string       path;
    int          handle;
    int          writes;
    int          position;
    path = "tests/cases/orbit_overhead.hex";
    fix.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("orbit vector file %s is missing, the loop run cannot set up the propagator", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, vectors);
    writes = int'(vectors[0]);
    if (writes <= 0 || 1 + 2 * writes + 4 > 1024) begin
      fail($sformatf("%s: cannot parse the write count %h", path, vectors[0]));
      return;
    end
    for (int i = 0; i < writes; i++) begin
      int address;
      address = int'(vectors[1 + 2 * i]);
      if (address == REG_CONTROL || (address >= REG_EPHEMERIS && !with_ephemeris))
        continue;
      reg_write(address, vectors[2 + 2 * i]);
    end
    position = 1 + 2 * writes;
    fix = '{vectors[position], vectors[position + 1], vectors[position + 2], vectors[position + 3]};
    reg_write(REG_K_F_DL_A, 32'h0);
    reg_write(REG_K_F_DL_A + 1, 32'h0);
    reg_write(REG_LOOP_GAIN, 32'(loop_gains));
    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
    say($sformatf("orbit case overhead loaded, LOOP_GAIN %h, BASE_ADVANCE %0d", loop_gains, loop_base()));
  endtask

  // write the sync sequence for one sync burst per slot in every stream
  task automatic loop_sync();
    logic [31:0] value;
    for (int j = 0; j < SYNC_WORDS; j++) begin
      value = $urandom;
      reg_write(REG_SYNC + j, value);
      for (int k = 0; k < 16 && 16 * j + k < CORR_TAPS; k++)
        sync_taps_bench[16 * j + k] = value[2 * k +: 2];
    end
    sync_position = '{300, 410, 520, 630};
    rf_dl_mode = 1;
  endtask

  // move the sync timing and frequency, so that every slot measures other residuals
  function automatic void loop_new_offsets();
    sync_fraction = real'(random_range(50, 950)) / 1000.0;
    sync_frequency = real'(random_range(-1500, 1500)) / 1.0e6;
  endfunction

  // switch the downlink sync traffic
  task automatic loop_traffic(bit on);
    rf_dl_on = on;
    dl_strict_tuser = on;
    say(on ? "downlink with sync bursts on" : "downlink off");
  endtask

  // read what the computation started at strobe index left
  task automatic loop_read(int index, output logic [31:0] words [12], output logic [31:0] report [5]);
    realtime     done;
    int          status;
    logic [31:0] data [$];
    done = strobe_time[index] + real'(4 * PROP_CYCLES + 80) * core_period;
    if ($realtime < done)
      #(done - $realtime);
    cfg_packet('{cfg_header(2, 12, REG_WORD)}, -1, 1, status, data);
    for (int i = 0; i < 12; i++)
      words[i] = (status == 0 && data.size() == 12) ? data[i] : 32'hxxxxxxxx;
    cfg_packet('{cfg_header(2, 5, REG_ADV_REPORT)}, -1, 1, status, data);
    for (int i = 0; i < 5; i++)
      report[i] = (status == 0 && data.size() == 5) ? data[i] : 32'hxxxxxxxx;
    if (strobe_time.size() != index + 1)
      fail($sformatf("strobe %0d: the readback was read after the following strobe", index));
  endtask

  // Read the WORD registers back to back while the computation of strobe index runs, then read the
  // result. Every read must show the last computed word or the new one, and all twelve registers must
  // change together, so no register shows its new word before another has left its old one.
  task automatic loop_read_through(int index, output logic [31:0] words [12], output logic [31:0] report [5]);
    logic [31:0] shown [12];
    logic [31:0] seen [$];
    longint      seen_cycle [$];
    realtime     done;
    int          status;
    logic [31:0] data [$];
    bit          reported [12];
    int          last_old;
    int          first_new;
    int          olds;
    int          news;
    for (int i = 0; i < 12; i++) begin
      shown[i] = loop_last_valid ? loop_last_words[i] : 32'h0;
      reported[i] = 0;
    end

    // read until the computation has ended
    done = strobe_time[index] + real'(4 * PROP_CYCLES + 80) * core_period;
    while ($realtime < done - 40.0 * core_period) begin
      cfg_packet('{cfg_header(2, 12, REG_WORD)}, -1, 1, status, data);
      if (status != 0 || data.size() != 12)
        break;
      foreach (data[i]) begin
        seen.push_back(data[i]);
        seen_cycle.push_back(to_cycles($realtime - strobe_time[index]));
      end
    end
    loop_read(index, words, report);

    // sort each read into old and new
    last_old = -1;
    first_new = seen.size();
    olds = 0;
    news = 0;
    foreach (seen[n]) begin
      int i;
      i = n % 12;
      if (shown[i] === words[i])
        continue;
      if (seen[n] === shown[i]) begin
        olds++;
        last_old = n;
      end else if (seen[n] === words[i]) begin
        news++;
        if (first_new == seen.size())
          first_new = n;
      end else if (!reported[i]) begin
        reported[i] = 1;
        fail($sformatf("strobe %0d: WORD %0d read %h about %0d cycles in, not the last computed %h or the new %h",
                       index, i, seen[n], seen_cycle[n], shown[i], words[i]));
      end
    end
    if (last_old > first_new)
      fail($sformatf("strobe %0d: WORD %0d showed its new word before WORD %0d left the last computed one",
                     index, first_new % 12, last_old % 12));
    if (olds == 0 || news == 0)
      fail($sformatf("strobe %0d: the reads through the computation saw %0d old and %0d new words, too few",
                     index, olds, news));
    else
      say($sformatf("strobe %0d: %0d WORD reads through the computation, %0d old and %0d new", index, seen.size(),
                    olds, news));
  endtask

  // check the readback of strobe index against the reference and hand its words to the downlink model
  task automatic loop_accept(int index, logic [2:0] control, logic [31:0] words [12], logic [31:0] report [5],
                             longint base);
    logic [31:0]  head [3];
    logic [383:0] all;
    corr_word_t   word;
    string        problem;
    int           last;

    // A manual strobe leaves the readback as the last computation left it.
    if (control[0]) begin
      if (loop_last_valid) begin
        for (int i = 0; i < 12; i++)
          if (words[i] !== loop_last_words[i])
            fail($sformatf("strobe %0d, manual: WORD register %0d changed from %h to %h", index, i,
                           loop_last_words[i], words[i]));
        for (int i = 0; i < 3; i++)
          if (report[i] !== loop_last_report[i])
            fail($sformatf("strobe %0d, manual: register %h changed from %h to %h", index, REG_ADV_REPORT + i,
                           loop_last_report[i], report[i]));
      end
      return;
    end

    for (int i = 0; i < 3; i++)
      head[i] = report[i];
    problem = loop_mismatch(words, head, base);
    if (problem != "")
      fail($sformatf("strobe %0d, CONTROL %03b: %s", index, control, problem));
    else
      say($sformatf("strobe %0d: words match, trims A %0d %0d, B %0d %0d", index, loop_trim_t[0], loop_trim_f[0],
                    loop_trim_t[1], loop_trim_f[1]));

    // check TRACK against the window that closed after this strobe
    for (int c = 0; c < 2; c++) begin
      last = resid_strobe[c].size() - 1;
      if (last >= 0 && resid_strobe[c][last] == index + 1
          && report[3 + c] !== {16'(resid_f_log[c][last]), 16'(resid_t_log[c][last])})
        fail($sformatf("strobe %0d: TRACK_%s reads %h, expected e_f %0d e_t %0d", index, c ? "B" : "A",
                       report[3 + c], resid_f_log[c][last], resid_t_log[c][last]));
    end

    // keep the trims seen at the ports
    if (index < 64)
      for (int c = 0; c < 2; c++) begin
        loop_seen_t[index][c] = longint'($signed(words[3 * c])) - longint'($signed(words[6 + 3 * c]));
        loop_seen_f[index][c] = longint'($signed(words[7 + 3 * c]));
      end

    for (int w = 0; w < 4; w++) begin
      word.advance = words[3 * w];
      word.frequency = words[3 * w + 1];
      word.rate = words[3 * w + 2];
      all[96 * w +: 96] = word;
    end
    strobe_words[index] = all;
    strobe_computed[index] = 1'b1;
    loop_last_words = words;
    for (int i = 0; i < 3; i++)
      loop_last_report[i] = report[i];
    loop_last_valid = 1;
  endtask

  // take strobe index with the snapshot control
  task automatic loop_take(int index, logic [2:0] control);
    logic [31:0] words [12];
    logic [31:0] report [5];
    wait_strobe(index);
    strobe_manual[index] = control[0];
    loop_new_offsets();
    loop_step(control, index);
    if (!control[0] && index > 0 && strobe_manual[index - 1])
      loop_read_through(index, words, report);
    else
      loop_read(index, words, report);
    loop_accept(index, control, words, report, loop_base());
  endtask

  // write CONTROL in the running slot where it changes, then take the next strobe
  task automatic loop_next(logic [2:0] control);
    int index;
    index = strobe_time.size();
    if (32'(control) != shadow_get(REG_CONTROL)) begin
      reg_write(REG_CONTROL, 32'(control));
      if (strobe_time.size() != index)
        fail($sformatf("the CONTROL write for strobe %0d crossed it", index));
    end
    loop_take(index, control);
  endtask

  // bb_clk edge on which the response of the last timed write was first offered
  longint timed_response_edge = 0;

  // write one register so that its CRC word is taken on bb_clk edge last_edge
  task automatic reg_write_at(int address, logic [31:0] value, longint last_edge);
    logic [31:0] body [$];
    logic [31:0] words [$];
    logic [31:0] response [$];
    bit          timed_out;
    body = '{cfg_header(1, 1, address), value};
    words = body;
    words.push_back({16'h0, crc16_words(body)});
    if (bb_edges >= last_edge - 4)
      fail($sformatf("the write to %h for bb_clk edge %0d started too late", address, last_edge));
    while (bb_edges < last_edge - 4) begin
      @(posedge bb_clk);
      #(DRIVE_DELAY);
    end
    cfg_send(words, 2);
    if (bb_edges != last_edge)
      fail($sformatf("the CRC word of the write to %h was taken on bb_clk edge %0d, not %0d", address, bb_edges,
                     last_edge));
    cfg_receive(1, response, timed_out);
    timed_response_edge = last_response_edge;
    if (!timed_out && response[0][31:28] != 0)
      fail($sformatf("timed write of %h to %h returned status %0d", value, address, response[0][31:28]));
    shadow[address] = value;
  endtask

  // the bb_clk edge of the next strobe
  function automatic longint loop_next_edge();
    int last;
    last = strobe_edges.size() - 1;
    return strobe_edges[last] + strobe_period[last] / 2;
  endfunction

  // write CONTROL with its CRC word offset bb_clk edges from the next strobe, then take that strobe
  task automatic loop_next_at(logic [2:0] value, int offset, logic [2:0] snapshot);
    int     index;
    longint due;
    index = strobe_time.size();
    due = loop_next_edge();
    say($sformatf("CONTROL %03b written with its CRC word %0d bb_clk edges from strobe %0d", value, offset, index));
    reg_write_at(REG_CONTROL, 32'(value), due + offset);
    wait_strobe(index);
    if (strobe_edges[index] != due)
      fail($sformatf("strobe %0d came on bb_clk edge %0d, not %0d", index, strobe_edges[index], due));
    loop_take(index, snapshot);
  endtask

  // Write the downlink A frequency of the MANUAL words with its CRC word offset bb_clk edges from the
  // next strobe, which is manual, then take that strobe. The strobe uses the value held at it, so a write
  // answered on its edge or later is used from the strobe after, and used is set for one used at it.
  task automatic loop_manual_at(int offset, output int used);
    int           index;
    longint       due;
    logic [31:0]  held;
    logic [31:0]  written;
    logic [383:0] all;
    corr_word_t   word;
    string        outcome;
    index = strobe_time.size();
    due = loop_next_edge();
    held = shadow_get(REG_MANUAL_DL_A_FREQUENCY);
    written = held + 32'd9000000;
    reg_write_at(REG_MANUAL_DL_A_FREQUENCY, written, due + offset);
    loop_take(index, CONTROL_MANUAL);
    used = timed_response_edge < strobe_edges[index];

    // set the word that strobe index must hand to the derotator
    all = strobe_words[index];
    word = all[96 * 2 +: 96];
    word.frequency = used ? written : held;
    all[96 * 2 +: 96] = word;
    strobe_words[index] = all;
    dl_other_frequency[index] = used ? held : written;
    if (used)
      outcome = "used at it";
    else
      outcome = "used from the next strobe";
    say($sformatf("MANUAL_DL_A frequency %h, CRC word %0d and response %0d bb_clk edges from strobe %0d, %s",
                  written, offset, timed_response_edge - strobe_edges[index], index, outcome));
  endtask

  // set up a loop run after a reset: orbit case, fix and sync sequence
  task automatic loop_begin(logic [19:0] gains);
    logic [31:0] fix [$];
    status_allowed[ST_ADV_RANGE] = 1'b1;
    loop_gains = gains;
    loop_configure(1, fix);
    loop_sync();
    if (fix.size() == 4)
      gnss_send(fix, 3);
  endtask

  // compute the first strobe after the reset slot with LOOPS set, then start the downlink
  task automatic loop_start();
    say("waiting for the end of the reset slot");
    loop_next(CONTROL_LOOPS);
    loop_traffic(1);
  endtask

  // compare the trims seen at two strobes
  function automatic bit loop_same(int first, int second);
    for (int c = 0; c < 2; c++)
      if (loop_seen_t[first][c] != loop_seen_t[second][c] || loop_seen_f[first][c] != loop_seen_f[second][c])
        return 0;
    return 1;
  endfunction

  // check for zero trims at one strobe
  function automatic bit loop_zero(int index);
    for (int c = 0; c < 2; c++)
      if (loop_seen_t[index][c] != 0 || loop_seen_f[index][c] != 0)
        return 0;
    return 1;
  endfunction

  // loop_resets: CONTROL and the loops after each reset alone
  task automatic run_loop_resets();
    logic [2:0]  held;
    logic [31:0] fix [$];
    release_resets();
    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first access after the first reset");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h7, "CONTROL after writing all ones");
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_CONTROL, 32'h4, "CONTROL with HOLD alone");
    reg_write(REG_CONTROL, 32'h1);
    loop_begin({5'd1, 5'd3, 5'd2, 5'd4});
    loop_start();

    // learn trims, then stop the residuals
    for (int k = 2; k <= 5; k++)
      loop_next(CONTROL_LOOPS);
    loop_traffic(0);
    if (loop_trim_t[0] == 0 || loop_trim_f[0] == 0 || loop_trim_t[1] == 0 || loop_trim_f[1] == 0)
      fail("the loops learned no trims before the resets");
    held = CONTROL_LOOPS | CONTROL_HOLD;
    loop_next(held);

    // reset the GNSS domain alone
    #(real'(random_range(1, 3000)) / 1000.0);
    gnss_rst_n = 1'b0;
    say("gnss_rst_n low");
    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
    gnss_rst_n = 1'b1;
    reg_expect(REG_CONTROL, 32'(held), "CONTROL after gnss_rst_n alone");
    loop_next(held);
    if (!loop_same(6, 7))
      fail("the trims changed after gnss_rst_n alone");

    // reset the RF domain alone
    #(real'(random_range(1, 3000)) / 1000.0);
    rf_rst_n = 1'b0;
    say("rf_rst_n low");
    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
    rf_rst_n = 1'b1;
    reg_expect(REG_CONTROL, 32'(held), "CONTROL after rf_rst_n alone");
    loop_next(held);
    if (!loop_same(6, 8))
      fail("the trims changed after rf_rst_n alone");

    // reset the core alone, then compute with LOOPS set and no residuals
    #(real'(random_range(1, 3000)) / 1000.0);
    rst_n = 1'b0;
    say("rst_n low");
    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
    rst_n = 1'b1;
    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first access after rst_n alone");
    reg_expect(REG_WORD, 32'h0, "WORD_UL_A_ADVANCE after rst_n alone");
    reg_expect(REG_WORD + 7, 32'h0, "WORD_DL_A_FREQUENCY after rst_n alone");
    loop_configure(0, fix);
    gnss_send(fix, 3);
    say("waiting for the end of the reset slot");
    loop_next(CONTROL_LOOPS);
    if (!loop_zero(1))
      fail("trims survived rst_n");
    check_status("after the loop resets");
  endtask

  // loop_hold: HOLD set and cleared around single slots, with residuals that differ every slot
  task automatic run_loop_hold();
    logic [2:0] held;
    logic [2:0] plan [$];
    held = CONTROL_LOOPS | CONTROL_HOLD;
    release_resets();
    loop_begin({5'd2, 5'd3, 5'd1, 5'd2});
    loop_start();

    // HOLD alone in the snapshot of strobe 5 also drops slot 4, whose residuals come at strobe 6
    plan = '{CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, held, CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, held, held, CONTROL_LOOPS, CONTROL_LOOPS,
             CONTROL_LOOPS, held, CONTROL_LOOPS, CONTROL_LOOPS};
    foreach (plan[n])
      loop_next(plan[n]);

    // check the two-strobe lag at the ports
    if (!loop_same(4, 5) || !loop_same(4, 6))
      fail("strobes 5 and 6 did not keep the trims of strobe 4");
    if (loop_same(6, 7))
      fail("strobe 7 did not apply slot 5, which began with HOLD set and ended with it clear");
    if (!loop_same(8, 9) || !loop_same(8, 10) || !loop_same(8, 11))
      fail("strobes 9 to 11 did not keep the trims of strobe 8");
    if (!loop_same(13, 14) || !loop_same(13, 15))
      fail("strobes 14 and 15 did not keep the trims of strobe 13");
    say($sformatf("%0d carrier updates, %0d residuals dropped, %0d changes of residuals", loop_updates, loop_drops,
                  loop_changes));
    if (loop_updates < 12 || loop_drops < 12)
      fail("too few updates or dropped residuals");
    if (loop_changes < loop_updates + loop_drops - 4)
      fail("the residuals did not change from slot to slot");
    loop_traffic(0);
    wait_cycles(500);
    check_status("after the loop hold run");
  endtask

  // loop_modes: MANUAL, LOOPS and HOLD switched across strobes
  task automatic run_loop_modes();
    logic [2:0] plan [$];
    logic [2:0] manual;
    logic [2:0] hold;
    manual = CONTROL_MANUAL;
    hold = CONTROL_HOLD;
    release_resets();
    loop_begin({5'd3, 5'd2, 5'd2, 5'd3});
    write_manual(0, make_word(2, 1000, 32'd3000000, 32'd0));
    write_manual(1, make_word(-1, 2000, -32'sd2000000, 32'd0));
    write_manual(2, make_word(0, 0, 32'd2000000, 32'd40));
    write_manual(3, make_word(0, 0, -32'sd3000000, -32'sd40));
    loop_start();

    // Strobes 5 and 6 are manual, the second with HOLD, so strobe 7 is held and strobe 8 updates
    // the trims left at strobe 4. Strobe 9 zeroes with HOLD set, and the zeros are kept while held.
    plan = '{CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, manual, manual | hold, CONTROL_LOOPS, CONTROL_LOOPS, hold, CONTROL_LOOPS | hold,
             CONTROL_LOOPS, CONTROL_LOOPS, manual | CONTROL_LOOPS, manual | CONTROL_LOOPS | hold, 3'b000, CONTROL_LOOPS, manual, CONTROL_LOOPS,
             CONTROL_LOOPS};
    foreach (plan[n])
      loop_next(plan[n]);

    // check the rules at the ports
    if (!loop_same(4, 7))
      fail("the trims of strobe 4 did not survive the manual strobes 5 and 6 and the held strobe 7");
    if (loop_same(7, 8))
      fail("strobe 8 did not update the trims");
    if (!loop_zero(9) || !loop_zero(10) || !loop_zero(11))
      fail("strobes 9 to 11 did not keep zero trims");
    if (loop_zero(12))
      fail("strobe 12 did not update the trims from zero");
    if (!loop_zero(15))
      fail("strobe 15 with LOOPS clear did not zero the trims");
    say($sformatf("%0d manual strobes, %0d zeroing strobes, %0d carrier updates, %0d residuals dropped",
                  loop_manual_strobes, loop_zeroings, loop_updates, loop_drops));
    if (loop_manual_strobes < 5 || loop_zeroings < 2 || loop_updates < 10 || loop_drops < 4)
      fail("the plan did not reach every loop rule");
    loop_traffic(0);
    wait_cycles(500);
    check_status("after the loop modes run");
  endtask

  // loop_write: a CONTROL write that completes in the cycle of a strobe is used from the next strobe
  task automatic run_loop_write();
    logic [31:0] words [12];
    logic [31:0] report [5];
    logic [31:0] head [3];
    longint      base_old;
    longint      base_new;
    longint      due;
    int          index;
    int          first_late;
    int          manual_offsets [4];
    int          manual_used;
    int          used_manual;
    bit          used_old;
    bit          used_new;
    logic [2:0]  held;
    held = CONTROL_LOOPS | CONTROL_HOLD;
    manual_offsets = '{-1, 0, 4, 7};
    release_resets();
    loop_begin({5'd2, 5'd2, 5'd2, 5'd2});
    loop_start();
    for (int k = 2; k <= 4; k++)
      loop_next(CONTROL_LOOPS);

    // Find the first CRC edge whose BASE_ADVANCE write misses the strobe. That write completes in the
    // strobe's cycle, as every write one bb_clk edge earlier completes one cycle before it.
    first_late = 99;
    for (int offset = EARLIEST_WRITE; offset <= 2 && first_late > offset - 2; offset++) begin
      index = strobe_time.size();
      due = loop_next_edge();
      base_old = loop_base();
      base_new = base_old + ((index % 2) ? 2 : -2);
      reg_write_at(REG_BASE_ADVANCE, 32'(base_new) & 32'h0FFF_FFFF, due + offset);
      wait_strobe(index);
      strobe_manual[index] = 1'b0;
      loop_new_offsets();
      loop_step(CONTROL_LOOPS, index);
      loop_read(index, words, report);
      for (int i = 0; i < 3; i++)
        head[i] = report[i];
      used_new = loop_mismatch(words, head, base_new) == "";
      used_old = loop_mismatch(words, head, base_old) == "";
      say($sformatf("BASE_ADVANCE write with its CRC word %0d bb_clk edges from strobe %0d: %s", offset, index,
                    used_new ? "used at that strobe" : used_old ? "used from the next strobe" : "matches neither"));
      if (!used_new && !used_old)
        fail($sformatf("strobe %0d used neither BASE_ADVANCE %0d nor %0d", index, base_old, base_new));
      if (used_new && first_late < offset)
        fail($sformatf("a BASE_ADVANCE write %0d edges from the strobe was used after one at %0d missed it", offset,
                       first_late));
      if (used_new && offset >= 0)
        fail($sformatf("a BASE_ADVANCE write taken %0d edges after the strobe was used at it", offset));
      if (used_new && timed_response_edge >= strobe_edges[index])
        fail($sformatf("a BASE_ADVANCE write answered %0d bb_clk edges after strobe %0d was used at it",
                       timed_response_edge - strobe_edges[index], index));
      if (used_old && !used_new && timed_response_edge < strobe_edges[index])
        fail($sformatf("a BASE_ADVANCE write answered %0d bb_clk edges before strobe %0d was not used at it",
                       strobe_edges[index] - timed_response_edge, index));
      if (used_old && first_late == 99)
        first_late = offset;
      loop_accept(index, CONTROL_LOOPS, words, report, used_new ? base_new : base_old);
    end
    if (first_late == 99 || first_late == EARLIEST_WRITE) begin
      fail("no BASE_ADVANCE write was seen to complete in the cycle of a strobe");
      first_late = 0;
    end
    say($sformatf("a write whose CRC word is taken %0d bb_clk edges from a strobe completes in its cycle",
                  first_late));

    // HOLD one cycle before and in the cycle of a strobe
    loop_next_at(held, first_late - 1, held);
    loop_next(CONTROL_LOOPS);
    loop_next(CONTROL_LOOPS);
    loop_next_at(held, first_late, CONTROL_LOOPS);
    loop_next(held);
    loop_next(CONTROL_LOOPS);
    loop_next(CONTROL_LOOPS);

    // LOOPS clear in the cycle of a strobe and one cycle before
    loop_next_at(3'b000, first_late, CONTROL_LOOPS);
    loop_next(3'b000);
    loop_next(CONTROL_LOOPS);
    loop_next_at(3'b000, first_late - 1, 3'b000);
    loop_next(CONTROL_LOOPS);

    // MANUAL in the cycle of a strobe
    loop_next_at(CONTROL_MANUAL | CONTROL_LOOPS, first_late, CONTROL_LOOPS);
    loop_next(CONTROL_MANUAL | CONTROL_LOOPS);
    loop_next(CONTROL_LOOPS);

    // time MANUAL writes around manual strobes, answered one bb_clk cycle before, in the strobe's cycle,
    // and 8 and 14 clk_core cycles after
    loop_next(CONTROL_MANUAL);
    manual_used = 0;
    foreach (manual_offsets[n]) begin
      loop_manual_at(first_late + manual_offsets[n], used_manual);
      manual_used += used_manual;
    end
    if (manual_used != 1)
      fail($sformatf("%0d of the timed MANUAL writes were answered before their strobe, expected 1", manual_used));
    loop_next(CONTROL_LOOPS);
    say($sformatf("%0d carrier updates, %0d residuals dropped, %0d zeroing strobes, %0d manual strobes",
                  loop_updates, loop_drops, loop_zeroings, loop_manual_strobes));
    if (loop_drops < 6 || loop_zeroings < 2 || loop_manual_strobes < 1)
      fail("the timed writes did not reach every case");
    loop_traffic(0);
    wait_cycles(500);
    check_status("after the timed CONTROL writes");
  endtask

  // Main

  realtime watchdog_ns = 2.0e6;
  bit      clocks_ready = 0;

  // clocks
  initial begin
    wait (clocks_ready);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Stretch one low phase of clk_rf by rf_slip when a case sets it. The clock ratio is exact, so without a
  // slip the RF edges keep one phase against the slot strobes.
  initial begin
    wait (clocks_ready);
    #(rf_phase);
    forever begin
      #(rf_half) clk_rf = ~clk_rf;
      if (!clk_rf && rf_slip > 0.0) begin
        #(rf_slip);
        rf_slip = 0.0;
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #(gnss_phase);
    forever #(gnss_half) clk_gnss = ~clk_gnss;
  end

  // watchdog
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : main
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_dl = $test$plusargs("trace_dl");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904225;
    void'($urandom(seed));
    init_tables();
    core_period = real'(2 * $rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    rf_half = real'($rtoi(core_period * 2250.0 + 0.5)) / 1000.0;
    gnss_half = 3.055;
    rf_phase = 0.7;
    gnss_phase = 1.3;
    if (test_name == "loop_resets")
      watchdog_ns = 2.5e6;
    if (test_name == "resets") begin
      rf_phase = real'(random_range(1, 4000)) / 1000.0;
      gnss_phase = real'(random_range(1, 6000)) / 1000.0;
    end
    status_expected = '0;
    status_allowed = '0;
    status_allowed[ST_PROP_LATE] = 1'b0;
    ul_reset_model();
    ul_new_epoch();
    dl_reset_model();
    rf_reset_checker();
    core_reset_models();
    for (int s = 0; s < 4; s++) begin
      dl_sent[s] = 0;
      dl_skipped[s] = 0;
      dl_resync[s] = 0;
      for (int k = 0; k < 4; k++) begin
        trk_best_c[s][k] = 0;
        trk_result_c[s][k] = 0;
      end
      trk_result_e[s] = 0;
      trk_result_l[s] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      phase_last[c] = 0.0;
      phase_gap[c] = 0;
    end
    for (int k = 0; k < CORR_TAPS; k++)
      sync_taps_bench[k] = 2'b00;
    say($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_rf %0.3f ns", test_name, seed, core_period,
                  2.0 * rf_half));

    clocks_ready = 1;

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "divider": run_divider();
      "slot": run_slot();
      "fifo": run_fifo();
      "config": run_config();
      "orbit": run_orbit();
      "tracker": run_tracker();
      "loop_resets": run_loop_resets();
      "loop_hold": run_loop_hold();
      "loop_modes": run_loop_modes();
      "loop_write": run_loop_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    say($sformatf("bb_ul_tready checked low on %0d bb_clk edges with the uplink logic in reset",
                  tready_reset_edges));
    if (tready_reset_edges == 0)
      fail("bb_ul_tready was never checked during a reset");
    say($sformatf("%0d clk_core cycles, %0d uplink beats, %0d uplink RF cycles, %0d downlink beats", core_edges,
                  ul_beats, rf_valid_cycles, dl_beats));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

endmodule
