// Orbit propagator testbench

`timescale 1ps / 1ps

module orbit_propagator_tb;

  import maloja_pkg::*;

  localparam int CORE_HALF = 452;
  localparam int GNSS_HALF = 3055;
  localparam int DONE_LIMIT = 1000;

  // register addresses
  localparam int REG_CONTROL = 'h01;
  localparam int REG_SLOT_PERIOD = 'h03;
  localparam int REG_SLOT_TIME_LO = 'h04;
  localparam int REG_SLOT_TIME_HI = 'h05;
  localparam int REG_K_RATE = 'h06;
  localparam int REG_BASE_ADVANCE = 'h07;
  localparam int REG_EPH_SELECT = 'h08;
  localparam int REG_LOOP_GAIN = 'h09;
  localparam int REG_K_F = 'h0A;
  localparam int REG_GNSS_DROPS = 'h12;
  localparam int REG_ADV_REPORT = 'h14;
  localparam int REG_ADV_FRACTION = 'h15;
  localparam int REG_RANGE_RATE = 'h16;
  localparam int REG_MANUAL = 'h20;
  localparam int REG_WORD = 'h30;
  localparam int REG_GNSS = 'h40;
  localparam int REG_EPHEMERIS = 'h1000;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_gnss = 1'b0;
  logic rst_core = 1'b1;
  logic rst_gnss = 1'b1;
  logic rst_gnss_meta = 1'b1;
  logic rst_gnss_core = 1'b1;
  logic rst_core_meta = 1'b1;
  logic rst_core_gnss = 1'b1;
  logic test_mode = 1'b0;
  logic [1:0] div_phase;
  logic en_div4;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(GNSS_HALF) clk_gnss = !clk_gnss;

  always @(posedge clk_core) begin
    rst_gnss_meta <= rst_gnss;
    rst_gnss_core <= rst_gnss_meta;
  end

  always @(posedge clk_gnss) begin
    rst_core_meta <= rst_core;
    rst_core_gnss <= rst_core_meta;
  end

  // Enables as the clock unit makes them: both run every cycle in reset.
  always @(posedge clk_core) begin
    if (rst_core) begin
      div_phase <= 2'd3;
      en_div4   <= 1'b1;
    end else begin
      div_phase <= div_phase + 2'd1;
      en_div4   <= div_phase == 2'd2;
    end
  end

  // device under test
  logic        gnss_valid = 1'b0;
  logic        gnss_last = 1'b0;
  logic [31:0] gnss_data = '0;
  logic        gnss_ready;
  config_t     cfg;
  logic        start_toggle = 1'b0;
  logic        done_toggle;
  corr_word_t  words [4];
  logic [15:0] resid_t [2];
  logic [15:0] resid_f [2];
  logic [1:0]  resid_fresh;
  logic        eph_req_toggle = 1'b0;
  logic        eph_write = 1'b0;
  logic [8:0]  eph_address = '0;
  logic [63:0] eph_wdata = '0;
  logic        eph_ack_toggle;
  logic [63:0] eph_rdata;
  logic [43:0] adv_report;
  logic [31:0] range_rate;
  corr_word_t  computed_words [4];
  logic [31:0] gnss_fix [4];
  logic [15:0] gnss_drops;

  orbit_propagator dut (
    .clk_core       (clk_core),
    .en_div4        (en_div4),
    .test_mode      (test_mode),
    .rst_core       (rst_core),
    .clk_gnss       (clk_gnss),
    .rst_gnss       (rst_gnss),
    .rst_gnss_core  (rst_gnss_core),
    .rst_core_gnss  (rst_core_gnss),
    .gnss_data      (gnss_data),
    .gnss_last      (gnss_last),
    .gnss_valid     (gnss_valid),
    .gnss_ready     (gnss_ready),
    .cfg            (cfg),
    .start_toggle   (start_toggle),
    .done_toggle    (done_toggle),
    .words          (words),
    .resid_t        (resid_t),
    .resid_f        (resid_f),
    .resid_fresh    (resid_fresh),
    .eph_req_toggle (eph_req_toggle),
    .eph_write      (eph_write),
    .eph_address    (eph_address),
    .eph_wdata      (eph_wdata),
    .eph_ack_toggle (eph_ack_toggle),
    .eph_rdata      (eph_rdata),
    .adv_report     (adv_report),
    .range_rate     (range_rate),
    .computed_words (computed_words),
    .gnss_fix       (gnss_fix),
    .gnss_drops     (gnss_drops)
  );

  int errors = 0;
  int checks = 0;
  int worst_cycles = 0;
  logic [31:0] eph_low [32][16];
  logic [63:0] eph_shadow [32][16];

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("MISMATCH %s: got %08h, expected %08h", what, got, want);
    end
  endtask

  // The delivered words may change only just before done_toggle flips.
  corr_word_t words_before [4];
  logic       done_seen;
  int         words_waiting = -1;

  always @(posedge clk_core) begin
    if (rst_core) begin
      words_waiting = -1;
    end else begin
      if (words_waiting >= 0)
        words_waiting++;
      for (int w = 0; w < 4; w++)
        if (words[w] !== words_before[w])
          words_waiting = 0;
      if (done_toggle !== done_seen)
        words_waiting = -1;
      if (words_waiting > 8) begin
        errors++;
        $display("MISMATCH words changed without done_toggle at %0t", $time);
        words_waiting = -1;
      end
    end
    words_before = words;
    done_seen    = done_toggle;
  end

  // configuration registers
  task automatic reset_registers();
    cfg = '0;
    cfg.manual      = 1'b1;
    cfg.slot_period = SLOT_PERIOD_RESET;
    cfg.slot_time   = 48'd4294967;
    cfg.k_rate      = 32'd17476;
    cfg.k_f_ul_a    = 32'd30257502;
    cfg.k_f_ul_b    = 32'd30410318;
    cfg.k_f_dl_a    = -32'sd33161000;
    cfg.k_f_dl_b    = -32'sd33313815;
  endtask

  task automatic eph_access(input logic write, input logic [8:0] address, input logic [63:0] data,
                            output logic [63:0] result);
    int wait_cycles;
    @(posedge clk_core iff div_phase[0] == 1'b1);
    eph_write      <= write;
    eph_address    <= address;
    eph_wdata      <= data;
    eph_req_toggle <= !eph_req_toggle;
    @(posedge clk_core);
    wait_cycles = 0;
    while (eph_ack_toggle != eph_req_toggle) begin
      @(posedge clk_core);
      wait_cycles++;
      if (wait_cycles > 8000) begin
        $display("BENCH FAIL: ephemeris access not acknowledged");
        $finish;
      end
    end
    result = eph_rdata;
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    logic [63:0] unused;
    if (address >= REG_EPHEMERIS && address < REG_EPHEMERIS + 'h400) begin
      int set_index;
      int word_index;
      set_index  = (address - REG_EPHEMERIS) >> 5;
      word_index = (address >> 1) & 15;
      if (address[0] == 1'b0) begin
        eph_low[set_index][word_index] = value;
      end else begin
        eph_shadow[set_index][word_index] = {value, eph_low[set_index][word_index]};
        eph_access(1'b1, 9'(set_index * 16 + word_index), {value, eph_low[set_index][word_index]},
                   unused);
      end
      return;
    end
    @(posedge clk_core iff div_phase[0] == 1'b1);
    case (address)
      REG_CONTROL: begin
        cfg.manual <= value[0];
        cfg.loops  <= value[1];
        cfg.hold   <= value[2];
      end
      REG_SLOT_PERIOD:  cfg.slot_period <= value[20:0];
      REG_SLOT_TIME_LO: cfg.slot_time[31:0] <= value;
      REG_SLOT_TIME_HI: cfg.slot_time[47:32] <= value[15:0];
      REG_K_RATE:       cfg.k_rate <= value;
      REG_BASE_ADVANCE: cfg.base_advance <= value[27:0];
      REG_EPH_SELECT:   cfg.eph_select <= value[4:0];
      REG_LOOP_GAIN: begin
        cfg.kp_t <= value[4:0];
        cfg.ki_t <= value[9:5];
        cfg.kp_f <= value[14:10];
        cfg.ki_f <= value[19:15];
      end
      REG_K_F + 0: cfg.k_f_ul_a <= value;
      REG_K_F + 1: cfg.k_f_ul_b <= value;
      REG_K_F + 2: cfg.k_f_dl_a <= value;
      REG_K_F + 3: cfg.k_f_dl_b <= value;
      REG_MANUAL + 0:  cfg.manual_ul_a.advance <= value;
      REG_MANUAL + 1:  cfg.manual_ul_a.frequency <= value;
      REG_MANUAL + 2:  cfg.manual_ul_a.rate <= value;
      REG_MANUAL + 3:  cfg.manual_ul_b.advance <= value;
      REG_MANUAL + 4:  cfg.manual_ul_b.frequency <= value;
      REG_MANUAL + 5:  cfg.manual_ul_b.rate <= value;
      REG_MANUAL + 6:  cfg.manual_dl_a.advance <= value;
      REG_MANUAL + 7:  cfg.manual_dl_a.frequency <= value;
      REG_MANUAL + 8:  cfg.manual_dl_a.rate <= value;
      REG_MANUAL + 9:  cfg.manual_dl_b.advance <= value;
      REG_MANUAL + 10: cfg.manual_dl_b.frequency <= value;
      REG_MANUAL + 11: cfg.manual_dl_b.rate <= value;
      default: begin
        $display("BENCH FAIL: no register at %05h", address);
        $finish;
      end
    endcase
  endtask

  function automatic logic [31:0] field_of(input corr_word_t word, input int field);
    case (field)
      0:       return word.advance;
      1:       return word.frequency;
      default: return word.rate;
    endcase
  endfunction

  function automatic logic [31:0] read_register(input int address);
    if (address == REG_GNSS_DROPS)
      return {16'd0, gnss_drops};
    if (address == REG_ADV_REPORT)
      return {4'd0, adv_report[43:16]};
    if (address == REG_ADV_FRACTION)
      return {16'd0, adv_report[15:0]};
    if (address == REG_RANGE_RATE)
      return range_rate;
    if (address >= REG_WORD && address < REG_WORD + 12)
      return field_of(computed_words[(address - REG_WORD) / 3], (address - REG_WORD) % 3);
    if (address >= REG_GNSS && address < REG_GNSS + 4)
      return gnss_fix[address - REG_GNSS];
    return 32'hDEAD_BEEF;
  endfunction

  // GNSS link
  task automatic send_gnss(input logic [31:0] data [], input int count, input bit mark_last = 1'b1);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_gnss);
      gnss_valid <= 1'b1;
      gnss_data  <= data[n];
      gnss_last  <= mark_last && n == count - 1;
      @(posedge clk_gnss iff gnss_ready);
      gnss_valid <= 1'b0;
      gnss_last  <= 1'b0;
    end
    repeat (3) @(posedge clk_gnss);
  endtask

  // Flip the start toggle on a clk_div4 edge, as the slot strobe does, and count clk_div4
  // cycles until done_toggle follows.
  task automatic run_strobe(output int cycles);
    repeat (2) @(posedge clk_core);
    @(posedge clk_core iff div_phase == 2'd3);
    start_toggle <= !start_toggle;
    wait_done(cycles);
  endtask

  task automatic wait_done(output int cycles);
    logic done_before;
    done_before = done_toggle;
    cycles = 0;
    while (done_toggle == done_before) begin
      @(posedge clk_core iff div_phase == 2'd3);
      cycles++;
      if (cycles > 4 * DONE_LIMIT) begin
        $display("BENCH FAIL: no done after %0d clk_div4 cycles", cycles);
        $finish;
      end
    end
    if (cycles > worst_cycles)
      worst_cycles = cycles;
  endtask

  // vector file from the model
  logic [31:0] vector [4096];
  logic [31:0] baseline [12];

  task automatic run_case(input string name);
    int position;
    int count;
    int cycles;
    logic [31:0] fix [];
    $display("case %s", name);
    for (int n = 0; n < 4096; n++)
      vector[n] = '0;
    $readmemh(name, vector);
    position = 0;
    count = vector[position];
    position++;
    for (int n = 0; n < count; n++) begin
      write_register(vector[position], vector[position + 1]);
      position += 2;
    end
    fix = new[4];
    for (int n = 0; n < 4; n++)
      fix[n] = vector[position + n];
    position += 4;
    send_gnss(fix, 4);
    run_strobe(cycles);
    $display("  done after %0d clk_div4 cycles", cycles);
    count = vector[position];
    position++;
    for (int n = 0; n < count; n++) begin
      check($sformatf("%s register %02h", name, vector[position]), read_register(vector[position]),
            vector[position + 1]);
      position += 2;
    end

    // further expected blocks belong to later strobes without a new fix
    while (vector[position] != 0) begin
      run_strobe(cycles);
      $display("  next slot done after %0d clk_div4 cycles", cycles);
      count = vector[position];
      position++;
      for (int n = 0; n < count; n++) begin
        check($sformatf("%s slot register %02h", name, vector[position]),
              read_register(vector[position]), vector[position + 1]);
        position += 2;
      end
    end
    for (int w = 0; w < 4; w++) begin
      check($sformatf("%s word %0d delivered", name, w), words[w].advance, computed_words[w].advance);
      check($sformatf("%s word %0d delivered", name, w), words[w].frequency,
            computed_words[w].frequency);
      check($sformatf("%s word %0d delivered", name, w), words[w].rate, computed_words[w].rate);
      baseline[3 * w]     = words[w].advance;
      baseline[3 * w + 1] = words[w].frequency;
      baseline[3 * w + 2] = words[w].rate;
    end
    if (cycles > DONE_LIMIT) begin
      errors++;
      $display("MISMATCH %s took %0d clk_div4 cycles", name, cycles);
    end
  endtask

  // reference for the loops
  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  int integral_t_model [2];
  int integral_f_model [2];
  int trim_t_model [2];
  int trim_f_model [2];

  function automatic int loop_term(input int base, input longint error, input logic [4:0] shift);
    return sat32(longint'(base) - longint'($signed(sat32(error <<< shift))));
  endfunction

  task automatic loop_model(input logic [1:0] fresh, input logic [19:0] gains);
    for (int c = 0; c < 2; c++) begin
      longint error_t;
      longint error_f;
      if (!fresh[c])
        continue;
      error_t = longint'($signed(resid_t[c]));
      error_f = longint'($signed(resid_f[c]));
      integral_t_model[c] = loop_term(integral_t_model[c], error_t, gains[9:5]);
      trim_t_model[c]     = loop_term(integral_t_model[c], error_t, gains[4:0]);
      integral_f_model[c] = loop_term(integral_f_model[c], error_f, gains[19:15]);
      trim_f_model[c]     = loop_term(integral_f_model[c], error_f, gains[14:10]);
    end
  endtask

  task automatic check_loop_words(input string what);
    for (int w = 0; w < 4; w++) begin
      longint advance;
      longint frequency;
      advance   = longint'($signed(baseline[3 * w])) + (w < 2 ? longint'(trim_t_model[w & 1]) : 0);
      frequency = longint'($signed(baseline[3 * w + 1])) + longint'(trim_f_model[w & 1]);
      check($sformatf("%s word %0d advance", what, w), words[w].advance, sat32(advance));
      check($sformatf("%s word %0d frequency", what, w), words[w].frequency, sat32(frequency));
      check($sformatf("%s word %0d rate", what, w), words[w].rate, baseline[3 * w + 2]);
    end
  endtask

  task automatic resend_fix();
    logic [31:0] fix [];
    fix = new[4];
    for (int n = 0; n < 4; n++)
      fix[n] = gnss_fix[n];
    send_gnss(fix, 4);
  endtask

  // tests
  task automatic test_cases();
    run_case("tests/cases/orbit_overhead.hex");
    run_case("tests/cases/orbit_low_elevation.hex");
    run_case("tests/cases/orbit_receding.hex");
    run_case("tests/cases/orbit_rewrite.hex");
  endtask

  task automatic test_loops();
    int cycles;
    logic [19:0] gains;
    run_case("tests/cases/orbit_receding.hex");
    $display("loops on, fresh residuals on both carriers");
    gains = {5'd3, 5'd6, 5'd2, 5'd4};
    write_register(REG_LOOP_GAIN, {12'd0, gains});
    write_register(REG_CONTROL, 32'h2);
    resid_t[0] = 16'sd1234;
    resid_f[0] = -16'sd20000;
    resid_t[1] = -16'sd77;
    resid_f[1] = 16'sd5;
    resid_fresh = 2'b11;
    integral_t_model = '{0, 0};
    integral_f_model = '{0, 0};
    trim_t_model = '{0, 0};
    trim_f_model = '{0, 0};
    for (int round = 0; round < 3; round++) begin
      resend_fix();
      run_strobe(cycles);
      loop_model(resid_fresh, gains);
      check_loop_words($sformatf("loops round %0d", round));
    end
    $display("loops on, new residuals for carrier B only");
    resid_fresh = 2'b10;
    resid_t[0] = 16'sd9999;
    resid_t[1] = 16'sd300;
    resend_fix();
    run_strobe(cycles);
    loop_model(resid_fresh, gains);
    check_loop_words("carrier B only");
    $display("saturating gains");
    gains = {5'd31, 5'd31, 5'd31, 5'd31};
    write_register(REG_LOOP_GAIN, {12'd0, gains});
    resid_fresh = 2'b11;
    resend_fix();
    run_strobe(cycles);
    loop_model(resid_fresh, gains);
    check_loop_words("saturating gains");
    $display("loops off clears the trims");
    write_register(REG_CONTROL, 32'h0);
    integral_t_model = '{0, 0};
    integral_f_model = '{0, 0};
    trim_t_model = '{0, 0};
    trim_f_model = '{0, 0};
    resend_fix();
    run_strobe(cycles);
    check_loop_words("loops off");
  endtask

  // Each strobe brings new residuals, so a residual applied at a wrong strobe shows in the trims.
  task automatic test_hold();
    int          cycles;
    logic [19:0] gains;
    logic [2:0]  control [];
    bit          hold_previous;
    run_case("tests/cases/orbit_receding.hex");
    gains = {5'd3, 5'd6, 5'd2, 5'd4};
    write_register(REG_LOOP_GAIN, {12'd0, gains});
    control = '{3'b010, 3'b110, 3'b010, 3'b010, 3'b110, 3'b110, 3'b010, 3'b010, 3'b100, 3'b110, 3'b010,
                3'b010, 3'b111, 3'b010, 3'b010, 3'b001, 3'b010, 3'b101, 3'b000, 3'b010};
    integral_t_model = '{0, 0};
    integral_f_model = '{0, 0};
    trim_t_model = '{0, 0};
    trim_f_model = '{0, 0};
    hold_previous = 1'b0;
    for (int round = 0; round < control.size(); round++) begin
      string what;
      what = $sformatf("hold round %0d control %03b", round, control[round]);
      write_register(REG_CONTROL, 32'(control[round]));
      resid_t[0] = 16'(37 * round - 300);
      resid_f[0] = 16'(1000 - 211 * round);
      resid_t[1] = 16'(5 - 13 * round);
      resid_f[1] = 16'(97 * round + 11);
      resid_fresh = round == 3 ? 2'b01 : 2'b11;
      resend_fix();
      run_strobe(cycles);

      // follow the loop rule
      if (control[round][0]) begin
        for (int w = 0; w < 4; w++)
          check($sformatf("%s manual word %0d", what, w), words[w].advance, 32'h0);
      end else begin
        if (!control[round][1]) begin
          integral_t_model = '{0, 0};
          integral_f_model = '{0, 0};
          trim_t_model = '{0, 0};
          trim_f_model = '{0, 0};
        end else if (!control[round][2] && !hold_previous) begin
          loop_model(resid_fresh, gains);
        end
        check_loop_words(what);
      end
      hold_previous = control[round][2];
    end
  endtask

  task automatic test_manual();
    int cycles;
    logic [43:0] report;
    run_case("tests/cases/orbit_overhead.hex");
    report = adv_report;
    $display("manual words");
    for (int n = 0; n < 12; n++)
      write_register(REG_MANUAL + n, 32'h1111_0000 * (n + 1) + n);
    write_register(REG_CONTROL, 32'h3);
    run_strobe(cycles);
    $display("  done after %0d clk_div4 cycles", cycles);
    for (int n = 0; n < 12; n++) begin
      check($sformatf("manual word %0d", n), field_of(words[n / 3], n % 3), 32'h1111_0000 * (n + 1) + n);
      check($sformatf("readback %0d in manual mode", n), read_register(REG_WORD + n), baseline[n]);
    end
    check("ADV_REPORT in manual mode", {4'd0, adv_report[43:16]}, {4'd0, report[43:16]});
    if (cycles > 8) begin
      errors++;
      $display("MISMATCH manual mode took %0d cycles", cycles);
    end
    $display("a write at the strobe edge waits for the next strobe");
    resend_fix();
    @(posedge clk_core iff div_phase == 2'd3);
    cfg.manual   <= 1'b0;
    start_toggle <= !start_toggle;
    wait_done(cycles);
    check("manual word kept at the strobe edge", words[0].advance, 32'h1111_0000);
    if (cycles > 8) begin
      errors++;
      $display("MISMATCH a write at the strobe edge was used at once");
    end

    // send the fix again, since the manual strobe took it and advanced T_NEXT
    resend_fix();
    run_strobe(cycles);
    for (int n = 0; n < 12; n++)
      check($sformatf("word %0d after manual", n), field_of(words[n / 3], n % 3), baseline[n]);
  endtask

  task automatic test_gnss();
    int cycles;
    logic [31:0] data [];
    data = new[6];
    foreach (data[n])
      data[n] = 32'hA000_0000 + n;
    $display("manual mode after reset reads back zero words");
    run_strobe(cycles);
    for (int n = 0; n < 12; n++) begin
      check($sformatf("readback %0d after reset", n), read_register(REG_WORD + n), 32'd0);
      check($sformatf("manual word %0d after reset", n), field_of(words[n / 3], n % 3), 32'd0);
    end
    $display("short and long fixes are dropped");
    send_gnss(data, 3);
    send_gnss(data, 5);
    send_gnss(data, 1);
    repeat (20) @(posedge clk_core);
    check("GNSS_DROPS", {16'd0, gnss_drops}, 32'd3);
    run_strobe(cycles);
    check("GNSS_X unchanged", gnss_fix[0], 32'd0);
    $display("a complete fix after the drops");
    data[0] = 32'h0000_1234;
    data[1] = 32'hFFFF_0000;
    data[2] = 32'h0123_4567;
    data[3] = 32'h0000_0010;
    send_gnss(data, 4);
    run_strobe(cycles);
    for (int n = 0; n < 4; n++)
      check($sformatf("GNSS word %0d", n), gnss_fix[n], data[n]);
    $display("gnss reset in the middle of a fix");
    data[0] = 32'h0000_7777;
    send_gnss(data, 2, 1'b0);
    @(posedge clk_gnss);
    rst_gnss <= 1'b1;
    repeat (8) @(posedge clk_gnss);
    rst_gnss <= 1'b0;
    repeat (8) @(posedge clk_gnss);
    data[0] = 32'h0000_5555;
    send_gnss(data, 4);
    run_strobe(cycles);
    check("GNSS_X after gnss reset", gnss_fix[0], 32'h0000_5555);
    check("GNSS_DROPS after gnss reset", {16'd0, gnss_drops}, 32'd3);
    $display("a fix is taken once");
    data[0] = 32'h0000_6666;
    send_gnss(data, 4);
    run_strobe(cycles);
    check("GNSS_X taken", gnss_fix[0], 32'h0000_6666);
  endtask

  // Send a fix until a reset cuts it, so the collector sees a leading part of the words.
  task automatic send_until_reset(input logic [31:0] data [], input int delay, input bit core);
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          @(posedge clk_gnss);
          gnss_valid <= 1'b1;
          gnss_data  <= data[n];
          gnss_last  <= n == 3;
          @(posedge clk_gnss iff gnss_ready || rst_gnss || rst_core_gnss);
          gnss_valid <= 1'b0;
          gnss_last  <= 1'b0;
          if (rst_gnss || rst_core_gnss)
            break;
        end
      end
      begin
        repeat (delay) @(posedge clk_gnss);
        if (core) begin
          @(posedge clk_core);
          rst_core       <= 1'b1;
          start_toggle   <= 1'b0;
          eph_req_toggle <= 1'b0;
          repeat (50) @(posedge clk_core);
          rst_core <= 1'b0;
        end else begin
          rst_gnss <= 1'b1;
          repeat (8) @(posedge clk_gnss);
          rst_gnss <= 1'b0;
        end
      end
    join
    gnss_valid <= 1'b0;
    repeat (12) @(posedge clk_gnss);
  endtask

  task automatic test_link_resets();
    int cycles;
    logic [31:0] data [];
    logic [15:0] drops_before;
    data = new[4];
    for (int core = 0; core < 2; core++) begin
      for (int delay = 0; delay < 12; delay++) begin
        $display("%s reset %0d clk_gnss cycles into a fix", core ? "core" : "gnss", delay);
        drops_before = core ? 16'd0 : gnss_drops;
        data[0] = 32'h0100_0000 + delay;
        data[1] = 32'h0200_0000 + delay;
        data[2] = 32'h0300_0000 + delay;
        data[3] = 32'h0400_0000 + delay;
        send_until_reset(data, delay, core[0]);
        data[0] = 32'h0900_0000 + delay;
        send_gnss(data, 4);
        run_strobe(cycles);
        for (int n = 0; n < 4; n++)
          check($sformatf("fix word %0d after the reset", n), gnss_fix[n], data[n]);
        check("GNSS_DROPS after the reset", {16'd0, gnss_drops}, {16'd0, drops_before});
      end
    end
  endtask

  task automatic test_ephemeris();
    int cycles;
    logic [63:0] result;
    logic done_before;
    $display("ephemeris write and read back");
    for (int n = 0; n < 16; n++) begin
      eph_access(1'b1, 9'(5 * 16 + n), {32'hC0DE_0000 + n, 32'h1234_5678 ^ n}, result);
      eph_access(1'b1, 9'(31 * 16 + n), ~{32'hC0DE_0000 + n, 32'h1234_5678 ^ n}, result);
    end
    for (int n = 0; n < 16; n++) begin
      eph_access(1'b0, 9'(5 * 16 + n), '0, result);
      check($sformatf("set 5 word %0d high", n), result[63:32], 32'hC0DE_0000 + n);
      check($sformatf("set 5 word %0d low", n), result[31:0], 32'h1234_5678 ^ n);
      eph_access(1'b0, 9'(31 * 16 + n), '0, result);
      check($sformatf("set 31 word %0d", n), result[31:0], ~(32'h1234_5678 ^ n));
    end
    $display("an access waits for the computation");
    done_before = done_toggle;
    @(posedge clk_core iff div_phase == 2'd3);
    start_toggle <= !start_toggle;
    repeat (12) @(posedge clk_core);
    eph_access(1'b0, 9'(5 * 16 + 3), '0, result);
    if (done_toggle == done_before) begin
      errors++;
      $display("MISMATCH ephemeris read finished before the computation");
    end
    check("read after computation", result[31:0], 32'h1234_5678 ^ 3);
  endtask

  task automatic test_reset();
    int cycles;
    run_case("tests/cases/orbit_overhead.hex");
    $display("core reset in the middle of a computation");
    @(posedge clk_core iff div_phase == 2'd3);
    start_toggle <= !start_toggle;
    repeat (600) @(posedge clk_core);
    rst_core       <= 1'b1;
    start_toggle   <= 1'b0;
    eph_req_toggle <= 1'b0;
    repeat (40) @(posedge clk_core);
    check("done toggle in reset", {31'd0, done_toggle}, 32'd0);
    for (int n = 0; n < 12; n++)
      check($sformatf("word %0d in reset", n), field_of(words[n / 3], n % 3), 32'd0);
    check("ADV_REPORT in reset", {4'd0, adv_report[43:16]}, 32'd0);
    @(posedge clk_core);
    rst_core <= 1'b0;
    reset_registers();
    repeat (40) @(posedge clk_core);
    run_case("tests/cases/orbit_overhead.hex");
  endtask

  // run
  string test_name;
  string case_name;

  initial begin
    reset_registers();
    resid_t = '{16'd0, 16'd0};
    resid_f = '{16'd0, 16'd0};
    resid_fresh = 2'b00;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    rst_gnss <= 1'b0;
    repeat (20) @(posedge clk_core);
    $display("test %s", test_name);
    case (test_name)
      "cases":     test_cases();
      "loops":     test_loops();
      "hold":      test_hold();
      "manual":    test_manual();
      "gnss":      test_gnss();
      "ephemeris": test_ephemeris();
      "reset":     test_reset();
      "links":     test_link_resets();
      "file": begin
        if (!$value$plusargs("case=%s", case_name)) begin
          $display("BENCH FAIL: +case=FILE missing");
          $finish;
        end
        run_case(case_name);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("FIGURE cycles %0d", worst_cycles);
    $display("%0d checks, %0d errors, slowest computation %0d clk_div4 cycles", checks, errors,
             worst_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
