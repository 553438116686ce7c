Run 5: wrapped arithmetic operators
===================================

Run 5 is run 4's RTL, with the baseband port gating released by its own clk_div2 reset synchronizer, synthesized
with ``SYNTH_WRAPPED_OPERATORS = 1``. Yosys then maps every multi-operand sum (``$macc``) through a Booth and
Han-Carlson structure instead of a ripple of full adders. Synthesis took about 27 minutes instead of about 10,
because every operator is mapped in each of its candidate structures. The flow's own OpenROAD step after Yosys
needs a hierarchical database with wrapped operators, so the synthesis stage now stops at the Yosys netlist,
which the project's floorplan stage reads.

From ``build/run5/place.log`` and ``build/run5/floorplan.log``:

.. code-block:: text

   Die 225.720 x 188.460 um, core 223.560 x 186.300 um, utilization 52.9%
   [INFO RSZ-0051] Resized 389 instances: 156 up, 0 up match, 0 down, 233 VT
   tns max -250.36
   wns max -76.70
   SLVT cells: 166 of 141679 (0.1%)

=============  ========  ========
Clock group    Run 4     Run 5
=============  ========  ========
clk_core       -381      +4.8
clk_div2       -84       +8.2
clk_div4       -35       +7.3
bb_clk         -253      -76.7
clk_rf         met       +1811
clk_gnss       met       +2513
TNS (ns)       -311      -0.25
=============  ========  ========

Every register-to-register path meets the clock at placement. The four remaining failures are the baseband
handshake outputs (``bb_dl_tvalid`` at -76.7 ps, then ``bb_ul_tready``, ``cfg_ready`` and ``cfg_rsp_valid``).
The units still gated them with their clk_core reset copies as well as with the new port reset, so a clk_core
flop reached a bb_clk output with one clk_core period less the 720 ps outside budget. Run 6 gates them inside the
units with the clk_div2 port reset alone. The floorplan check passes (6 of 6): 55.1% utilization of the outline
less the keep-out, keep-out empty, pins and macros in place, eight chains of 2,844, 661 and 141 flops.

Wrapped operators made the netlist larger: 141,679 cells after placement against 123,531 in run 4, and the die
grew from 216 x 181 um to 226 x 188 um. Timing repair had almost nothing left to do (233 threshold swaps).
