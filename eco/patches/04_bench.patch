diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -100,7 +100,11 @@
       "+test=fifo +seed=1",
       "+test=config +seed=1",
       "+test=orbit +seed=1",
-      "+test=tracker +seed=1"
+      "+test=tracker +seed=1",
+      "+test=loop_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
+      "+test=loop_hold +seed=2",
+      "+test=loop_modes +seed=4",
+      "+test=loop_write +seed=6"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/maloja_pce_tb.sv b/tb/maloja_pce_tb.sv
--- a/tb/maloja_pce_tb.sv
+++ b/tb/maloja_pce_tb.sv
@@ -13,6 +13,10 @@
   localparam int REG_CONTROL = 'h01;
   localparam int REG_STATUS = 'h02;
   localparam int REG_SLOT_PERIOD = 'h03;
+  localparam int REG_BASE_ADVANCE = 'h07;
+  localparam int REG_LOOP_GAIN = 'h09;
+  localparam int REG_K_F_UL_A = 'h0A;
+  localparam int REG_K_F_DL_A = 'h0C;
   localparam int REG_CRC_ERRORS = 'h10;
   localparam int REG_FRAME_ERRORS = 'h11;
   localparam int REG_GNSS_DROPS = 'h12;
@@ -25,12 +29,18 @@
   localparam int REG_SYNC = 'h100;
   localparam int REG_EPHEMERIS = 'h1000;
 
+  // CONTROL bits
+  localparam logic [2:0] CONTROL_MANUAL = 3'b001;
+  localparam logic [2:0] CONTROL_LOOPS = 3'b010;
+  localparam logic [2:0] CONTROL_HOLD = 3'b100;
+
   localparam int SLOT_SHORT = 4608;
   localparam int DL_LATENCY = 16;
   localparam int PROP_CYCLES = 695;
   localparam int UL_START_WORDS = 40;
   localparam int UL_FILL_WORDS = 80;
   localparam int THROTTLE_FLOOR = 60;
+  localparam int EARLIEST_WRITE = -64;
 
   // ports
   logic         clk_core = 1'b0;
@@ -187,6 +197,7 @@
   logic [383:0] strobe_words [$];
   bit           strobe_manual [$];
   longint       strobe_period [$];
+  bit           strobe_computed [$];
   bit           bb_slot_seen = 0;
   int           strobe_count = 0;
 
@@ -209,6 +220,7 @@
     strobe_words.push_back(words);
     strobe_manual.push_back(shadow_get(REG_CONTROL) & 1);
     strobe_period.push_back(shadow_get(REG_SLOT_PERIOD));
