Run 4: pipelined RTL and per-unit resets
========================================

Run 4 took the RTL with the pipelining of run 2's failing structures and the per-unit reset copies through
the same flow as run 3 (LVT and RVT synthesis, timing-driven placement, ``repair_timing`` with SLVT swapping).

From ``build/run4/place.log``:

.. code-block:: text

   tns max -311061.91
   wns max -380.79
   Design area 20361 um^2 53% utilization.
   SLVT cells: 5102 of 123531 (4.1%)

=============  ========  ========  ========
Clock group    Run 2     Run 3     Run 4
=============  ========  ========  ========
clk_core       -617      -440      -381
clk_div2       -231                -84
clk_div4       -593                -35
bb_clk         -139                -253
TNS (ns)       -680      -420      -311
=============  ========  ========  ========

The per-unit reset copies removed the reset-tree failures in the divided domains, and the orbit loop now fits
clk_div4. Seven clk_core groups still sit near -350 ps: the Farrow steps, the phase accumulator, the phase step,
the rotator, the history and the downlink derotator. Their worst paths are chains of about 32 ``MAJx2`` cells in
series, for example ``u_step.out_load`` to ``u_accumulator.phase[3][31]`` at 1207 ps. Every one of them is a sum
of three operands (``phase + addend + carry``, the pair sums of the Horner steps). Yosys turns such a sum into a
``$macc`` cell, and the flow mapped it as a ripple of full adders, while two-operand sums got the parallel-prefix
adder. The fix for run 5 is ``SYNTH_WRAPPED_OPERATORS = 1``, which maps ``$macc`` through a Booth and Han-Carlson
structure.

The four baseband outputs fail by up to 253 ps because their reset gating started at a clk_core flop, which
leaves one clk_core period less the 720 ps outside budget. Run 5 releases the gating from its own reset
synchronizer on clk_div2, so the path gets the full bb_clk budget.
