diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -79,10 +79,11 @@
 The effect of each reset alone:
 
 * ``rst_n`` returns every register to its reset value, clears the pending and active correction words (all
-  fields zero), the phase and frequency accumulators, the loop integrators and the Farrow history, and
-  restarts the divider and the slot counter. The SRAM contents are kept. ``bb_ul_tready``,
-  ``bb_dl_tvalid``, ``cfg_ready`` and ``cfg_rsp_valid`` fall at once. ``rf_ul_valid`` and ``gnss_ready``
-  fall on the first clk_rf or clk_gnss edge after the synchronized reset arrives (two or three edges).
+  fields zero), the phase and frequency accumulators, the loop integrators and trims, the propagator's copy of
+  ``HOLD`` from the previous strobe and the Farrow history, and restarts the divider and the slot counter. The
+  SRAM contents are kept. ``bb_ul_tready``, ``bb_dl_tvalid``, ``cfg_ready`` and ``cfg_rsp_valid`` fall at
+  once. ``rf_ul_valid`` and ``gnss_ready`` fall on the first clk_rf or clk_gnss edge after the synchronized
+  reset arrives (two or three edges).
 * ``rf_rst_n`` empties the eight FIFOs, clears the advance bundle, the applied offsets and the uplink start
   state. ``rf_ul_valid`` falls at once. On the core side ``bb_ul_tready`` falls on a clk_div2 edge two or
   three edges later, and no FIFO is read after that edge. A downlink beat that is already offered on
@@ -362,16 +363,40 @@
 ``RATE_w = sat32(((FREQ2_w - FREQ_w) * K_RATE) >>> 16)``. The plan computes the square root and the reciprocal
 by Newton iterations. Any method is allowed if the results equal the floors above.
 
-**Loops.** When ``CONTROL.LOOPS`` is set and the strobe brought new residuals for carrier c, the integrators are
-updated and the trims formed (all 32-bit saturating):
+**Loops.** Each carrier has a timing loop and a frequency loop, each with an integrator and a trim. Residuals
+reach the loops two strobes after the slot that they measure. The window of slot k closes after strobe k+1, and
+its residuals are handed to the propagator at strobe k+2. A strobe is held when ``HOLD`` is set in its own
+snapshot or in the snapshot of the previous strobe. At a strobe that computes words (``MANUAL`` clear), the
+snapshot decides what the loops of both carriers do:
+
+========================  =========================================================================
+Strobe                    Integrators and trims
+========================  =========================================================================
+``LOOPS`` clear           set to zero, whatever ``HOLD`` holds
+``LOOPS`` set, held       kept, and the residuals that the strobe brought are dropped
+``LOOPS`` set, not held   updated for each carrier that has new residuals, kept for a carrier without
+========================  =========================================================================
+
+An update forms (all 32-bit saturating):
 
 .. code-block:: text
 
    IT <- IT - (e_t << KI_T)       trim_t = IT - (e_t << KP_T)
    IF <- IF - (e_f << KI_F)       trim_f = IF - (e_f << KP_F)
 
-Without new residuals the trims keep their last values. When ``CONTROL.LOOPS`` is clear, the integrators and
-trims are zero.
+The words of the strobe use the trims as they stand after this step, so a held strobe computes its words with
+the held trims. A dropped residual is never applied later.
+
+Because of the two-strobe lag, the residuals of slot k are dropped when ``HOLD`` is set in the snapshot of
+strobe k+1 or k+2. To keep the loops out of a disturbance such as a beam switch or a GNSS outage, set ``HOLD``
+during the first disturbed slot and clear it only after the strobe that ends the last disturbed slot. Updates
+resume at the second strobe whose snapshot has ``HOLD`` clear. Note that the residuals of a slot that begins
+with ``HOLD`` set and ends with it clear are used, because neither of the two strobes that decide on them sees
+``HOLD``.
+
+A strobe with ``MANUAL`` set computes nothing, so it leaves the integrators and trims as they are, whatever
+``LOOPS`` and ``HOLD`` hold, and the residuals that it brought are dropped. Its snapshot still counts as the
+previous one for the next strobe. After ``rst_n`` the previous snapshot counts as having ``HOLD`` clear.
 
 **Words.** For carrier c:
 
@@ -456,7 +481,7 @@
 Address     Name                 Type  Reset         Function
 ==========  ===================  ====  ============  ================================================
 0x00000     ID                   RO    0x4D504345    block identifier
-0x00001     CONTROL              RW    0x00000001    bit 0 MANUAL, bit 1 LOOPS
+0x00001     CONTROL              RW    0x00000001    ``MANUAL``, ``LOOPS`` and ``HOLD``, below
 0x00002     STATUS               W1C   0             sticky flags, below
 0x00003     SLOT_PERIOD          RW    1105920       slot length in clk_core cycles, a multiple of
                                                      36 from 4608 to 2097144; used from the next
