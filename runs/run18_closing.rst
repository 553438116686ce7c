Run 18: the tracker's second mend, laid out with room for the routed wires and a hold stage that routes little
================================================================================================================

Run 18 lays out the sources with the loop-hold change, the five mends at the ports and both mends of the
downlink tracker (b15319f and 146f784), from synthesis in a fresh clone with ``build/`` a link to an empty
folder in the machine's cache area. The run is one make call a stage group (``make synth``, ``place``,
``cts_repair``, ``grt``, ``route``, ``eco``, ``eco_hold`` and ``final``) at ``FLOW_THREADS=8`` and
``ROUTE_THREADS=10``. Synthesis and placement ran at 146f784, the trees and repair to detailed routing at
44a0a3d, and the ECO stages at c7f6b72.

The flow changes against run 17 came from runs 16 and 17:

- Repair on the global routes leaves 20% of the slew and capacitance limits for the routed wires (44a0a3d). In
  run 16 the extracted routes put 108 pins over the 320 ps data slew limit at SS, on nets that the global
  route's estimate had passed, and the hold stage's slew step had to route them again.
- Hold repair on the global routes keeps 8 ps, and 18 ps of uncertainty at the 18 SRAM clock pins (44a0a3d),
  given as a pin uncertainty, which replaces the clock's 8 ps there (checked on the placed database: the hold
  report at ``u_orbit.u_eph_ram0`` showed 18.00 ps of uncertainty where it had shown 8.00). Run 16's sign-off
  missed hold by 4.5 ps at an SRAM write enable.
- The hold stage judges the ports as sign-off does, without the flow's 20 ps of extra port hold, and repairs to
  3 ps (44a0a3d), so that it adds only what sign-off needs and routes little again.
- Before the ECO router, pin access runs, and every net with wires on a cell pin that it leaves without an
  access point is routed again too (3cdaee2). Runs 10, 13, 16 and 17 stopped on DRT-1231 at such pins, one more
  on each attempt.

Stages
------

===========================  =========  =====================================================================
Stage                        Time       Result
===========================  =========  =====================================================================
synthesis                    38 min     123,031 cells (Yosys's count with the 10 macros)
floorplan to placement       13 min
trees, ``scan_en`` tree,     18 min     slew passes of 25, 1 and 0 buffers; 5,178 hold buffers at FF
repair                                  (5 ps) on the placement's estimate
global route and repair      40 min     0 overflow; 27 buffers on 15 nets for slew and capacitance with the
                                        20% margin; 1,125 hold buffers at FF (8 ps, SRAM clock pins 18 ps);
                                        setup -9.89 ps at SS after the last repair (``scan_en`` into
                                        ``clk_rf`` scan enables)
detailed route               110 min    0 violations, 617,532 um, 42.5 GB at its peak
first ECO stage              8 min      setup +26.3 ps at SS, nothing to repair, nothing routed; hold
                                        -1.72 ps at FF on the flow's constraints (ports 20 ps harder)
hold stage                   127 min    30 buffers; the router routed every net again: 0 violations,
                                        617,586 um, 1 hour 57 minutes and 44.6 GB for its session; hold
                                        -8.20 ps at FF on the flow's constraints (output ports), setup
                                        +9.30 ps at SS
===========================  =========  =====================================================================

Hold stage
----------

The skew trim read clk_core at 254.9 to 335.8 ps at SS on the trees as built and swapped 56 buffers to SLVT,
which left 254.9 to 316.8 ps. clk_div2 read 254.0 to 366.5 ps, and 129 swaps to SLVT on the late side and 11
to RVT on the early side left 270.4 to 342.1 ps. clk_div4 (290.1 to 324.9 ps) kept its tree. The list of slow
wires at SS held one net. The hold ECO then put in 29 delay buffers, where run 17's, at 5 ps and with the
ports 20 ps harder, put in 249:

.. code-block:: text

   Hold ECO: 1 buffers on slow wires
   Hold ECO round 1: 29 endpoints under 3.0 ps
   Hold ECO round 2: 0 endpoints under 3.0 ps
   Hold ECO: 29 delay buffers, 0 endpoints still under the margin

Pin access then ran before the router, as 3cdaee2 has it, and left no cell pin without an access point:

.. code-block:: text

   ECO: 0 nets with wires on pins without access point
   ECO: 60 nets to route again

The router's first pass then met 30,771 violations, about as many as detailed routing's first pass (30,805),
so it was routing every net again from the global routes rather than the 60 nets. Run 16's hold-stage router,
without the pin access call, met 354 violations after its first pass, so the call is the likely cause. Routing
every net again costs about as long as detailed routing, and is what the sign-off command's notes give for
taking every wire off and keeping the guides. How the call leads the router to it was not looked into.

Its passes left 30,771, 3,083, 1,705, 36, 3, 3 and 0 violations, and its violation report is empty. With every
net routed again, the flow's reading at FF fell from -1.72 ps to -8.20 ps, and at SS from +26.3 ps to +9.30
ps. The worst hold paths at FF are output ports (``bb_dl_tdata[11]``, ``cfg_rsp_data[17]``), which the flow's
constraints hold 20 ps harder than sign-off's, so sign-off reads them about 20 ps better. The sign-off run
judges the endpoints inside the block.

Sign-off
--------

Before the sign-off, a session of its own read the hold stage's database and extraction at FF with sign-off's
functional constraints: hold +1.61 ps (``u_orbit.u_engine.rd[22]``'s scan input), no endpoint under 0.
``make signoff THREADS=13 CHECKS_THREADS=2 SIGNOFF_FLAGS=--record`` then ran in the run's clone at 411e6eb
(final database and GDS 1.5 minutes before it). What had ended when this was written:

.. code-block:: text

   PASS  lock, size, structure, design, placement, equiv, bench (17 of 17), coverage, lvs, crossings, grid,
         electrical (13 of 13), parasitics, corners, slack (42 of 42), power, drc (3 of 3), gatesim (24 of 24),
         mutants, rtl, macros, constrained, clocks, exceptions, sdc, ir
   N/A   rebuilt, frozen, antenna

The project's checks: ``check-clock-tree``, ``check-vt-share``, ``check-xprop`` (RTL and final netlist) and
``check-divider-phase`` (both) pass; ``check-clock-slew`` fails on 5 of 20,452 tree pins at 76.8 ps (limit
60), at the twin buffers below the uplink's clk_div2 tree. The layout picture is ``doc/layout_run18.png``.

What was not run
----------------

The gate-level runs (24 of 24, with the held-port and split-word cases of the tracker run on both netlists)
passed. The routing (5 of 5) and goals (4 of 4) checks passed last, and the run ended in
``SIGNOFF PASS maloja_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` after
6,532 s. The make call failed on the clock-slew check. Not run: the ``--release`` run, the hand-off views' reading by a chip top and
the CORR_TAPS 48 cases were not run.
