Run 6: baseband handshakes gated by the port reset
==================================================

Run 6 is run 5 with the baseband handshake outputs gated inside their units by the clk_div2 port reset alone
(commit "Gate the baseband handshakes inside the units with the clk_div2 port reset"). The flop that holds
``cfg_ready`` low until the configuration unit has left reset was added after this run started, so run 6 does
not contain it. It adds one clk_div2 flop and one AND input on a path with 700 ps of slack.

From ``build/run6/place.log`` and a timing session on ``build/run6/5_place.odb`` (SS, 5% OCV, placed
parasitics):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 3.34
   worst slack min 14.46
   SLVT cells: 99 of 141883 (0.1%)

=============  ========  ========
Clock group    Run 5     Run 6
=============  ========  ========
clk_core       +4.8      +3.3
clk_div2       +8.2      +23.9
clk_div4       +7.3      +25.9
bb_clk         -76.7     +701.3
clk_rf         +1811     +1865
clk_gnss       +2513     +2491
TNS (ns)       -0.25     0
=============  ========  ========

Every clock group meets at placement. The floorplan check passes (6 of 6, 55.2% utilization). The margin on
clk_core is 3.3 ps before the clock tree, so the tree's skew and the routed parasitics will decide the next
round; hold at FF has not been looked at, because there is no tree yet.
