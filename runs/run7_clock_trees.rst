Run 7: first clock trees, stopped at global routing
===================================================

Run 7 is the frozen RTL (commit "Hold cfg_ready low until the configuration unit has left reset") through
synthesis, placement and the first clock-tree stages (commit "Add the clock tree, global and detailed routing,
ECO, fill and GDS stages"). It was stopped at global routing, because the timing repair after the tree had
loaded both corners in one session and was chasing hold misses that do not exist.

Synthesis and placement
-----------------------

From ``build/run7/1_synth_stat.txt``, ``build/run7/floorplan.log`` and ``build/run7/5_place_timing.rpt``
(SS, 5% OCV, placed parasitics):

.. code-block:: text

   Chip area for top module '\maloja_pce': 20225.502360
   Cells after scan swap: 17950.6 um2, macros: 3651.6 um2
   Die 225.720 x 188.460 um, core 223.560 x 186.300 um, utilization 52.9%
   tns max -15442.42
   wns max -47.80
   SLVT cells: 74 of 141684 (0.1%)

The one change from run 6 (one flop) gave a different placement, and the setup misses moved to the ``scan_en``
distribution: ``scan_en`` reaches about 15,000 scan-enable pins through a buffer chain that repair built nine
deep, with stages of up to 157 ps and slew misses at 320 ps on the last ones (clk_core group, -25.7 ps).

Clock trees
-----------

The first tree (one ``clock_tree_synthesis`` call for every clock, with its latency balancing) put the clock
gates at the end of the clk_core tree, behind 51 delay buffers, so clk_div2 reached its registers up to 870 ps
after clk_core at SS. The tree was then built in two steps (trees below the 14 gates, then the register trees
of the ports, with each gate moved to the clk_core tree net whose arrival plus the gate's own delay meets the
clk_core mean). Arrivals at the clock pins at SS from placed parasitics, ``build/run7/6_cts_tree.odb``:

=========  =====  =========  ======  ======  ======  =========
Clock      Pins   Min (ps)   p50     p95     Max     Max slew
=========  =====  =========  ======  ======  ======  =========
clk_core   10853  333        379     396     405     25
clk_div2   3433   351        376     394     423     154
clk_div4   2815   402        415     423     426     66
clk_rf     730    182        209     221     236     71
clk_gnss   147    82         84      86      87      20
SRAMs      16     239        391     444     457     170
=========  =====  =========  ======  ======  ======  =========

The clk_core path is the port (41 ps with the SDC's driving cell), a repair buffer on the port wire (25 ps)
and seven BUFx12 and BUFx8 stages of about 37 ps each: the insertion limits of 350 ps (clk_core) and 420 ps
(divided) are missed by about 55 ps at SS. Clusters of 24 sinks within 40 um (trial on the same database) cut
the clk_core tree from seven to five levels and 1,355 to 461 buffers, and clk_div4 to 346 to 370 ps, but the
clk_core latency stayed at a median of 373 ps, since the port and root wires stay.

Timing repair with both corners loaded
--------------------------------------

With the slow and fast libraries in one session, the hold check at FF took the divided clocks' latency up to
their gates from the slow corner (408 ps at ``bb_clk`` against 200 ps at the launching register), so 15,197
endpoints showed hold misses down to -193 ps. Repair inserted 35 buffers and gave up (``build/run7/cts.log``).
With the fast corner alone (``build/dev7r``), 7,566 endpoints missed hold, and a margin of 15 ps took 11,185
hold buffers (+3.6% area), most of them on scan connections.

Checks on the placed netlist
----------------------------

On a netlist written from ``build/run7/5_place.odb``: the divider phase simulation passed (phase 3 core edges
from the release edge to the first slot start); the four-state simulation failed, because each ``scan_out``
bit is the last flop of its chain, a datapath flop without a reset, and so unknown after reset (1,398 of 1,398
checks, all on ``scan_out``).

Changes for run 8
-----------------

- Repair after the tree one corner in a session: setup at SS, hold at FF, setup at SS again keeping the hold
  buffers; the ECO stage the same way on extracted parasitics.
- Hold margin 5 ps instead of 15.
- ``scan_out`` is the AND of the chain's last flop and ``test_mode``, low in functional operation as in the
  RTL (an AND with ``scan_en`` was tried first, and gave a timed path from ``scan_en`` to the clk_rf and
  clk_gnss chains' outputs that missed by 1.15 ns).
- Register clusters of 24 sinks within 40 um, each on a BUFx12.