@@ -496,6 +521,17 @@
 A register narrower than 32 bits reads with zeros above its field. The ``SYNC`` registers beyond
 ``(CORR_TAPS + 15) / 16`` are not in the map. The ``WORD`` readback registers are not changed in manual mode.
 
+``CONTROL`` bits:
+
+=====  ==========  ====  =====  =================================================================
+Bits   Name        Type  Reset  Function
+=====  ==========  ====  =====  =================================================================
+0      ``MANUAL``  RW    1      take the words from the ``MANUAL`` registers
+1      ``LOOPS``   RW    0      run the timing and frequency loops
+2      ``HOLD``    RW    0      keep the integrators and trims and drop new residuals
+31:3               RO    0      read 0, and writes to them are ignored
+=====  ==========  ====  =====  =================================================================
+
 ``STATUS`` bits: 0 UL_LATE_A, 1 UL_LATE_B, 2 DL_LATE, 3 ADV_CLAMP, 4 ADV_RANGE, 5 DL_OVERFLOW, 6 UL_UNDERRUN,
 7 INTERLEAVE, 8 PROP_LATE (the propagator had not finished at a strobe). Writing 1 clears a bit. A flag that
 is set in the same cycle as it is cleared stays set.
@@ -512,6 +548,25 @@
 register write and slot strobe            The computation started at a strobe uses the values held at that
                                           strobe. A write that completes in the same cycle is used from the
                                           next strobe.
+``CONTROL`` write and slot strobe         ``MANUAL``, ``LOOPS`` and ``HOLD`` are taken at the strobe with the
+                                          other registers. A write that completes in the cycle of a strobe is
+                                          used from the next strobe, so ``HOLD`` set in that cycle first
+                                          holds the next strobe.
+``HOLD`` changed around strobes           ``HOLD`` in the snapshots of strobes k to m holds strobes k to m+1.
+                                          Residuals arriving at those strobes are dropped, and updates
+                                          resume at strobe m+2.
+``LOOPS`` and ``HOLD`` changed together   A computing strobe with ``LOOPS`` clear zeroes the integrators and
+                                          trims whatever ``HOLD`` holds. A later strobe with ``LOOPS`` set
+                                          keeps those zeros while it is held.
+``MANUAL`` and the loops                  A manual strobe leaves the integrators and trims as they are, also
+                                          with ``LOOPS`` clear, and its ``HOLD`` holds the next strobe. The
+                                          first computing strobe after ``MANUAL`` is cleared starts from the
+                                          integrators and trims left before and follows the loop rules.
+``rst_n`` alone and the loops             ``HOLD``, ``LOOPS``, the copy of ``HOLD`` from the previous strobe,
+                                          the integrators and the trims are cleared, and ``MANUAL`` is set.
+``rf_rst_n`` or ``gnss_rst_n`` alone      ``CONTROL``, the copy of ``HOLD`` from the previous strobe, the
+                                          integrators and the trims are kept, and the next strobe follows
+                                          the loop rules as usual.
 ``SLOT_PERIOD`` write and the slot        The running slot keeps its length. The new period starts at the
                                           next strobe.
 ephemeris write or read and propagator    ``cfg_ready`` stays low while a computation runs, so a computation
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -35,6 +35,16 @@
 Newton iterations as first planned. The results are the exact floors that the interface defines, with no
 correction step, and a whole computation takes a fixed 695 clk_div4 cycles against the limit of 1,000.
 
+The loops are updated in the first steps of a computation, before the words are formed. The loop hold
+(``CONTROL.HOLD``) adds three flops to them. ``control[2]`` stands beside ``control[1]`` in
+``u_config.u_registers`` on clk_div2, with the same reset. The propagator takes it into its register snapshot
+(``settings.hold``, beside ``settings.loops``) and keeps the value of the previous strobe in
+``hold_previous``, which is loaded when a computation ends and cleared by the core reset. The loop steps write
+an integrator or trim only when ``LOOPS`` is clear, or when the carrier has new residuals and neither
+``settings.hold`` nor ``hold_previous`` is set. The second flop is needed because residuals arrive two strobes
+after the slot that they measure. Without it, ``HOLD`` set for one strobe would let the residuals of the slot
+in which it was written reach the loops at the strobe after it.
+
 Size
 ----
 
@@ -320,5 +330,9 @@
 route this RTL and called for no change to it; their changes were to the flow. A later change to the RTL needs a
 reason from a report, a review or a failing test, and is then made as a patch with its own sign-off.
 
+The loop hold is such a change. Its RTL, model, testbench and documents are patches (``eco/patches``) that
+make applies to a copy of the release, and the netlist change is made as an ECO on the released database. The
+released files stay as they are and still rebuild the release.
+
 The outline in the section Floorplan was fixed at this freeze, from the frozen RTL's scan netlist, which gives
 the same cell area in runs 7 to 9.
