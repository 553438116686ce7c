diff -ruN a/model/maloja_model.py b/model/maloja_model.py
--- a/model/maloja_model.py
+++ b/model/maloja_model.py
@@ -35,6 +35,7 @@
 
 CONTROL_MANUAL = 1 << 0
 CONTROL_LOOPS = 1 << 1
+CONTROL_HOLD = 1 << 2
 
 STATUS_UL_LATE_A = 0
 STATUS_UL_LATE_B = 1
@@ -62,6 +63,28 @@
     REG_K_F_DL_B: -33313815 & 0xFFFFFFFF,
 }
 
+# Bits that the read-write registers keep; the bits above them read 0
+FIELD_MASKS = {
+    REG_CONTROL: 0x7,
+    REG_SLOT_PERIOD: 0x1FFFFF,
+    REG_SLOT_TIME_LO: 0xFFFFFFFF,
+    REG_SLOT_TIME_HI: 0xFFFF,
+    REG_K_RATE: 0xFFFFFFFF,
+    REG_BASE_ADVANCE: 0x0FFFFFFF,
+    REG_EPH_SELECT: 0x1F,
+    REG_LOOP_GAIN: 0xFFFFF,
+    REG_K_F_UL_A: 0xFFFFFFFF,
+    REG_K_F_UL_B: 0xFFFFFFFF,
+    REG_K_F_DL_A: 0xFFFFFFFF,
+    REG_K_F_DL_B: 0xFFFFFFFF,
+}
+
+
+def register_readback(address, value):
+    """What a read-write register returns after `value` was written to it."""
+    return unsigned(value, 32) & FIELD_MASKS.get(address, 0xFFFFFFFF)
+
+
 # Word order: uplink A, uplink B, downlink A, downlink B
 WORD_NAMES = ("UL_A", "UL_B", "DL_A", "DL_B")
 K_F_REGISTERS = (REG_K_F_UL_A, REG_K_F_UL_B, REG_K_F_DL_A, REG_K_F_DL_B)
@@ -724,6 +747,7 @@
         self.integrator_f = [0, 0]
         self.trim_t = [0, 0]
         self.trim_f = [0, 0]
+        self.hold_previous = False
         self.words = [CorrectionWord() for _ in range(4)]
         self.advance = 0
         self.range_rate = 0
