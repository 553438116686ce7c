// Configuration port unit test

`timescale 1ns / 1ps

module config_port_tb;

  import maloja_pkg::*;

  logic                   clk_core = 1'b0;
  logic                   clk_rf = 1'b0;
  logic                   clk_gnss = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   rst_core;
  logic [1:0]             div_phase;
  logic                   en_div2;
  logic                   en_div4;
  logic                   bb_clk;
  logic                   clk_div4;
  logic [31:0]            cfg_data = '0;
  logic                   cfg_last = 1'b0;
  logic                   cfg_valid = 1'b0;
  logic                   cfg_ready;
  logic [31:0]            cfg_rsp_data;
  logic                   cfg_rsp_valid;
  logic                   cfg_rsp_ready = 1'b0;
  config_t                cfg;
  logic [2*CORR_TAPS-1:0] sync_taps;
  logic [STATUS_BITS-1:0] events = '0;
  logic [43:0]            adv_report;
  logic [31:0]            range_rate;
  corr_word_t             computed_words [4];
  logic [31:0]            gnss_fix [4];
  logic [15:0]            gnss_drops;
  logic [15:0]            resid_t [2];
  logic [15:0]            resid_f [2];
  logic [15:0]            peak_index [4];
  logic [15:0]            peak_mag [4];
  logic                   eph_req_toggle;
  logic                   eph_write;
  logic [8:0]             eph_address;
  logic [63:0]            eph_wdata;
  logic                   eph_ack_toggle = 1'b0;
  logic [63:0]            eph_rdata = '0;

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
    .rst_core      (rst_core),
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

  config_port dut (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (test_mode),
    .rst_core       (rst_core),
    .rst_port       (rst_core),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .cfg            (cfg),
    .sync_taps      (sync_taps),
    .events         (events),
    .adv_report     (adv_report),
    .range_rate     (range_rate),
    .computed_words (computed_words),
    .gnss_fix       (gnss_fix),
    .gnss_drops     (gnss_drops),
    .resid_t        (resid_t),
    .resid_f        (resid_f),
    .peak_index     (peak_index),
    .peak_mag       (peak_mag),
    .eph_req_toggle (eph_req_toggle),
    .eph_write      (eph_write),
    .eph_address    (eph_address),
    .eph_wdata      (eph_wdata),
    .eph_ack_toggle (eph_ack_toggle),
    .eph_rdata      (eph_rdata)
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

  // packet CRC, one byte at a time
  function automatic logic [15:0] packet_crc(logic [31:0] words [$]);
    logic [15:0] crc;

    crc = 16'hFFFF;
    foreach (words[n]) begin
      for (int i = 31; i >= 0; i--) begin
        if (crc[15] ^ words[n][i])
          crc = {crc[14:0], 1'b0} ^ 16'h8005;
        else
          crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // read-only sources
  initial begin
    adv_report = 44'h9AB_CDEF_1234;
    range_rate = 32'hFEDC_BA98;
    gnss_drops = 16'h0123;
    for (int w = 0; w < 4; w++) begin
      computed_words[w] = {32'h1000_0000 + 32'(w), 32'h2000_0000 + 32'(w), 32'h3000_0000 + 32'(w)};
      gnss_fix[w] = 32'h4000_0000 + 32'(w);
      peak_index[w] = 16'h5000 + 16'(w);
      peak_mag[w] = 16'h6000 + 16'(w);
    end
    for (int c = 0; c < 2; c++) begin
      resid_t[c] = 16'h7000 + 16'(c);
      resid_f[c] = 16'h8000 + 16'(c);
    end
  end

  // L1 model on bb_clk
  // Words wait in tx_words and leave one per transfer. Response words are collected in rx_words.
  logic [32:0] tx_words [$];
  logic [31:0] rx_words [$];
  int          gap_chance = 0;
  int          stall_chance = 0;
  bit          rsp_was_waiting = 1'b0;
  logic [31:0] rsp_held;

  always @(posedge bb_clk) begin
    if (cfg_valid && cfg_ready)
      void'(tx_words.pop_front());
    if (cfg_rsp_valid && cfg_rsp_ready)
      rx_words.push_back(cfg_rsp_data);

    // a response word stays until it is taken
    if (rsp_was_waiting && !rst_core && (!cfg_rsp_valid || cfg_rsp_data !== rsp_held))
      fail("response word changed before it was taken");
    rsp_was_waiting = cfg_rsp_valid && !cfg_rsp_ready;
    rsp_held = cfg_rsp_data;

    if (cfg_valid && !(cfg_ready)) begin
      // keep offering the same word
    end else if (tx_words.size() != 0 && !(gap_chance != 0 && $urandom_range(1, gap_chance) == 1)) begin
      cfg_valid <= 1'b1;
      cfg_last  <= tx_words[0][32];
      cfg_data  <= tx_words[0][31:0];
    end else begin
      cfg_valid <= 1'b0;
      cfg_last  <= 1'b0;
      cfg_data  <= 32'($urandom);
    end
    cfg_rsp_ready <= !(stall_chance != 0 && $urandom_range(1, stall_chance) == 1);
  end

  // ready must not stay high while an ephemeris access waits
  always @(posedge clk_core) begin
    if (eph_req_toggle != eph_ack_toggle && cfg_ready)
      fail("cfg_ready high while an ephemeris access waits");
  end

  // propagator side of the ephemeris handshake on clk_div4
  logic [63:0] eph_memory [512];
  int          eph_delay = 3;
  int          eph_countdown = -1;
  int          eph_writes = 0;
  int          eph_reads = 0;

  initial begin
    for (int i = 0; i < 512; i++)
      eph_memory[i] = {$urandom, $urandom};
  end

  always @(posedge clk_div4) begin
    if (rst_core) begin
      eph_ack_toggle <= 1'b0;
      eph_countdown = -1;
    end else if (eph_req_toggle != eph_ack_toggle) begin
      if (eph_countdown < 0) begin
        eph_countdown = eph_delay;
      end else if (eph_countdown == 0) begin
        if (eph_write) begin
          eph_memory[eph_address] = eph_wdata;
          eph_writes++;
        end else begin
          eph_rdata <= eph_memory[eph_address];
          eph_reads++;
        end
        eph_ack_toggle <= eph_req_toggle;
        eph_countdown = -1;
      end else begin
        eph_countdown--;
      end
    end
  end

  // send words and wait for the response
  task automatic exchange(input logic [31:0] words [$], input int last_at, input int response_words,
                          output logic [31:0] response [$]);
    int waited;

    rx_words.delete();
    foreach (words[n])
      tx_words.push_back({n == last_at, words[n]});
    waited = 0;
    while (rx_words.size() < response_words && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (20) @(posedge bb_clk);
    if (rx_words.size() != response_words)
      fail($sformatf("%0d response words, expected %0d", rx_words.size(), response_words));
    if (tx_words.size() != 0)
      fail($sformatf("%0d words not taken", tx_words.size()));
    response = rx_words;
  endtask

  // build a packet with its CRC word
  function automatic void add_crc(ref logic [31:0] words [$]);
    words.push_back(32'(packet_crc(words)));
  endfunction

  task automatic expect_response(input logic [31:0] words [$], input int last_at, input logic [3:0] status,
                                 input string name);
    logic [31:0] response [$];

    exchange(words, last_at, 1, response);
    if (response.size() != 0 && response[0] !== {status, words[0][27:0]})
      fail($sformatf("%s: response 0x%08h, expected status %0d", name, response[0], status));
  endtask

  task automatic write_registers(input logic [19:0] address, input logic [31:0] values [$]);
    logic [31:0] words [$];

    words.push_back({4'd1, 8'(values.size()), address});
    foreach (values[n])
      words.push_back(values[n]);
    add_crc(words);
    expect_response(words, words.size() - 1, 4'd0, $sformatf("write 0x%05h", address));
  endtask

  task automatic read_registers(input logic [19:0] address, input int count, output logic [31:0] values [$]);
    logic [31:0] words [$];
    logic [31:0] response [$];

    words.push_back({4'd2, 8'(count), address});
    add_crc(words);
    exchange(words, 1, count + 1, response);
    if (response.size() != 0 && response[0] !== {4'd0, 8'(count), address})
      fail($sformatf("read 0x%05h: response 0x%08h", address, response[0]));
    values = response[1:$];
  endtask

  task automatic expect_register(input logic [19:0] address, input logic [31:0] expected);
    logic [31:0] values [$];

    read_registers(address, 1, values);
    if (values.size() != 1 || values[0] !== expected)
      fail($sformatf("register 0x%05h reads 0x%08h, expected 0x%08h", address, values.size() ? values[0] : 0,
                     expected));
  endtask

  // reset values and read-only sources
  task automatic check_reset_values();
    logic [31:0] values [$];
    logic [31:0] expected [$];

    expected = '{32'h4D504345, 32'h1, 32'h0, 32'd1105920, 32'd4294967, 32'h0, 32'd17476, 32'h0, 32'h0, 32'h0,
                 32'd30257502, 32'd30410318, -32'sd33161000, -32'sd33313815};
    read_registers(20'h00000, 14, values);
    foreach (expected[n]) begin
      if (n >= values.size() || values[n] !== expected[n])
        fail($sformatf("reset value of 0x%02h is 0x%08h, expected 0x%08h", n, values[n], expected[n]));
    end
    expected = '{32'h0, 32'h0, 32'h0123};
    read_registers(20'h00010, 3, values);
    foreach (expected[n])
      if (n >= values.size() || values[n] !== expected[n])
        fail($sformatf("reset value of 0x%02h is 0x%08h", 16 + n, values[n]));
    read_registers(20'h00020, 12, values);
    foreach (values[n])
      if (values[n] !== 32'h0)
        fail($sformatf("manual word 0x%02h is 0x%08h after reset", 32 + n, values[n]));
    read_registers(20'h00100, SYNC_WORDS, values);
    foreach (values[n])
      if (values[n] !== 32'h0)
        fail($sformatf("sync register %0d is 0x%08h after reset", n, values[n]));
    if (cfg.manual !== 1'b1 || cfg.loops !== 1'b0 || cfg.slot_period !== 21'd1105920 || cfg.k_rate !== 32'd17476
        || cfg.slot_time !== 48'd4294967 || cfg.k_f_dl_b !== -32'sd33313815 || sync_taps !== '0)
      fail("cfg fields after reset");
  endtask

  task automatic check_sources();
    logic [31:0] values [$];
    logic [31:0] expected [$];

    expected = '{32'h09ABCDEF, 32'h1234, 32'hFEDCBA98, 32'h80007000, 32'h80017001, 32'h50006000, 32'h50016001,
                 32'h50026002, 32'h50036003};
    read_registers(20'h00014, 9, values);
    foreach (expected[n])
      if (n >= values.size() || values[n] !== expected[n])
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", 20 + n, values[n], expected[n]));
    read_registers(20'h00030, 12, values);
    foreach (values[n])
      if (values[n] !== 32'h1000_0000 * (n % 3 + 1) + 32'(n / 3))
        fail($sformatf("word readback 0x%02h reads 0x%08h", 48 + n, values[n]));
    read_registers(20'h00040, 4, values);
    foreach (values[n])
      if (values[n] !== 32'h4000_0000 + 32'(n))
        fail($sformatf("GNSS register %0d reads 0x%08h", n, values[n]));
  endtask

  // every writable register takes a value
  task automatic check_writes();
    logic [31:0] values [$];
    logic [31:0] manual [$];
    logic [31:0] sync [$];

    write_registers(20'h00001, '{32'hFFFF_FFFE, 32'h0});
    expect_register(20'h00001, 32'h6);
    if (cfg.manual !== 1'b0 || cfg.loops !== 1'b1 || cfg.hold !== 1'b1)
      fail("CONTROL fields");
    write_registers(20'h00004, '{32'h89AB_CDEF, 32'hFFFF_1234, 32'h0BAD_F00D, 32'h0800_0005, 32'hFFFF_FFF3,
                                 32'h000F_FFFF});
    read_registers(20'h00004, 6, values);
    if (values.size() != 6 || values[0] !== 32'h89AB_CDEF || values[1] !== 32'h0000_1234
        || values[2] !== 32'h0BAD_F00D || values[3] !== 32'h0800_0005 || values[4] !== 32'h0000_0013
        || values[5] !== 32'h000F_FFFF)
      fail("readback of 0x04 to 0x09");
    if (cfg.slot_time !== 48'h1234_89AB_CDEF || cfg.base_advance !== 28'h800_0005 || cfg.eph_select !== 5'h13
        || cfg.kp_t !== 5'h1F || cfg.ki_t !== 5'h1F || cfg.kp_f !== 5'h1F || cfg.ki_f !== 5'h1F
        || cfg.k_rate !== 32'h0BAD_F00D)
      fail("cfg fields after writes");

    for (int n = 0; n < 12; n++)
      manual.push_back($urandom);
    write_registers(20'h00020, manual);
    read_registers(20'h00020, 12, values);
    foreach (manual[n])
      if (n >= values.size() || values[n] !== manual[n])
        fail($sformatf("manual word %0d", n));
    if (cfg.manual_ul_a !== {manual[0], manual[1], manual[2]} || cfg.manual_dl_b !== {manual[9], manual[10], manual[11]})
      fail("manual words in cfg");

    for (int j = 0; j < SYNC_WORDS; j++)
      sync.push_back($urandom);
    write_registers(20'h00100, sync);
    read_registers(20'h00100, SYNC_WORDS, values);
    for (int j = 0; j < SYNC_WORDS; j++) begin
      logic [31:0] kept;

      for (int b = 0; b < 32; b++)
        kept[b] = 32 * j + b < 2 * CORR_TAPS ? sync[j][b] : 1'b0;
      if (j >= values.size() || values[j] !== kept)
        fail($sformatf("sync register %0d reads 0x%08h, expected 0x%08h", j, values[j], kept));
      for (int b = 0; b < 32; b++)
        if (32 * j + b < 2 * CORR_TAPS && sync_taps[32*j+b] !== sync[j][b])
          fail($sformatf("sync tap bit %0d", 32 * j + b));
    end

    write_registers(20'h0000A, '{32'h1, 32'h2, 32'h3, 32'h4});
    if (cfg.k_f_ul_a !== 32'h1 || cfg.k_f_ul_b !== 32'h2 || cfg.k_f_dl_a !== 32'h3 || cfg.k_f_dl_b !== 32'h4)
      fail("K_F fields");

    // return the registers that later checks rely on
    write_registers(20'h00009, '{32'h0});
    write_registers(20'h00001, '{32'h1});
  endtask

  // pulse events in the cycle where a clear reaches the flags
  // This is the one place where the bench looks inside the unit, because the clearing cycle has no port.
  logic [STATUS_BITS-1:0] pulse_on_clear = '0;

  always @(posedge clk_core) begin
    #0.01;
    if (pulse_on_clear != '0 && dut.u_registers.clear_now) begin
      events = pulse_on_clear;
      @(posedge clk_core);
      #0.05;
      events = '0;
    end
  end

  // STATUS is sticky and cleared by writing ones
  task automatic check_status();
    @(posedge clk_core);
    events <= #0.05 9'h1A5;
    @(posedge clk_core);
    events <= #0.05 9'h000;
    expect_register(20'h00002, 32'h1A5);

    // clear some bits while bit 0 keeps firing
    @(posedge clk_core);
    events <= #0.05 9'h001;
    write_registers(20'h00002, '{32'h0000_0081});
    expect_register(20'h00002, 32'h125);
    events <= #0.05 9'h000;
    write_registers(20'h00002, '{32'hFFFF_FFFF});
    expect_register(20'h00002, 32'h0);

    // a pulse in the clearing cycle itself stays set
    pulse_on_clear = 9'h004;
    write_registers(20'h00002, '{32'h0000_0004});
    pulse_on_clear = 9'h000;
    expect_register(20'h00002, 32'h004);
    write_registers(20'h00002, '{32'h0000_0004});
    expect_register(20'h00002, 32'h0);

    // single pulses of each bit
    for (int b = 0; b < STATUS_BITS; b++) begin
      @(posedge clk_core);
      events <= #0.05 9'(1 << b);
      @(posedge clk_core);
      events <= #0.05 9'h000;
    end
    expect_register(20'h00002, 32'h1FF);
    write_registers(20'h00002, '{32'h0000_0100});
    expect_register(20'h00002, 32'h0FF);
    write_registers(20'h00002, '{32'h0000_00FF});
    expect_register(20'h00002, 32'h0);
  endtask

  // a malformed packet changes nothing, and a good one after it takes effect
  int crc_errors_expected = 0;
  int frame_errors_expected = 0;

  task automatic check_counters(input string name);
    logic [31:0] values [$];

    read_registers(20'h00010, 2, values);
    if (values.size() != 2 || values[0] !== 32'(crc_errors_expected) || values[1] !== 32'(frame_errors_expected))
      fail($sformatf("%s: error counters %0d and %0d, expected %0d and %0d", name, values[0], values[1],
                     crc_errors_expected, frame_errors_expected));
  endtask

  task automatic bad_then_good(input logic [31:0] words [$], input int last_at, input logic [3:0] status,
                               input string name);
    logic [31:0] marker;

    expect_response(words, last_at, status, name);
    if (status == 4'd1)
      crc_errors_expected++;
    else
      frame_errors_expected++;
    expect_register(20'h00009, 32'h0);
    expect_register(20'h00003, 32'd1105920);
    marker = 32'($urandom_range(0, 32'hFFFFF));
    write_registers(20'h00009, '{marker});
    expect_register(20'h00009, marker);
    write_registers(20'h00009, '{32'h0});
    check_counters(name);
    $display("%0t %s: status %0d, good packet after it taken", $time, name, status);
  endtask

  task automatic check_framing();
    logic [31:0] words [$];
    logic [31:0] response [$];
    int          bad_periods [$];
    int          good_periods [$];
    logic [19:0] gaps [$];
    logic [19:0] read_only [$];
    logic [19:0] edges [$];

    // corrupted length: count 2 arrives as 3
    words = '{{4'd1, 8'd2, 20'h00008}, 32'h0000_0003, 32'h000A_5A5A};
    add_crc(words);
    words[0][27:20] = 8'd3;
    bad_then_good(words, 3, 4'd1, "corrupted length");

    // corrupted CRC
    words = '{{4'd1, 8'd2, 20'h00008}, 32'h0000_0003, 32'h000A_5A5A};
    add_crc(words);
    words[3] ^= 32'h0000_0400;
    bad_then_good(words, 3, 4'd1, "corrupted CRC");

    // CRC word with a non-zero upper half
    words = '{{4'd1, 8'd1, 20'h00009}, 32'h000A_5A5A};
    add_crc(words);
    words[2] |= 32'h0001_0000;
    bad_then_good(words, 2, 4'd1, "CRC upper half");

    // truncated: a payload word is lost but the CRC matches what was sent
    words = '{{4'd1, 8'd3, 20'h00007}, 32'h0000_0003, 32'h000A_5A5A};
    add_crc(words);
    bad_then_good(words, 3, 4'd2, "truncated packet");

    // truncated: the CRC word is lost and cfg_last comes on a payload word
    words = '{{4'd1, 8'd2, 20'h00008}, 32'h0000_0003, 32'h000A_5A5A};
    bad_then_good(words, 2, 4'd1, "missing CRC word");

    // cfg_last on the header alone
    words = '{{4'd2, 8'd1, 20'h00000}};
    bad_then_good(words, 0, 4'd1, "header alone");

    // too long: two more words follow the expected CRC word up to cfg_last
    words = '{{4'd1, 8'd1, 20'h00009}, 32'h000A_5A5A};
    add_crc(words);
    words.push_back(32'h1234_5678);
    words.push_back(32'h9ABC_DEF0);
    bad_then_good(words, 4, 4'd1, "words after the CRC word");

    // too long, with the CRC over every word before cfg_last
    words = '{{4'd1, 8'd1, 20'h00009}, 32'h000A_5A5A, 32'h000A_5A5A};
    add_crc(words);
    bad_then_good(words, 3, 4'd2, "write with an extra payload word");

    // a read with a payload word
    words = '{{4'd2, 8'd1, 20'h00009}, 32'h000A_5A5A};
    add_crc(words);
    bad_then_good(words, 2, 4'd2, "read with payload");

    // opcode and count
    words = '{{4'd3, 8'd1, 20'h00009}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "unknown opcode");
    words = '{{4'd0, 8'd1, 20'h00009}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "opcode 0");
    words = '{{4'd2, 8'd0, 20'h00009}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "read count 0");
    words = '{{4'd2, 8'd33, 20'h00001}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "read count 33");
    words = '{{4'd1, 8'd33, 20'h00020}};
    for (int n = 0; n < 33; n++)
      words.push_back($urandom);
    add_crc(words);
    bad_then_good(words, 34, 4'd3, "write count 33");

    // addresses
    words = '{{4'd2, 8'd1, 20'h0000E}};
    add_crc(words);
    bad_then_good(words, 1, 4'd4, "read of a gap");
    words = '{{4'd2, 8'd3, 20'h0000C}};
    add_crc(words);
    bad_then_good(words, 1, 4'd4, "read across a gap");
    words = '{{4'd2, 8'd2, 20'h013FF}};
    add_crc(words);
    bad_then_good(words, 1, 4'd4, "read past the ephemeris");
    words = '{{4'd2, 8'd2, 20'hFFFFF}};
    add_crc(words);
    bad_then_good(words, 1, 4'd4, "read across the address wrap");
    words = '{{4'd1, 8'd2, 20'h00000}, 32'h0, 32'h2};
    add_crc(words);
    bad_then_good(words, 3, 4'd4, "write to ID");
    words = '{{4'd1, 8'd1, 20'h00010}, 32'h5};
    add_crc(words);
    bad_then_good(words, 2, 4'd4, "write to CRC_ERRORS");
    words = '{{4'd1, 8'd2, 20'h0000D}, 32'h5, 32'h5};
    add_crc(words);
    bad_then_good(words, 3, 4'd4, "write across a gap");
    words = '{{4'd1, 8'd1, 20'h00030}, 32'h5};
    add_crc(words);
    bad_then_good(words, 2, 4'd4, "write to word readback");

    // SLOT_PERIOD range, alone and inside a longer write
    bad_periods = '{4572, 4609, 4610, 4612, 4620, 4640, 0, 36, 2097152 + 4608, 32'h8000_1200, 1105921};
    foreach (bad_periods[n]) begin
      words = '{{4'd1, 8'd1, 20'h00003}, 32'(bad_periods[n])};
      add_crc(words);
      bad_then_good(words, 2, 4'd5, $sformatf("SLOT_PERIOD %0d", bad_periods[n]));
    end
    words = '{{4'd1, 8'd4, 20'h00001}, 32'h2, 32'h0, 32'd4650, 32'h1};
    add_crc(words);
    bad_then_good(words, 5, 4'd5, "SLOT_PERIOD inside a write");
    expect_register(20'h00001, 32'h1);

    // the first failing check gives the status
    words = '{{4'd3, 8'd1, 20'h0000E}, 32'h5};
    add_crc(words);
    words[2] ^= 32'h1;
    bad_then_good(words, 2, 4'd1, "CRC before framing");
    words = '{{4'd3, 8'd0, 20'h0000E}, 32'h5};
    add_crc(words);
    bad_then_good(words, 2, 4'd3, "opcode before framing");
    words = '{{4'd1, 8'd40, 20'h0000E}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "count before framing");
    words = '{{4'd2, 8'd2, 20'h0000E}, 32'h5};
    add_crc(words);
    bad_then_good(words, 2, 4'd2, "framing before address");
    words = '{{4'd5, 8'd1, 20'h0000E}};
    add_crc(words);
    bad_then_good(words, 1, 4'd3, "opcode before address");
    words = '{{4'd1, 8'd2, 20'h00002}, 32'h0, 32'd4650};
    add_crc(words);
    bad_then_good(words, 3, 4'd5, "range after address");
    words = '{{4'd1, 8'd3, 20'h00000}, 32'h0, 32'h0, 32'd4650};
    add_crc(words);
    bad_then_good(words, 4, 4'd4, "address before range");

    // every gap of the map, and every read-only block, once each
    gaps = '{20'h0000E, 20'h0000F, 20'h00013, 20'h0001D, 20'h0001F, 20'h0002C, 20'h0002F, 20'h0003C, 20'h0003F,
             20'h00044, 20'h000FF, 20'h00100 + 20'(SYNC_WORDS), 20'h00103, 20'h00FFF, 20'h01400, 20'h80000};
    foreach (gaps[n]) begin
      words = '{{4'd2, 8'd1, gaps[n]}};
      add_crc(words);
      expect_response(words, 1, 4'd4, $sformatf("read of 0x%05h", gaps[n]));
      words = '{{4'd1, 8'd1, gaps[n]}, 32'h0};
      add_crc(words);
      expect_response(words, 2, 4'd4, $sformatf("write of 0x%05h", gaps[n]));
      frame_errors_expected += 2;
    end
    read_only = '{20'h00000, 20'h00010, 20'h00012, 20'h00014, 20'h0001C, 20'h00030, 20'h0003B, 20'h00040, 20'h00043};
    foreach (read_only[n]) begin
      words = '{{4'd1, 8'd1, read_only[n]}, 32'h0};
      add_crc(words);
      expect_response(words, 2, 4'd4, $sformatf("write of 0x%05h", read_only[n]));
      frame_errors_expected++;
    end
    edges = '{20'h0000D, 20'h00010, 20'h00012, 20'h00014, 20'h0001C, 20'h00020, 20'h0002B, 20'h00030, 20'h0003B,
              20'h00040, 20'h00043, 20'h00100, 20'h00100 + 20'(SYNC_WORDS - 1), 20'h01000, 20'h013FF};
    foreach (edges[n]) begin
      words = '{{4'd2, 8'd1, edges[n]}};
      add_crc(words);
      exchange(words, 1, 2, response);
      if (response.size() != 2 || response[0] !== {4'd0, 8'd1, edges[n]})
        fail($sformatf("read of 0x%05h refused", edges[n]));
    end
    check_counters("map edges");
    $display("%0t map edges checked", $time);

    // random SLOT_PERIOD values against the rule
    for (int n = 0; n < 80; n++) begin
      logic [31:0] value;
      logic [3:0]  status;

      value = n < 40 ? 32'($urandom_range(4000, 6000)) & ~32'h3 : 32'($urandom_range(0, 2200000)) & ~32'h3;
      status = value % 36 == 0 && value >= 4608 && value < 32'h20_0000 ? 4'd0 : 4'd5;
      words = '{{4'd1, 8'd1, 20'h00003}, value};
      add_crc(words);
      expect_response(words, 2, status, $sformatf("SLOT_PERIOD %0d", value));
      if (status == 4'd0)
        expect_register(20'h00003, value);
      else
        frame_errors_expected++;
    end
    write_registers(20'h00003, '{32'd1105920});
    check_counters("SLOT_PERIOD values");
    $display("%0t SLOT_PERIOD values checked", $time);

    // good SLOT_PERIOD values
    good_periods = '{4608, 4644, 5000 * 36, 58254 * 36, 1105920};
    foreach (good_periods[n]) begin
      write_registers(20'h00003, '{32'(good_periods[n])});
      expect_register(20'h00003, 32'(good_periods[n]));
      if (cfg.slot_period !== 21'(good_periods[n]))
        fail("cfg.slot_period");
    end
  endtask

  // ephemeris through the propagator handshake
  task automatic check_ephemeris();
    logic [31:0] values [$];
    logic [31:0] halves [$];
    logic [63:0] previous;

    // a whole set of 16 words, written 32 halves at a time
    for (int n = 0; n < 32; n++)
      halves.push_back($urandom);
    eph_delay = 25;
    write_registers(20'h01000 + 20'd32 * 20'd7, halves);
    for (int w = 0; w < 16; w++)
      if (eph_memory[7 * 16 + w] !== {halves[2*w+1], halves[2*w]})
        fail($sformatf("ephemeris set 7 word %0d", w));
    read_registers(20'h01000 + 20'd32 * 20'd7, 32, values);
    foreach (halves[n])
      if (n >= values.size() || values[n] !== halves[n])
        fail($sformatf("ephemeris readback half %0d", n));

    // the low half waits for the high half
    eph_delay = 2;
    previous = eph_memory[31 * 16 + 15];
    write_registers(20'h013FE, '{32'hAAAA_5555});
    if (eph_memory[31 * 16 + 15] !== previous)
      fail("a low half alone changed the ephemeris");
    expect_register(20'h013FE, previous[31:0]);
    write_registers(20'h013FF, '{32'h1234_4321});
    if (eph_memory[31 * 16 + 15] !== 64'h1234_4321_AAAA_5555)
      fail("the high half did not write the held low half");

    // halves across words, starting on a high half
    write_registers(20'h01003, '{32'h0101_0101, 32'h0202_0202, 32'h0303_0303});
    if (eph_memory[1] !== {32'h0101_0101, 32'hAAAA_5555} || eph_memory[2] !== {32'h0303_0303, 32'h0202_0202})
      fail("ephemeris halves across words");
    expect_register(20'h01003, 32'h0101_0101);
    $display("%0t ephemeris checked, %0d writes and %0d reads", $time, eph_writes, eph_reads);
  endtask

  // reset in mid-packet
  task automatic check_reset_in_packet();
    logic [31:0] words [$];

    write_registers(20'h00008, '{32'h11});
    words = '{{4'd1, 8'd3, 20'h00007}, 32'h5, 32'h6};
    foreach (words[n])
      tx_words.push_back({1'b0, words[n]});
    while (tx_words.size() != 0)
      @(posedge clk_core);
    repeat (3) @(posedge clk_core);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (cfg_ready || cfg_rsp_valid)
      fail("cfg_ready or cfg_rsp_valid did not fall at once");
    #40;
    rst_n = 1'b1;
    @(negedge rst_core);
    crc_errors_expected = 0;
    frame_errors_expected = 0;
    expect_register(20'h00008, 32'h0);
    check_counters("after reset");
    write_registers(20'h00008, '{32'h12});
    expect_register(20'h00008, 32'h12);
    $display("%0t reset in mid-packet checked", $time);
  endtask

  // reset while a response waits, then a word offered in the first cycle after it
  task automatic check_reset_in_response();
    logic [31:0] words [$];
    logic [31:0] response [$];

    stall_chance = 1;
    words = '{{4'd2, 8'd4, 20'h00020}};
    add_crc(words);
    foreach (words[n])
      tx_words.push_back({n == 1, words[n]});
    while (!cfg_rsp_valid)
      @(posedge clk_core);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (cfg_ready || cfg_rsp_valid)
      fail("cfg_rsp_valid did not fall at once");
    #40;
    stall_chance = 0;
    tx_words.delete();
    words = '{{4'd2, 8'd1, 20'h00000}};
    add_crc(words);
    foreach (words[n])
      tx_words.push_back({n == 1, words[n]});
    rx_words.delete();
    rst_n = 1'b1;
    @(negedge rst_core);
    @(posedge bb_clk);
    #0.1;
    if (!cfg_ready || !cfg_valid)
      fail("no word offered and taken in the first cycle after reset");
    while (rx_words.size() < 2)
      @(posedge clk_core);
    if (rx_words[0] !== {4'd0, 8'd1, 20'h00000} || rx_words[1] !== 32'h4D504345)
      fail("read in the first cycle after reset");
    $display("%0t reset with a waiting response checked", $time);
  endtask

  initial begin
    #40;
    rst_n = 1'b1;
    @(negedge rst_core);
    $display("%0t reset released", $time);

    check_reset_values();
    check_sources();
    $display("%0t reset values and sources checked", $time);

    gap_chance = 4;
    stall_chance = 3;
    check_writes();
    $display("%0t register writes checked", $time);
    check_status();
    $display("%0t STATUS checked", $time);
    gap_chance = 0;
    stall_chance = 0;
    check_framing();
    check_counters("framing");
    check_ephemeris();
    check_reset_in_packet();
    check_reset_in_response();
    check_reset_values();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
