diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -45,7 +45,7 @@
   localparam logic [19:0] ADDR_K_F_DL_B     = 20'h0000D;
 
   // writable registers
-  logic [1:0]             control;
+  logic [2:0]             control;
   logic [20:0]            slot_period;
   logic [31:0]            slot_time_lo;
   logic [15:0]            slot_time_hi;
@@ -65,7 +65,7 @@
 
   always_ff @(posedge clk_div2) begin
     if (rst_core) begin
-      control      <= 2'b01;
+      control      <= 3'b001;
       slot_period  <= SLOT_PERIOD_RESET;
       slot_time_lo <= 32'd4294967;
       slot_time_hi <= '0;
@@ -85,7 +85,7 @@
     end else if (write) begin
       // single registers
       case (address)
-        ADDR_CONTROL:      control      <= write_data[1:0];
+        ADDR_CONTROL:      control      <= write_data[2:0];
         ADDR_SLOT_PERIOD:  slot_period  <= write_data[20:0];
         ADDR_SLOT_TIME_LO: slot_time_lo <= write_data;
         ADDR_SLOT_TIME_HI: slot_time_hi <= write_data[15:0];
@@ -255,6 +255,7 @@
   // fields seen by the units
   assign cfg.manual       = control[0];
   assign cfg.loops        = control[1];
+  assign cfg.hold         = control[2];
   assign cfg.slot_period  = slot_period;
   assign cfg.slot_time    = {slot_time_hi, slot_time_lo};
   assign cfg.k_rate       = k_rate;
diff -ruN a/rtl/maloja_pkg.sv b/rtl/maloja_pkg.sv
--- a/rtl/maloja_pkg.sv
+++ b/rtl/maloja_pkg.sv
@@ -27,7 +27,10 @@
   } corr_word_t;
 
   // registers that the units read