@@ -737,6 +761,10 @@
         `residuals` holds (e_t, e_f) per carrier where the strobe brought new ones.
         """
         control = registers.get(REG_CONTROL, RESET_VALUES[REG_CONTROL])
+
+        # Hold on HOLD in this snapshot or the previous one, manual strobes included
+        held = bool(control & CONTROL_HOLD) or self.hold_previous
+        self.hold_previous = bool(control & CONTROL_HOLD)
         if fix is not None:
             self.fix = [unsigned(value, 32) for value in fix]
             self.receiver = [wrap(value, 32) for value in fix[:3]]
@@ -761,7 +789,7 @@
         rates = [sat32(((second["frequencies"][w] - first["frequencies"][w]) * k_rate) >> 16)
                  for w in range(4)]
 
-        self.update_loops(control, registers.get(REG_LOOP_GAIN, 0), residuals)
+        self.update_loops(control, registers.get(REG_LOOP_GAIN, 0), residuals, held)
 
         advance = first["advance"]
         words_out = []
@@ -778,14 +806,20 @@
         self.last = (first, second)
         return self.words
 
-    def update_loops(self, control, gains, residuals):
-        """Second-order loop update per carrier (all 32-bit saturating)."""
+    def update_loops(self, control, gains, residuals, held=False):
+        """Second-order loop update per carrier (all 32-bit saturating).
+
+        `held` is set when this strobe's snapshot or the one before has HOLD set. The strobe's
+        residuals are then dropped for good and the integrators and trims keep their values.
+        """
         if not control & CONTROL_LOOPS:
             self.integrator_t = [0, 0]
             self.integrator_f = [0, 0]
             self.trim_t = [0, 0]
             self.trim_f = [0, 0]
             return
+        if held:
+            return
         kp_t = gains & 0x1F
         ki_t = (gains >> 5) & 0x1F
         kp_f = (gains >> 10) & 0x1F
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -517,6 +517,131 @@
     assert propagator.integrator_t == [0, 0] and propagator.trim_f == [0, 0]
 
 
+def hold_case():
+    _, ephemeris, fix, registers = leo_case()
+    propagator = model.OrbitPropagator()
+    propagator.strobe(registers, ephemeris, fix)
+    registers[model.REG_BASE_ADVANCE] = (propagator.advance >> 16) - 4
+    registers[model.REG_LOOP_GAIN] = 2 | 4 << 5 | 1 << 10 | 3 << 15
+    return ephemeris, fix, registers
+
+
+def slot_residuals(slot):
+    """Residuals measured in one slot, different for every slot and carrier."""
+    return ((17 * slot - 40, 300 - 23 * slot), (5 - 11 * slot, 7 * slot + 3))
+
+
+def run_slots(propagator, registers, ephemeris, fix, controls):
+    """Strobe k takes the CONTROL value controls[k] and brings the residuals of slot k - 2."""
+    trims = []
+    for strobe, control in enumerate(controls):
+        residuals = slot_residuals(strobe - 2) if strobe >= 2 else (None, None)
+        propagator.strobe({**registers, model.REG_CONTROL: control}, ephemeris, fix, residuals)
+        trims.append((list(propagator.trim_t), list(propagator.trim_f)))
+    return trims
+
+
+def test_control_hold_reads_back():
+    assert model.RESET_VALUES[model.REG_CONTROL] & model.CONTROL_HOLD == 0
+    assert model.register_readback(model.REG_CONTROL, model.CONTROL_HOLD) == 4
+    assert model.register_readback(model.REG_CONTROL, 0xFFFFFFFF) == 7
+    assert model.register_readback(model.REG_CONTROL, 0xFFFFFFF8) == 0
+    assert model.register_readback(model.REG_CONTROL, 0x0000000E) == 6
+
+
+def test_narrow_registers_read_zero_above_their_field():
+    widths = {
+        model.REG_CONTROL: 3,
+        model.REG_SLOT_PERIOD: 21,
+        model.REG_SLOT_TIME_HI: 16,
+        model.REG_BASE_ADVANCE: 28,
+        model.REG_EPH_SELECT: 5,
+        model.REG_LOOP_GAIN: 20,
+    }
+    for address, width in widths.items():
+        print("register 0x%02x keeps %d bits" % (address, width))
+        assert model.register_readback(address, 0xFFFFFFFF) == (1 << width) - 1
+    assert model.register_readback(model.REG_K_RATE, 0xFFFFFFFF) == 0xFFFFFFFF
+
+
+def test_hold_drops_residuals_of_held_strobes():
+    ephemeris, fix, registers = hold_case()
+    loops = model.CONTROL_LOOPS
+    hold = model.CONTROL_LOOPS | model.CONTROL_HOLD
+
+    # HOLD is written in slot 3 and cleared in slot 4, so only the snapshot of strobe 4 has it
+    controls = [loops, loops, loops, loops, hold, loops, loops, loops, hold, hold, loops, loops, loops]
+    held = run_slots(model.OrbitPropagator(), registers, ephemeris, fix, controls)
+
+    # Strobes 4 and 5 drop slots 2 and 3, and strobes 8 to 10 drop slots 6 to 8
+    applied = [False, False, True, True, False, False, True, True, False, False, False, True, True]
+    reference = model.OrbitPropagator()
+    expected = []
+    for strobe, use in enumerate(applied):
+        residuals = slot_residuals(strobe - 2) if use else (None, None)
+        reference.strobe({**registers, model.REG_CONTROL: loops}, ephemeris, fix, residuals)
+        expected.append((list(reference.trim_t), list(reference.trim_f)))
+    for strobe, (got, want) in enumerate(zip(held, expected)):
+        print("strobe %d control %d trims %s" % (strobe, controls[strobe], got))
+        assert got == want, "strobe %d" % strobe
+
+    # Slot 3, in which HOLD was written, is dropped at strobe 5 although HOLD is clear there
+    assert held[5] == held[3]
+
+    # Slot 4 begins with HOLD set but ends with it clear, so strobe 6 uses it
+    assert held[6] != held[5]
+
+
+def test_hold_words_use_held_trims():
+    ephemeris, fix, registers = hold_case()
+    plain = model.OrbitPropagator().strobe(registers, ephemeris, fix)
+    propagator = model.OrbitPropagator()
+    controls = [model.CONTROL_LOOPS] * 4 + [model.CONTROL_LOOPS | model.CONTROL_HOLD]
+    run_slots(propagator, registers, ephemeris, fix, controls)
+    trim_t, trim_f = list(propagator.trim_t), list(propagator.trim_f)
+    assert trim_t != [0, 0] and trim_f != [0, 0]
+    held_registers = {**registers, model.REG_CONTROL: model.CONTROL_LOOPS}
+    words = propagator.strobe(held_registers, ephemeris, fix, slot_residuals(3))
+    assert (propagator.trim_t, propagator.trim_f) == (trim_t, trim_f)
+    for w in range(4):
+        carrier = w & 1
+        advance_trim = trim_t[carrier] if w < 2 else 0
+        assert words[w].advance == plain[w].advance + advance_trim
+        assert words[w].frequency == plain[w].frequency + trim_f[carrier]
+
+
+def test_loops_clear_zeroes_trims_whatever_hold():
+    ephemeris, fix, registers = hold_case()
+    loops = model.CONTROL_LOOPS
+    hold = model.CONTROL_LOOPS | model.CONTROL_HOLD
+    propagator = model.OrbitPropagator()
+    trims = run_slots(propagator, registers, ephemeris, fix,
+                      [loops, loops, loops, hold, model.CONTROL_HOLD, hold, loops, loops])
+    assert trims[3] != ([0, 0], [0, 0])
+    for strobe in (4, 5, 6):
+        assert trims[strobe] == ([0, 0], [0, 0]), "strobe %d" % strobe
+    assert trims[7] != ([0, 0], [0, 0])
+
+
+def test_manual_strobe_leaves_trims():
+    ephemeris, fix, registers = hold_case()
+    loops = model.CONTROL_LOOPS
+    manual = model.CONTROL_MANUAL
+    propagator = model.OrbitPropagator()
+    controls = [loops, loops, loops, loops, manual, manual | model.CONTROL_HOLD, loops, loops]
+    trims = run_slots(propagator, registers, ephemeris, fix, controls)
+    learned = trims[3]
+    assert learned != ([0, 0], [0, 0])
+
+    # LOOPS clear in manual mode does not zero, and HOLD of a manual strobe holds the next one
+    assert trims[4] == learned and trims[5] == learned and trims[6] == learned
+
+    reference = model.OrbitPropagator()
+    run_slots(reference, registers, ephemeris, fix, [loops] * 4)
+    reference.strobe({**registers, model.REG_CONTROL: loops}, ephemeris, fix, slot_residuals(5))
+    assert trims[7] == (reference.trim_t, reference.trim_f)
+
+
 def test_manual_mode():
     _, ephemeris, fix, registers = leo_case()
     registers[model.REG_CONTROL] = model.CONTROL_MANUAL
