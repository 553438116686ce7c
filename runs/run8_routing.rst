Run 8: repair one corner a session, stopped in detailed routing
===============================================================

Run 8 is run 7's netlist with ``scan_out`` gated by ``test_mode``, register clusters of 24 within 40 um, and
timing repair one corner in a session (commit "Gate each scan_out with test_mode instead of scan_en").
Its database is ``build/run8``. Detailed routing stopped in its first pass.

Placement
---------

``build/run8/5_place_timing.rpt`` (SS, 5% OCV, placed parasitics):

.. code-block:: text

   worst slack max 2.47
   worst slack min 12.44
   SLVT cells: 64 of 141760 (0.0%)

13 slew misses (320 ps limit) on the ``scan_en`` buffer chain.

Clock trees
-----------

Arrivals at the clock pins at SS from placed parasitics, ``build/run8/6_cts_tree.odb``:

=========  =====  =========  ======  ======  ======  =========
Clock      Pins   Min (ps)   p50     p95     Max     Max slew
=========  =====  =========  ======  ======  ======  =========
clk_core   10853  330        377     401     405     43
clk_div2   3433   340        384     396     413     158
clk_div4   2815   345        358     368     374     69
clk_rf     730    195        206     217     227     66
clk_gnss   147    81         82      84      84      18
SRAMs      16     223        377     430     442     153
=========  =====  =========  ======  ======  ======  =========

The clk_core registers' mean arrival was 339.8 ps. The 158 ps edges are on a clk_div2 leaf in the FIFOs that
also drove two SRAM clock pins at the macros' west edge.

Repair
------

From ``build/run8/repair_*.log``, ``build/run8/grt.log`` and the reports beside them:

======================================  ==========  ==========  ====================================
Pass                                    Setup WNS   Hold WNS    Changes
======================================  ==========  ==========  ====================================
after the tree (SS)                     -47.2       -49.1       none
setup at SS                             -40.2       -54.9       154 resized, 5 inserted, 3 cloned
hold at FF (5 ps margin)                +106.6 FF   +2.3 FF     4,372 hold buffers (3,014 endpoints)
setup at SS, hold buffers kept          -22.0       +2.5        514 resized, 7 inserted, 18 cloned
global route, repair at SS              -27.7       +2.2        325 resized, 25 cloned
======================================  ==========  ==========  ====================================

Every setup miss after the tree starts at ``scan_en``, in the clk_core (-27.7), clk_div2 (-19.1) and clk_div4
(-25.8) groups; every other group meets (bb_clk +750, clk_rf +1854, clk_gnss +2478). Global routing had no
overflow: M2 48.9%, M3 35.8%, M4 23.7%, M5 5.2%, M6 7.6%, M7 0.1% of the tracks, 827,353 um of wire.

Detailed routing
----------------

``build/run8/route.log``: in the first pass the router found no path from 35 SRAM pins to their access points,
on the west edges of ``u_orbit.u_eph_ram1`` and of the east-most FIFO macros, and stopped (DRT-0255). The
macros' M4 pins are 24 nm squares at the west edge, inside an obstruction that covers the whole macro on M1
to M4, and the floorplan had put every macro's origin 36 nm off the M4 track grid (for example y = 145.380 um,
where the tracks lie at 0.012 + k x 0.048 um).

Logic checks on run 7's placed netlist
--------------------------------------

``signoff run`` with ``--only size,equiv,rtl,structure,crossings,gatesim`` on ``build/run7/5_place.odb``
(``build/signoff-trial7``): size, structure, equiv, crossings and gatesim (16 of 16, 3,563 s on three jobs)
passed; rtl failed (3 of 6 items): 3 of 235 outputs (``gnss_ready``, ``bb_dl_tdest[1:0]``) and 3,903 of
17,042 registers' next states were reported different from the RTL, with 1,228 RTL registers and 1,098 netlist
registers left without a partner. The unpaired RTL registers are the configuration buffer
(``u_config.buffer``, mapped from a memory), the configuration state machine (``u_config.state``, re-encoded),
and registers that synthesis merged or trimmed; the registers and outputs reported different read those. The
same netlist passed the bench (gatesim). Whether a true difference hides among them is not settled.

Changes for run 9
-----------------

- Each SRAM's y origin snapped so that its M4 pins lie on the M4 tracks.
- Each SRAM clock pin on a buffer of its own at the leaves' depth.
- A balanced ``scan_en`` tree (clusters of 32 pins, branches of 8, BUFx12) after the tree repair, its nets on
  the clock layers and held from repair.