+  // HOLD is placed first, so that every other field keeps the bit positions that it has in the released
+  // netlist.
   typedef struct packed {
+    logic        hold;
     logic        manual;
     logic        loops;
     logic [20:0] slot_period;
diff -ruN a/rtl/orbit_engine.sv b/rtl/orbit_engine.sv
--- a/rtl/orbit_engine.sv
+++ b/rtl/orbit_engine.sv
@@ -7,6 +7,7 @@
   input  logic        rst,
   input  logic        start,
   input  config_t     settings,
+  input  logic        loops_held,
   input  corr_word_t  manual_words [4],
   input  logic [15:0] resid_t [2],
   input  logic [15:0] resid_f [2],
@@ -676,7 +677,7 @@
           end
         end
         OP_LOOP: begin
-          if (!settings.loops || error_fresh[loop_carrier])
+          if (!settings.loops || (error_fresh[loop_carrier] && !loops_held))
             case (instruction.arg[1:0])
               2'd0:    integral_t[loop_carrier] <= loop_value;
               2'd1:    trim_t[loop_carrier] <= loop_value;
diff -ruN a/rtl/orbit_propagator.sv b/rtl/orbit_propagator.sv
--- a/rtl/orbit_propagator.sv
+++ b/rtl/orbit_propagator.sv
@@ -145,6 +145,19 @@
       settings <= cfg;
   end
 
+  // keep HOLD of the previous strobe
+  // Residuals reach the loops two strobes after the slot that they measure, so a strobe also drops
+  // them when the snapshot before it had HOLD set. The copy is taken when a computation ends, since
+  // the snapshot follows cfg again from then on.
+  logic hold_previous;
+
+  always_ff @(posedge clk_div4) begin
+    if (rst_core)
+      hold_previous <= 1'b0;
+    else if (engine_done)
+      hold_previous <= settings.hold;
+  end
+
   // store the ephemeris in two macros
   logic        ram_enable;
   logic        ram_write;
@@ -222,6 +235,7 @@
     .rst            (rst_core),
     .start          (engine_start),
     .settings       (settings),
+    .loops_held     (settings.hold || hold_previous),
     .manual_words   (manual_words),
     .resid_t        (resid_t),
     .resid_f        (resid_f),
diff -ruN a/tests/unit/control/config_port_tb.sv b/tests/unit/control/config_port_tb.sv
--- a/tests/unit/control/config_port_tb.sv
+++ b/tests/unit/control/config_port_tb.sv
@@ -348,8 +348,8 @@
     logic [31:0] sync [$];
 
     write_registers(20'h00001, '{32'hFFFF_FFFE, 32'h0});
-    expect_register(20'h00001, 32'h2);
-    if (cfg.manual !== 1'b0 || cfg.loops !== 1'b1)
+    expect_register(20'h00001, 32'h6);
+    if (cfg.manual !== 1'b0 || cfg.loops !== 1'b1 || cfg.hold !== 1'b1)
       fail("CONTROL fields");
     write_registers(20'h00004, '{32'h89AB_CDEF, 32'hFFFF_1234, 32'h0BAD_F00D, 32'h0800_0005, 32'hFFFF_FFF3,
                                  32'h000F_FFFF});
diff -ruN a/tests/unit/orbit/orbit_propagator_tb.sv b/tests/unit/orbit/orbit_propagator_tb.sv
--- a/tests/unit/orbit/orbit_propagator_tb.sv
+++ b/tests/unit/orbit/orbit_propagator_tb.sv
@@ -218,6 +218,7 @@
       REG_CONTROL: begin
         cfg.manual <= value[0];
         cfg.loops  <= value[1];
+        cfg.hold   <= value[2];
       end
       REG_SLOT_PERIOD:  cfg.slot_period <= value[20:0];
       REG_SLOT_TIME_LO: cfg.slot_time[31:0] <= value;
@@ -490,6 +491,53 @@
     check_loop_words("loops off");
   endtask
 
+  // Each strobe brings new residuals, so a residual applied at a wrong strobe shows in the trims.
+  task automatic test_hold();
+    int          cycles;
+    logic [19:0] gains;
+    logic [2:0]  control [];
+    bit          hold_previous;
+    run_case("tests/cases/orbit_receding.hex");
+    gains = {5'd3, 5'd6, 5'd2, 5'd4};
+    write_register(REG_LOOP_GAIN, {12'd0, gains});
+    control = '{3'b010, 3'b110, 3'b010, 3'b010, 3'b110, 3'b110, 3'b010, 3'b010, 3'b100, 3'b110, 3'b010,
+                3'b010, 3'b111, 3'b010, 3'b010, 3'b001, 3'b010, 3'b101, 3'b000, 3'b010};
+    integral_t_model = '{0, 0};
+    integral_f_model = '{0, 0};
+    trim_t_model = '{0, 0};
+    trim_f_model = '{0, 0};
+    hold_previous = 1'b0;
+    for (int round = 0; round < control.size(); round++) begin
+      string what;
+      what = $sformatf("hold round %0d control %03b", round, control[round]);
+      write_register(REG_CONTROL, 32'(control[round]));
+      resid_t[0] = 16'(37 * round - 300);
+      resid_f[0] = 16'(1000 - 211 * round);
+      resid_t[1] = 16'(5 - 13 * round);
+      resid_f[1] = 16'(97 * round + 11);
+      resid_fresh = round == 3 ? 2'b01 : 2'b11;
+      resend_fix();
+      run_strobe(cycles);
+
+      // follow the loop rule
+      if (control[round][0]) begin
+        for (int w = 0; w < 4; w++)
+          check($sformatf("%s manual word %0d", what, w), words[w].advance, 32'h0);
+      end else begin
+        if (!control[round][1]) begin
+          integral_t_model = '{0, 0};
+          integral_f_model = '{0, 0};
+          trim_t_model = '{0, 0};
+          trim_f_model = '{0, 0};
+        end else if (!control[round][2] && !hold_previous) begin
+          loop_model(resid_fresh, gains);
+        end
+        check_loop_words(what);
+      end
+      hold_previous = control[round][2];
+    end
+  endtask
+
   task automatic test_manual();
     int cycles;
     logic [43:0] report;
@@ -705,6 +753,7 @@
     case (test_name)
       "cases":     test_cases();
       "loops":     test_loops();
+      "hold":      test_hold();
       "manual":    test_manual();
       "gnss":      test_gnss();
       "ephemeris": test_ephemeris();
diff -ruN a/tests/unit/orbit/run.sh b/tests/unit/orbit/run.sh
--- a/tests/unit/orbit/run.sh
+++ b/tests/unit/orbit/run.sh
@@ -10,7 +10,7 @@
   rtl/models/fakeram_256x64.v rtl/gnss_fifo.sv rtl/gnss_fix_collector.sv rtl/orbit_mac.sv
   rtl/orbit_engine.sv rtl/orbit_propagator.sv
   tests/unit/common/ICGx2_ASAP7_75t_R.v tests/unit/orbit/orbit_propagator_tb.sv"
-tests=${*:-cases loops manual gnss links ephemeris reset}
+tests=${*:-cases loops hold manual gnss links ephemeris reset}
 
 echo "== building"
 if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --assert \
