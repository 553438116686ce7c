Design review
=============

The plan's review against the requirements worked concrete cases through it; a second review added cases
R2-1 to R2-6. Each finding below was fixed in the plan and the
specification. The last column names the testbench run (``+test=NAME``), script or sign-off check that covers
it. Every testbench run named below passes in the sign-off ``bench`` check of the README's results table. The
rows that name a routed run give the figures of the run that they name; DR-13 gives those of run 13, whose
final database passed the sign-off command. Rows ECO-1 to ECO-5 review the loop-hold change as planned for an
ECO on release 1.3's database. The change is now in the sources and its runs are in the bench; the ECO itself
was not made, so ECO-1, ECO-3 and ECO-4 apply only to the patches in ``eco/`` (release 1.3's sources, commit
f95493b).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The two polarizations of a carrier reach the word load on either side of the slot strobe, so one applies
       the new word a slot late, and one sample could take its fraction and frequency from two words.
     - serious
     - Each carrier latches its next word once, at the first ``tuser`` beat of either stream, and the word's
       fields travel with the sample.
     - ``test=slot``: first beats on either side of the strobe
   * - DR-2
     - Packets framed by the length field alone lose alignment after one bad length, and a false packet passes
       the CRC once in 65,536.
     - serious
     - ``cfg_last`` marks the CRC word; the receiver returns to the header state after every ``cfg_last`` and
       reset, and rejects a packet whose length disagrees. ``gnss_last`` frames the fix.
     - ``test=config``: bad length, bad CRC, truncated packet, reset mid-packet, each followed by a good packet
   * - DR-3
     - A retard or an advance across the wrap changes several Gray bits of the read pointer at once.
     - serious
     - The published read pointer moves forward by at most one word per clk_rf cycle. A retard inserts zero
       samples and never moves a pointer back.
     - ``test=fifo``: advance and retard of 1, 31 and 32 words across the wrap
   * - DR-4
     - A source that keeps the uplink FIFO near full overflows it on a 32-word retard.
     - serious
     - The write side stops at 80 words against the published pointer, counting words in the corrector; an
       advance beyond the fill is clamped and flagged.
     - ``test=fifo`` with a continuous source at full rate
   * - DR-5
     - One domain's reset leaves the other side of a crossing stale (pointers, advance toggle, GNSS words).
     - serious
     - Each two-domain structure is reset as one unit; each reset reaches the other side through a synchronizer.
     - ``test=resets``: each reset alone in mid-traffic and in each cycle of a transfer
   * - DR-6
     - A ready output stays high while its logic is in reset, so a beat is lost at the release.
     - serious
     - Every ready and valid output is gated by its own domain's reset.
     - ``test=resets``: transfers in the first and last cycle of each reset and the first cycle after it
   * - DR-7
     - Accumulators without reset stay unknown in four-state simulation and start at random in silicon.
     - serious
     - Every accumulator and every register held across slots has a synchronous reset.
     - four-state Icarus run after reset (``scripts/xprop_check``); gate-level runs from random and all-ones
       starts (sign-off ``gatesim``)
   * - DR-8
     - The platform's RAM model ORs each write into the array, so a rewritten ephemeris set reads back wrong.
     - serious
     - The project writes its own model of both macros.
     - ``test=orbit``: rewritten set read back through the propagator's result
   * - DR-9
     - A divider flop at the clock entry puts clk_div2 at least 148 ps behind clk_core at the east FIFOs.
     - serious
     - The divider gives enables, and each unit gates clk_core with its own ICG.
     - ``make check-clock-tree`` on run 10's final database: clk_div2 at most 317.4 ps at SS against 331.4 ps
       for clk_core, and 44.3 to 46.8 ps between clk_core and the divided clocks at registers that exchange
       data (limit 80 ps); closed
   * - DR-10
     - An outline sized before the scan-flop swap starts at 54% to 56%.
     - serious
     - Utilization counts the scan-swapped cells and macros over the core less the keep-out.
     - ``scripts/ci_floorplan_check.py`` on the placed scan netlist
   * - DR-11
     - A 4,096-cycle slot gives each stream 910.2 samples, so a slot-paced source starves.
     - minor
     - Slot periods are multiples of 36 from 4,608.
     - ``test=divider``: a period that is not a multiple of 36 is rejected
   * - DR-12
     - The crossing table left out the uplink pointers.
     - minor
     - Both directions of both FIFO kinds are listed.
     - sign-off ``crossings``
   * - DR-13
     - The hold budget left out the macros' own 50 ps hold time.
     - minor
     - The budget counts it and carries about 2,000 hold buffers.
     - fast-corner hold in the sign-off of run 13, after two hold ECO stages of delay buffers (490): +2.15 ps
       at FF, met at every corner in both modes (run 12: 5 scan inputs, -0.63 ps, with the ECO reading its
       margin as 0 ps; run 10: 42 endpoints, -12.8 ps); closed
   * - R2-1
     - A 16-bit integer advance wraps at 65,536 samples, far below the delay to a LEO satellite, and the
       propagator never learns what L1 absorbed in its frame timing.
     - serious
     - The propagator forms the advance with 28 integer bits. L1 writes what it absorbed to ``BASE_ADVANCE``,
       and the word carries the advance less that base. ``ADV_REPORT`` shows the whole advance.
     - ``test=orbit``: ranges of 500 to 2,500 km
   * - R2-2
     - Each whole-sample advance step breaks the carrier phase at the RF port, because the rotator has already
       given every written sample its phase.
     - serious
     - The load sample of a fresh word takes ``adj = -D * frequency`` and the state steps by
       ``frequency + adj``. A retard sends zero samples in the gap instead of replaying samples.
     - ``test=slot``: phase at the RF port across a skip and a gap
   * - R2-3
     - Only changes of advance crossed to the RF side, so a clamped advance was never made up and the
       polarizations stayed apart.
     - serious
     - The bundle carries the absolute advance; the RF side keeps the offset it applied, moves by the
       difference at each slot and clamps both polarizations of a carrier together.
     - ``test=slot``: clamp followed by recovery
   * - R2-4
     - A foreign reset synchronized with asynchronous assertion changes a running port's handshake at an
       arbitrary time.
     - serious
     - A foreign reset is brought over through two flops, so its assertion is synchronous; a downlink beat
       already offered stays valid until it is taken.
     - ``test=resets``: ``rf_rst_n`` alone during baseband traffic
   * - R2-5
     - The four uplink FIFOs had no common start, starting fill or underrun rule.
     - serious
     - Reading starts for all four streams on one clk_rf edge once every FIFO holds 40 words, and stops and
       restarts together on an underrun. L1 keeps the streams in strict rotation.
     - ``test=fifo``: underrun and restart
   * - R2-6
     - Downlink overflow dropped words per stream, so the polarizations drifted apart.
     - serious
     - One drop decision per RF write for all four FIFOs.
     - ``test=fifo``: overflow with ``bb_dl_tready`` low
   * - ECO-1
     - A new flop clocked from the nearest clk_div2 leaf can sit behind a gate with an enable of its own (the
       configuration payload buffer's), which has no edge in reset, so ``CONTROL[2]`` keeps its power-up value
       and holds the loops.
     - serious
     - Each new flop takes the clock net of a flop of the same register (``control[1]``, the snapshot flop of
       ``LOOPS``).
     - ``test=loop_resets``: ``CONTROL`` after each reset from a random start. The ECO was not made; in the
       sources the register is synthesized with the rest of ``CONTROL``.
   * - ECO-2
     - Residuals lag two strobes, so clearing ``HOLD`` would apply the residuals of a disturbed slot.
     - serious
     - Residuals are dropped at a strobe whose snapshot or the one before has ``HOLD`` set, and the two-strobe
       lag is stated in the specification; one more clk_div4 flop.
     - ``test=loop_hold``: residuals that differ slot by slot, ``HOLD`` set and cleared around single slots
   * - ECO-3
     - Routing only the touched nets of an ECO stops on pins without access (DRT-1231), and a few hundred nets
       routed again is an order too low.
     - serious
     - The nets of new and changed cells are routed again with the release ECOs' retry on pins without access;
       the goal is bounded from their measured ratio.
     - Not covered: the ECO was not made, and the change is laid out with the rest of the design.
   * - ECO-4
     - Resizing an existing cell moves it in legalization, and the frozen placement check fails.
     - serious
     - Existing cells take threshold-voltage swaps only; every other repair uses new buffers.
     - Not covered: the ECO was not made, and the change is laid out with the rest of the design.
   * - ECO-5
     - Manual strobes skip the loop steps, so a ``LOOPS`` clear in manual mode does not zero the trims.
     - minor
     - The rule is stated for strobes that compute words; a manual strobe leaves integrators and trims as they
       are.
     - ``test=loop_modes``: ``MANUAL``, ``LOOPS`` and ``HOLD`` switched across strobes