+    strobe_computed.push_back(1'b0);
     if (index >= 1) begin
       interval = to_cycles(strobe_time[index] - strobe_time[index - 1]);
       if (interval != strobe_period[index - 1])
@@ -822,6 +834,11 @@
   longint track_f_expected [2];
   int     track_count [2];
 
+  // residuals by the strobe that hands them to the propagator
+  int     resid_strobe [2][$];
+  longint resid_t_log [2][$];
+  longint resid_f_log [2][$];
+
   function automatic void dl_reset_model();
     for (int s = 0; s < 4; s++) begin
       dl_phase[s] = '0;
@@ -841,6 +858,9 @@
       track_t_expected[c] = 0;
       track_f_expected[c] = 0;
       track_count[c] = 0;
+      resid_strobe[c].delete();
+      resid_t_log[c].delete();
+      resid_f_log[c].delete();
     end
     dl_expect_stream = -1;
   endfunction
@@ -904,6 +924,9 @@
       track_t_expected[carrier] = sat16(sum_t);
       track_f_expected[carrier] = sat16((cross_product[0] >>> 11) + (cross_product[1] >>> 11));
       track_count[carrier]++;
+      resid_strobe[carrier].push_back(strobe_time.size());
+      resid_t_log[carrier].push_back(track_t_expected[carrier]);
+      resid_f_log[carrier].push_back(track_f_expected[carrier]);
     end
   endfunction
 
@@ -1022,7 +1045,7 @@
         dl_word_known[stream] = 1;
       end else begin
         dl_word[stream] = strobe_word(strobe - 1, 2 + (stream >> 1));
-        dl_word_known[stream] = strobe_manual[strobe - 1];
+        dl_word_known[stream] = strobe_manual[strobe - 1] || strobe_computed[strobe - 1];
         load = 1;
       end
       trk_close(stream);
@@ -1252,6 +1275,129 @@
       fail("gnss_ready changed between clk_gnss edges");
   end
 
+  // Loop reference: integrators, trims and the copy of HOLD from the previous strobe
+
+  logic [19:0] loop_gains = '0;
+  longint      loop_integral_t [2];
+  longint      loop_integral_f [2];
+  longint      loop_trim_t [2];
+  longint      loop_trim_f [2];
+  bit          loop_hold_previous = 0;
+  logic [31:0] loop_last_words [12];
+  logic [31:0] loop_last_report [3];
+  bit          loop_last_valid = 0;
+  int          loop_updates = 0;
+  int          loop_drops = 0;
+  int          loop_zeroings = 0;
+  int          loop_manual_strobes = 0;
+  longint      loop_previous_t [2];
+  longint      loop_previous_f [2];
+  int          loop_changes = 0;
+
+  function automatic void loop_reset_model();
+    for (int c = 0; c < 2; c++) begin
+      loop_integral_t[c] = 0;
+      loop_integral_f[c] = 0;
+      loop_trim_t[c] = 0;
+      loop_trim_f[c] = 0;
+      loop_previous_t[c] = 0;
+      loop_previous_f[c] = 0;
+    end
+    loop_hold_previous = 0;
+    loop_last_valid = 0;
+  endfunction
+
+  // find the residuals that strobe index hands to the propagator
+  function automatic bit loop_residual(int carrier, int index, output longint e_t, output longint e_f);
+    int found;
+    found = 0;
+    e_t = 0;
+    e_f = 0;
+    foreach (resid_strobe[carrier][n])
+      if (resid_strobe[carrier][n] == index) begin
+        e_t = resid_t_log[carrier][n];
+        e_f = resid_f_log[carrier][n];
+        found++;
+      end
+    if (found > 1)
+      fail($sformatf("carrier %s closed %0d windows before strobe %0d", carrier ? "B" : "A", found, index));
+    return found > 0;
+  endfunction
+
+  // apply the loop rule of one strobe to the reference
+  function automatic void loop_step(logic [2:0] control, int index);
+    bit     held;
+    longint e_t;
+    longint e_f;
+    string  action;
+    held = control[2] || loop_hold_previous;
+    loop_hold_previous = control[2];
+    if (control[0]) begin
+      loop_manual_strobes++;
+      say($sformatf("strobe %0d, CONTROL %03b: manual, integrators and trims left as they are", index, control));
+      return;
+    end
+    if (!control[1]) begin
+      for (int c = 0; c < 2; c++) begin
+        loop_integral_t[c] = 0;
+        loop_integral_f[c] = 0;
+        loop_trim_t[c] = 0;
+        loop_trim_f[c] = 0;
+      end
+      loop_zeroings++;
+      say($sformatf("strobe %0d, CONTROL %03b: LOOPS clear, integrators and trims zeroed", index, control));
+      return;
+    end
+    for (int c = 0; c < 2; c++) begin
+      if (!loop_residual(c, index, e_t, e_f)) begin
+        action = "no new residuals, trims kept";
+      end else begin
+        if (e_t != loop_previous_t[c] || e_f != loop_previous_f[c])
+          loop_changes++;
+        loop_previous_t[c] = e_t;
+        loop_previous_f[c] = e_f;
+        if (held) begin
+          loop_drops++;
+          action = $sformatf("held, residuals e_t %0d e_f %0d dropped", e_t, e_f);
+        end else begin
+          loop_updates++;
+          loop_integral_t[c] = sat32(loop_integral_t[c] - sat32(e_t << loop_gains[9:5]));
+          loop_trim_t[c] = sat32(loop_integral_t[c] - sat32(e_t << loop_gains[4:0]));
+          loop_integral_f[c] = sat32(loop_integral_f[c] - sat32(e_f << loop_gains[19:15]));
+          loop_trim_f[c] = sat32(loop_integral_f[c] - sat32(e_f << loop_gains[14:10]));
+          action = $sformatf("updated from e_t %0d e_f %0d", e_t, e_f);
+        end
+      end
+      say($sformatf("strobe %0d, CONTROL %03b, carrier %s: %s, trim_t %0d trim_f %0d", index, control,
+                    c ? "B" : "A", action, loop_trim_t[c], loop_trim_f[c]));
+    end
+  endfunction
+
+  // Compare the readback of one computation with the words that the reference gives for BASE_ADVANCE
+  // base. The loop runs write 0 to both downlink Doppler scales, so each downlink frequency is the
+  // carrier's frequency trim. The uplink rate needs the second evaluation and is left to the orbit run.
+  function automatic string loop_mismatch(logic [31:0] words [12], logic [31:0] report [3], longint base);
+    longint advance;
+    longint range_rate;
+    longint doppler;
+    logic [31:0] expected [12];
+    advance = (longint'(report[0][27:0]) << 16) | longint'(report[1][15:0]);
+    range_rate = longint'($signed(report[2]));
+    for (int c = 0; c < 2; c++) begin
+      doppler = sat32((range_rate * longint'($signed(shadow_get(REG_K_F_UL_A + c)))) >>> 24);
+      expected[3 * c] = 32'(sat32(advance + loop_trim_t[c] - (base << 16)));
+      expected[3 * c + 1] = 32'(sat32(doppler + loop_trim_f[c]));
+      expected[3 * c + 2] = words[3 * c + 2];
+      expected[6 + 3 * c] = 32'(sat32(advance - (base << 16)));
+      expected[6 + 3 * c + 1] = 32'(sat32(loop_trim_f[c]));
+      expected[6 + 3 * c + 2] = 32'h0;
+    end
+    for (int i = 0; i < 12; i++)
+      if (words[i] !== expected[i])
+        return $sformatf("WORD register %0d reads %h, expected %h", i, words[i], expected[i]);
+    return "";
+  endfunction
+
   // Reset events
 
   function automatic void core_reset_models();
@@ -1261,10 +1407,12 @@
     strobe_words.delete();
     strobe_manual.delete();
     strobe_period.delete();
+    strobe_computed.delete();
     strobe_count = 0;
     bb_slot_seen = 0;
     ul_reset_model();
     dl_reset_model();
+    loop_reset_model();
   endfunction
 
   always @(negedge rst_n) begin
@@ -2567,6 +2715,493 @@
     say($sformatf("checked %0d uplink RF cycles and %0d downlink beats", rf_valid_cycles, dl_beats));
   endtask
 
+  // Loop runs
+
+  // trims seen at the ports, by strobe
+  longint     loop_seen_t [64][2];
+  longint     loop_seen_f [64][2];
+
+  // read BASE_ADVANCE as a signed number
+  function automatic longint loop_base();
+    return longint'($signed(shadow_get(REG_BASE_ADVANCE) << 4)) >>> 4;
+  endfunction
+
+  // write the registers of an orbit case, with both downlink Doppler scales at 0
+  task automatic loop_configure(bit with_ephemeris, output logic [31:0] fix [$]);
+    logic [31:0] vectors [0:1023];
+    string       path;
+    int          handle;
+    int          writes;
+    int          position;
+    path = "tests/cases/orbit_overhead.hex";
+    fix.delete();
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("orbit vector file %s is missing, the loop run cannot set up the propagator", path));
+      return;
+    end
+    $fclose(handle);
+    $readmemh(path, vectors);
+    writes = int'(vectors[0]);
+    if (writes <= 0 || 1 + 2 * writes + 4 > 1024) begin
+      fail($sformatf("%s: cannot parse the write count %h", path, vectors[0]));
+      return;
+    end
+    for (int i = 0; i < writes; i++) begin
+      int address;
+      address = int'(vectors[1 + 2 * i]);
+      if (address == REG_CONTROL || (address >= REG_EPHEMERIS && !with_ephemeris))
+        continue;
+      reg_write(address, vectors[2 + 2 * i]);
+    end
+    position = 1 + 2 * writes;
+    fix = '{vectors[position], vectors[position + 1], vectors[position + 2], vectors[position + 3]};
+    reg_write(REG_K_F_DL_A, 32'h0);
+    reg_write(REG_K_F_DL_A + 1, 32'h0);
+    reg_write(REG_LOOP_GAIN, 32'(loop_gains));
+    reg_write(REG_SLOT_PERIOD, SLOT_SHORT);
+    say($sformatf("orbit case overhead loaded, LOOP_GAIN %h, BASE_ADVANCE %0d", loop_gains, loop_base()));
+  endtask
+
+  // write the sync sequence for one sync burst per slot in every stream
+  task automatic loop_sync();
+    logic [31:0] value;
+    for (int j = 0; j < SYNC_WORDS; j++) begin
+      value = $urandom;
+      reg_write(REG_SYNC + j, value);
+      for (int k = 0; k < 16 && 16 * j + k < CORR_TAPS; k++)
+        sync_taps_bench[16 * j + k] = value[2 * k +: 2];
+    end
+    sync_position = '{300, 410, 520, 630};
+    rf_dl_mode = 1;
+  endtask
+
+  // move the sync timing and frequency, so that every slot measures other residuals
+  function automatic void loop_new_offsets();
+    sync_fraction = real'(random_range(50, 950)) / 1000.0;
+    sync_frequency = real'(random_range(-1500, 1500)) / 1.0e6;
+  endfunction
+
+  // switch the downlink sync traffic
+  task automatic loop_traffic(bit on);
+    rf_dl_on = on;
+    dl_strict_tuser = on;
+    say(on ? "downlink with sync bursts on" : "downlink off");
+  endtask
+
+  // read what the computation started at strobe index left
+  task automatic loop_read(int index, output logic [31:0] words [12], output logic [31:0] report [5]);
+    realtime     done;
+    int          status;
+    logic [31:0] data [$];
+    done = strobe_time[index] + real'(4 * PROP_CYCLES + 80) * core_period;
+    if ($realtime < done)
+      #(done - $realtime);
+    cfg_packet('{cfg_header(2, 12, REG_WORD)}, -1, 1, status, data);
+    for (int i = 0; i < 12; i++)
+      words[i] = (status == 0 && data.size() == 12) ? data[i] : 32'hxxxxxxxx;
+    cfg_packet('{cfg_header(2, 5, REG_ADV_REPORT)}, -1, 1, status, data);
+    for (int i = 0; i < 5; i++)
+      report[i] = (status == 0 && data.size() == 5) ? data[i] : 32'hxxxxxxxx;
+    if (strobe_time.size() != index + 1)
+      fail($sformatf("strobe %0d: the readback was read after the following strobe", index));
+  endtask
+
+  // check the readback of strobe index against the reference and hand its words to the downlink model
+  task automatic loop_accept(int index, logic [2:0] control, logic [31:0] words [12], logic [31:0] report [5],
+                             longint base);
+    logic [31:0]  head [3];
+    logic [383:0] all;
+    corr_word_t   word;
+    string        problem;
+    int           last;
+
+    // A manual strobe leaves the readback as the last computation left it.
+    if (control[0]) begin
+      if (loop_last_valid) begin
+        for (int i = 0; i < 12; i++)
+          if (words[i] !== loop_last_words[i])
+            fail($sformatf("strobe %0d, manual: WORD register %0d changed from %h to %h", index, i,
+                           loop_last_words[i], words[i]));
+        for (int i = 0; i < 3; i++)
+          if (report[i] !== loop_last_report[i])
+            fail($sformatf("strobe %0d, manual: register %h changed from %h to %h", index, REG_ADV_REPORT + i,
+                           loop_last_report[i], report[i]));
+      end
+      return;
+    end
+
+    for (int i = 0; i < 3; i++)
+      head[i] = report[i];
+    problem = loop_mismatch(words, head, base);
+    if (problem != "")
+      fail($sformatf("strobe %0d, CONTROL %03b: %s", index, control, problem));
+    else
+      say($sformatf("strobe %0d: words match, trims A %0d %0d, B %0d %0d", index, loop_trim_t[0], loop_trim_f[0],
+                    loop_trim_t[1], loop_trim_f[1]));
+
+    // check TRACK against the window that closed after this strobe
+    for (int c = 0; c < 2; c++) begin
+      last = resid_strobe[c].size() - 1;
+      if (last >= 0 && resid_strobe[c][last] == index + 1
+          && report[3 + c] !== {16'(resid_f_log[c][last]), 16'(resid_t_log[c][last])})
+        fail($sformatf("strobe %0d: TRACK_%s reads %h, expected e_f %0d e_t %0d", index, c ? "B" : "A",
+                       report[3 + c], resid_f_log[c][last], resid_t_log[c][last]));
+    end
+
+    // keep the trims seen at the ports
+    if (index < 64)
+      for (int c = 0; c < 2; c++) begin
+        loop_seen_t[index][c] = longint'($signed(words[3 * c])) - longint'($signed(words[6 + 3 * c]));
+        loop_seen_f[index][c] = longint'($signed(words[7 + 3 * c]));
+      end
+
+    for (int w = 0; w < 4; w++) begin
+      word.advance = words[3 * w];
+      word.frequency = words[3 * w + 1];
+      word.rate = words[3 * w + 2];
+      all[96 * w +: 96] = word;
+    end
+    strobe_words[index] = all;
+    strobe_computed[index] = 1'b1;
+    loop_last_words = words;
+    for (int i = 0; i < 3; i++)
+      loop_last_report[i] = report[i];
+    loop_last_valid = 1;
+  endtask
+
+  // take strobe index with the snapshot control
+  task automatic loop_take(int index, logic [2:0] control);
+    logic [31:0] words [12];
+    logic [31:0] report [5];
+    wait_strobe(index);
+    strobe_manual[index] = control[0];
+    loop_new_offsets();
+    loop_step(control, index);
+    loop_read(index, words, report);
+    loop_accept(index, control, words, report, loop_base());
+  endtask
+
+  // write CONTROL in the running slot where it changes, then take the next strobe
+  task automatic loop_next(logic [2:0] control);
+    int index;
+    index = strobe_time.size();
+    if (32'(control) != shadow_get(REG_CONTROL)) begin
+      reg_write(REG_CONTROL, 32'(control));
+      if (strobe_time.size() != index)
+        fail($sformatf("the CONTROL write for strobe %0d crossed it", index));
+    end
+    loop_take(index, control);
+  endtask
+
+  // write one register so that its CRC word is taken on bb_clk edge last_edge
+  task automatic reg_write_at(int address, logic [31:0] value, longint last_edge);
+    logic [31:0] body [$];
+    logic [31:0] words [$];
+    logic [31:0] response [$];
+    bit          timed_out;
+    body = '{cfg_header(1, 1, address), value};
+    words = body;
+    words.push_back({16'h0, crc16_words(body)});
+    if (bb_edges >= last_edge - 4)
+      fail($sformatf("the write to %h for bb_clk edge %0d started too late", address, last_edge));
+    while (bb_edges < last_edge - 4) begin
+      @(posedge bb_clk);
+      #(DRIVE_DELAY);
+    end
+    cfg_send(words, 2);
+    if (bb_edges != last_edge)
+      fail($sformatf("the CRC word of the write to %h was taken on bb_clk edge %0d, not %0d", address, bb_edges,
+                     last_edge));
+    cfg_receive(1, response, timed_out);
+    if (!timed_out && response[0][31:28] != 0)
+      fail($sformatf("timed write of %h to %h returned status %0d", value, address, response[0][31:28]));
+    shadow[address] = value;
+  endtask
+
+  // the bb_clk edge of the next strobe
+  function automatic longint loop_next_edge();
+    int last;
+    last = strobe_edges.size() - 1;
+    return strobe_edges[last] + strobe_period[last] / 2;
+  endfunction
+
+  // write CONTROL with its CRC word offset bb_clk edges from the next strobe, then take that strobe
+  task automatic loop_next_at(logic [2:0] value, int offset, logic [2:0] snapshot);
+    int     index;
+    longint due;
+    index = strobe_time.size();
+    due = loop_next_edge();
+    say($sformatf("CONTROL %03b written with its CRC word %0d bb_clk edges from strobe %0d", value, offset, index));
+    reg_write_at(REG_CONTROL, 32'(value), due + offset);
+    wait_strobe(index);
+    if (strobe_edges[index] != due)
+      fail($sformatf("strobe %0d came on bb_clk edge %0d, not %0d", index, strobe_edges[index], due));
+    loop_take(index, snapshot);
+  endtask
+
+  // set up a loop run after a reset: orbit case, fix and sync sequence
+  task automatic loop_begin(logic [19:0] gains);
+    logic [31:0] fix [$];
+    status_allowed[ST_ADV_RANGE] = 1'b1;
+    loop_gains = gains;
+    loop_configure(1, fix);
+    loop_sync();
+    if (fix.size() == 4)
+      gnss_send(fix, 3);
+  endtask
+
+  // compute the first strobe after the reset slot with LOOPS set, then start the downlink
+  task automatic loop_start();
+    say("waiting for the end of the reset slot");
+    loop_next(CONTROL_LOOPS);
+    loop_traffic(1);
+  endtask
+
+  // compare the trims seen at two strobes
+  function automatic bit loop_same(int first, int second);
+    for (int c = 0; c < 2; c++)
+      if (loop_seen_t[first][c] != loop_seen_t[second][c] || loop_seen_f[first][c] != loop_seen_f[second][c])
+        return 0;
+    return 1;
+  endfunction
+
+  // check for zero trims at one strobe
+  function automatic bit loop_zero(int index);
+    for (int c = 0; c < 2; c++)
+      if (loop_seen_t[index][c] != 0 || loop_seen_f[index][c] != 0)
+        return 0;
+    return 1;
+  endfunction
+
+  // loop_resets: CONTROL and the loops after each reset alone
+  task automatic run_loop_resets();
+    logic [2:0]  held;
+    logic [31:0] fix [$];
+    release_resets();
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first access after the first reset");
+    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(REG_CONTROL, 32'h7, "CONTROL after writing all ones");
+    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL with HOLD alone");
+    reg_write(REG_CONTROL, 32'h1);
+    loop_begin({5'd1, 5'd3, 5'd2, 5'd4});
+    loop_start();
+
+    // learn trims, then stop the residuals
+    for (int k = 2; k <= 5; k++)
+      loop_next(CONTROL_LOOPS);
+    loop_traffic(0);
+    if (loop_trim_t[0] == 0 || loop_trim_f[0] == 0 || loop_trim_t[1] == 0 || loop_trim_f[1] == 0)
+      fail("the loops learned no trims before the resets");
+    held = CONTROL_LOOPS | CONTROL_HOLD;
+    loop_next(held);
+
+    // reset the GNSS domain alone
+    #(real'(random_range(1, 3000)) / 1000.0);
+    gnss_rst_n = 1'b0;
+    say("gnss_rst_n low");
+    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
+    gnss_rst_n = 1'b1;
+    reg_expect(REG_CONTROL, 32'(held), "CONTROL after gnss_rst_n alone");
+    loop_next(held);
+    if (!loop_same(6, 7))
+      fail("the trims changed after gnss_rst_n alone");
+
+    // reset the RF domain alone
+    #(real'(random_range(1, 3000)) / 1000.0);
+    rf_rst_n = 1'b0;
+    say("rf_rst_n low");
+    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
+    rf_rst_n = 1'b1;
+    reg_expect(REG_CONTROL, 32'(held), "CONTROL after rf_rst_n alone");
+    loop_next(held);
+    if (!loop_same(6, 8))
+      fail("the trims changed after rf_rst_n alone");
+
+    // reset the core alone, then compute with LOOPS set and no residuals
+    #(real'(random_range(1, 3000)) / 1000.0);
+    rst_n = 1'b0;
+    say("rst_n low");
+    #(40.0 + real'(random_range(0, 5000)) / 1000.0);
+    rst_n = 1'b1;
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first access after rst_n alone");
+    reg_expect(REG_WORD, 32'h0, "WORD_UL_A_ADVANCE after rst_n alone");
+    reg_expect(REG_WORD + 7, 32'h0, "WORD_DL_A_FREQUENCY after rst_n alone");
+    loop_configure(0, fix);
+    gnss_send(fix, 3);
+    say("waiting for the end of the reset slot");
+    loop_next(CONTROL_LOOPS);
+    if (!loop_zero(1))
+      fail("trims survived rst_n");
+    check_status("after the loop resets");
+  endtask
+
+  // loop_hold: HOLD set and cleared around single slots, with residuals that differ every slot
+  task automatic run_loop_hold();
+    logic [2:0] held;
+    logic [2:0] plan [$];
+    held = CONTROL_LOOPS | CONTROL_HOLD;
+    release_resets();
+    loop_begin({5'd2, 5'd3, 5'd1, 5'd2});
+    loop_start();
+
+    // HOLD alone in the snapshot of strobe 5 also drops slot 4, whose residuals come at strobe 6
+    plan = '{CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, held, CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, held, held, CONTROL_LOOPS, CONTROL_LOOPS,
+             CONTROL_LOOPS, held, CONTROL_LOOPS, CONTROL_LOOPS};
+    foreach (plan[n])
+      loop_next(plan[n]);
+
+    // check the two-strobe lag at the ports
+    if (!loop_same(4, 5) || !loop_same(4, 6))
+      fail("strobes 5 and 6 did not keep the trims of strobe 4");
+    if (loop_same(6, 7))
+      fail("strobe 7 did not apply slot 5, which began with HOLD set and ended with it clear");
+    if (!loop_same(8, 9) || !loop_same(8, 10) || !loop_same(8, 11))
+      fail("strobes 9 to 11 did not keep the trims of strobe 8");
+    if (!loop_same(13, 14) || !loop_same(13, 15))
+      fail("strobes 14 and 15 did not keep the trims of strobe 13");
+    say($sformatf("%0d carrier updates, %0d residuals dropped, %0d changes of residuals", loop_updates, loop_drops,
+                  loop_changes));
+    if (loop_updates < 12 || loop_drops < 12)
+      fail("too few updates or dropped residuals");
+    if (loop_changes < loop_updates + loop_drops - 4)
+      fail("the residuals did not change from slot to slot");
+    loop_traffic(0);
+    wait_cycles(500);
+    check_status("after the loop hold run");
+  endtask
+
+  // loop_modes: MANUAL, LOOPS and HOLD switched across strobes
+  task automatic run_loop_modes();
+    logic [2:0] plan [$];
+    logic [2:0] manual;
+    logic [2:0] hold;
+    manual = CONTROL_MANUAL;
+    hold = CONTROL_HOLD;
+    release_resets();
+    loop_begin({5'd3, 5'd2, 5'd2, 5'd3});
+    write_manual(0, make_word(2, 1000, 32'd3000000, 32'd0));
+    write_manual(1, make_word(-1, 2000, -32'sd2000000, 32'd0));
+    write_manual(2, make_word(0, 0, 32'd2000000, 32'd40));
+    write_manual(3, make_word(0, 0, -32'sd3000000, -32'sd40));
+    loop_start();
+
+    // Strobes 5 and 6 are manual, the second with HOLD, so strobe 7 is held and strobe 8 updates
+    // the trims left at strobe 4. Strobe 9 zeroes with HOLD set, and the zeros are kept while held.
+    plan = '{CONTROL_LOOPS, CONTROL_LOOPS, CONTROL_LOOPS, manual, manual | hold, CONTROL_LOOPS, CONTROL_LOOPS, hold, CONTROL_LOOPS | hold,
+             CONTROL_LOOPS, CONTROL_LOOPS, manual | CONTROL_LOOPS, manual | CONTROL_LOOPS | hold, 3'b000, CONTROL_LOOPS, manual, CONTROL_LOOPS,
+             CONTROL_LOOPS};
+    foreach (plan[n])
+      loop_next(plan[n]);
+
+    // check the rules at the ports
+    if (!loop_same(4, 7))
+      fail("the trims of strobe 4 did not survive the manual strobes 5 and 6 and the held strobe 7");
+    if (loop_same(7, 8))
+      fail("strobe 8 did not update the trims");
+    if (!loop_zero(9) || !loop_zero(10) || !loop_zero(11))
+      fail("strobes 9 to 11 did not keep zero trims");
+    if (loop_zero(12))
+      fail("strobe 12 did not update the trims from zero");
+    if (!loop_zero(15))
+      fail("strobe 15 with LOOPS clear did not zero the trims");
+    say($sformatf("%0d manual strobes, %0d zeroing strobes, %0d carrier updates, %0d residuals dropped",
+                  loop_manual_strobes, loop_zeroings, loop_updates, loop_drops));
+    if (loop_manual_strobes < 5 || loop_zeroings < 2 || loop_updates < 10 || loop_drops < 4)
+      fail("the plan did not reach every loop rule");
+    loop_traffic(0);
+    wait_cycles(500);
+    check_status("after the loop modes run");
+  endtask
+
+  // loop_write: a CONTROL write that completes in the cycle of a strobe is used from the next strobe
+  task automatic run_loop_write();
+    logic [31:0] words [12];
+    logic [31:0] report [5];
+    logic [31:0] head [3];
+    longint      base_old;
+    longint      base_new;
+    longint      due;
+    int          index;
+    int          first_late;
+    bit          used_old;
+    bit          used_new;
+    logic [2:0]  held;
+    held = CONTROL_LOOPS | CONTROL_HOLD;
+    release_resets();
+    loop_begin({5'd2, 5'd2, 5'd2, 5'd2});
+    loop_start();
+    for (int k = 2; k <= 4; k++)
+      loop_next(CONTROL_LOOPS);
+
+    // Find the first CRC edge whose BASE_ADVANCE write misses the strobe. That write completes in the
+    // strobe's cycle, as every write one bb_clk edge earlier completes one cycle before it.
+    first_late = 99;
+    for (int offset = EARLIEST_WRITE; offset <= 2 && first_late > offset - 2; offset++) begin
+      index = strobe_time.size();
+      due = loop_next_edge();
+      base_old = loop_base();
+      base_new = base_old + ((index % 2) ? 2 : -2);
+      reg_write_at(REG_BASE_ADVANCE, 32'(base_new) & 32'h0FFF_FFFF, due + offset);
+      wait_strobe(index);
+      strobe_manual[index] = 1'b0;
+      loop_new_offsets();
+      loop_step(CONTROL_LOOPS, index);
+      loop_read(index, words, report);
+      for (int i = 0; i < 3; i++)
+        head[i] = report[i];
+      used_new = loop_mismatch(words, head, base_new) == "";
+      used_old = loop_mismatch(words, head, base_old) == "";
+      say($sformatf("BASE_ADVANCE write with its CRC word %0d bb_clk edges from strobe %0d: %s", offset, index,
+                    used_new ? "used at that strobe" : used_old ? "used from the next strobe" : "matches neither"));
+      if (!used_new && !used_old)
+        fail($sformatf("strobe %0d used neither BASE_ADVANCE %0d nor %0d", index, base_old, base_new));
+      if (used_new && first_late < offset)
+        fail($sformatf("a BASE_ADVANCE write %0d edges from the strobe was used after one at %0d missed it", offset,
+                       first_late));
+      if (used_new && offset >= 0)
+        fail($sformatf("a BASE_ADVANCE write taken %0d edges after the strobe was used at it", offset));
+      if (used_old && first_late == 99)
+        first_late = offset;
+      loop_accept(index, CONTROL_LOOPS, words, report, used_new ? base_new : base_old);
+    end
+    if (first_late == 99 || first_late == EARLIEST_WRITE) begin
+      fail("no BASE_ADVANCE write was seen to complete in the cycle of a strobe");
+      first_late = 0;
+    end
+    say($sformatf("a write whose CRC word is taken %0d bb_clk edges from a strobe completes in its cycle",
+                  first_late));
+
+    // HOLD one cycle before and in the cycle of a strobe
+    loop_next_at(held, first_late - 1, held);
+    loop_next(CONTROL_LOOPS);
+    loop_next(CONTROL_LOOPS);
+    loop_next_at(held, first_late, CONTROL_LOOPS);
+    loop_next(held);
+    loop_next(CONTROL_LOOPS);
+    loop_next(CONTROL_LOOPS);
+
+    // LOOPS clear in the cycle of a strobe and one cycle before
+    loop_next_at(3'b000, first_late, CONTROL_LOOPS);
+    loop_next(3'b000);
+    loop_next(CONTROL_LOOPS);
+    loop_next_at(3'b000, first_late - 1, 3'b000);
+    loop_next(CONTROL_LOOPS);
+
+    // MANUAL in the cycle of a strobe
+    loop_next_at(CONTROL_MANUAL | CONTROL_LOOPS, first_late, CONTROL_LOOPS);
+    loop_next(CONTROL_MANUAL | CONTROL_LOOPS);
+    loop_next(CONTROL_LOOPS);
+    say($sformatf("%0d carrier updates, %0d residuals dropped, %0d zeroing strobes, %0d manual strobes",
+                  loop_updates, loop_drops, loop_zeroings, loop_manual_strobes));
+    if (loop_drops < 6 || loop_zeroings < 2 || loop_manual_strobes < 1)
+      fail("the timed writes did not reach every case");
+    loop_traffic(0);
+    wait_cycles(500);
+    check_status("after the timed CONTROL writes");
+  endtask
+
   // Main
 
   realtime watchdog_ns = 2.0e6;
@@ -2592,6 +3227,7 @@
 
   // watchdog
   initial begin
+    wait (clocks_ready);
     #(watchdog_ns);
     fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns));
     finish_run();
@@ -2613,6 +3249,8 @@
     gnss_half = 3.055;
     rf_phase = 0.7;
     gnss_phase = 1.3;
+    if (test_name == "loop_resets")
+      watchdog_ns = 2.5e6;
     if (test_name == "resets") begin
       rf_phase = real'(random_range(1, 4000)) / 1000.0;
       gnss_phase = real'(random_range(1, 6000)) / 1000.0;
@@ -2656,6 +3294,10 @@
       "config": run_config();
       "orbit": run_orbit();
       "tracker": run_tracker();
+      "loop_resets": run_loop_resets();
+      "loop_hold": run_loop_hold();
+      "loop_modes": run_loop_modes();
+      "loop_write": run_loop_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
