Run 19: the clock-tree slew steps, laid out from an empty build folder
======================================================================

Run 19 lays out the sources of run 18 (the tracker's second mend, 146f784) again, from synthesis in a fresh
checkout with ``build/`` a link to an empty folder in the machine's cache area, to take the clock-tree slew
misses of run 18's final database out of the layout. The run is one make call a stage group (``make synth``,
``place``, ``cts_repair``, ``grt``, ``route``, ``eco``, ``eco_hold`` and ``final``) at ``FLOW_THREADS=8`` and
``ROUTE_THREADS=10``. Synthesis and placement ran at 4497f54, the trees and repair at fb14a6a, and global
routing onwards at e491a85 (the same flow as fb14a6a but for the global-route stage's report).

The miss
--------

Run 18's final database had 5 tree pins over the constraints' 60 ps clock-path limit, at SS, TT and FF, in
both modes; the worst was the input of ``clkbuf_twin_19_clkbuf_4_13_0_u_uplink.clk_div2`` at 76.8 ps at SS
and 77.9 ps at FF. The sign-off command's ``electrical`` check passed there, and the project's
``make check-clock-slew`` failed.

Cause
-----

The tree stage's slew passes halve a slow tree net by a twin of its driver, on the driver's own input net, and
placed the twin at the centre of the half of the loads that lies further away. The net above then took the
twin's input wire, unbuffered. Run 19's first tree stage, with that placement, put the uplink's clk_div2 twins
up to 105 um from the net's driver: ``clknet_1_0_0_u_uplink.clk_div2`` and ``clknet_1_1_0_u_uplink.clk_div2``
read 97.6 and 99.9 ps at SS on the placement's estimate, and the passes had not settled after their fourth.
A net of two or three buffers, such as a buffer's two loads and its twin, was not looked at by the passes at
all, whatever its slew.

Changes (fb14a6a, e491a85)
--------------------------

- A twin stands at most 20 um (``cts_twin_reach``) from the buffer that it halves, on the way to the far
  half's centre.
- A tree net of two or three buffers over the bound gets the next drive up for its driver, in its own flavour.
  The passes run up to six times.
- The global-route stage lists the tree nets over 54 ps at SS on the global routes and the worst tree input.
- The hold stage, on the extracted wires at FF, gives the driver of each tree net with an input over 56 ps the
  next drive up, round by round, before the hold buffers, and routes the resized drivers' nets with the
  buffers' nets. On a scratch SPEF of the placed tree the timer read the new drive on the net's wires (57.1
  to 55.0 ps).

A first version also resized tree drivers on the global routes, between an incremental route's start and end;
repair then stopped on EST-0104 (inconsistent parasitics state), and the stage only reports now.

Stages
------

===========================  =========  =====================================================================
Stage                        Time       Result
===========================  =========  =====================================================================
synthesis                    25 min     123,031 cells (Yosys's count with the 10 macros)
floorplan to placement       9 min
trees, ``scan_en`` tree,     12 min     4 gate buffers; slew passes of 26, 6, 2 and 0 changes; 5,289 hold
repair                                  buffers at FF (5 ps) on the placement's estimate
global route and repair      27 min     25 buffers on 14 nets for slew and capacitance with the 20% margin;
                                        1,134 hold buffers at FF; setup -7.38 ps at SS after the last repair;
                                        tree nets over 54 ps at SS: 2, worst 64.8 ps (the
                                        ``u_orbit.u_eph_ram0`` clock buffer's net, one 25 fF SRAM pin)
detailed route               53 min     0 violations, 617,837 um, 43.0 GB at its peak
first ECO stage              4.5 min    setup +28.5 ps at SS, nothing to repair, nothing routed; hold
                                        -0.33 ps at FF on the flow's constraints (ports 20 ps harder)
===========================  =========  =====================================================================

Clock-tree slew on the routed database
--------------------------------------

``make check-clock-slew`` on the first ECO stage's database and extraction (``ROUTED_ODB`` and the SPEF set to
``build/flow/9_eco.odb`` and ``9_eco.spef``) passed at SS and FF in both modes: 20,460 tree pins, none over 60
ps. The highest at SS are the inputs of the two buffers that the clock ports drive, ``wire16712/A`` (clk_core,
58.6 ps) and ``clkbuf_0_clk_rf/A`` (57.1 ps), whose nets the ports' driving cells in the constraints drive;
then ``u_orbit.u_eph_ram0.u_macro/clk`` at 53.8 ps. At FF the highest is that SRAM pin at 47.5 ps.

Hold stage
----------

The skew trim swapped 57 clk_core buffers to SLVT (264.5 to 350.7 ps at SS before, 264.5 to 330.8 ps after),
116 clk_div2 buffers to SLVT and 17 to RVT (268.7 to 374.2 ps before, 278.2 to 349.5 ps after); clk_div4
(298.6 to 331.6 ps) kept its tree. The clock-slew step found no tree input over 56 ps at FF (worst 47.5 ps) and
resized nothing. One slow wire got a buffer, and 29 delay buffers went in for hold at 3 ps:

.. code-block:: text

   Clock slew ECO round 1: worst tree input 47.5 ps at FF on clkbuf_sram_u_orbit_u_eph_ram0_u_macro_clk_net
   Clock slew ECO: 0 drivers resized; worst tree input 47.5 ps at FF on clkbuf_sram_u_orbit_u_eph_ram0_u_macro_clk_net
   Hold ECO: 1 buffers on slow wires
   Hold ECO round 1: 27 endpoints under 3.0 ps
   Hold ECO round 2: 2 endpoints under 3.0 ps
   Hold ECO round 3: 0 endpoints under 3.0 ps
   Hold ECO: 29 delay buffers, 0 endpoints still under the margin
   ECO: 0 nets with wires on pins without access point
   ECO: 60 nets to route again

Pin access then left no cell pin without an access point, and the router again routed every net, as in run
18: its passes left 30,674, 3,169, 1,883, 45, 2, 2 and 0 violations, 617,799 um, 43 minutes for the router
and 45.3 GB for the session (59 minutes for the stage). The flow's reading after it: setup +29.26 ps at SS,
hold -6.20 ps at FF on the flow's constraints, whose output ports hold 20 ps harder than sign-off's. The
fill stage found no signal net without wires, and fill, the final database and the GDS took 1 minute.

===========================  =========  =====================================================================
hold stage                   59 min     29 delay buffers and 1 slow-wire buffer; 0 tree drivers resized;
                                        every net routed again: 0 violations, 617,799 um, 45.3 GB
fill, final database, GDS    1 min
===========================  =========  =====================================================================

Final database: the project's checks
------------------------------------

From ``make signoff THREADS=13 CHECKS_THREADS=2`` at f928f9f (``build/checks``), on ``build/flow/final.odb`` and
``9_eco_open.spef``, and ``make check-clock-slew`` at TT beside it (``SLEW_CORNERS=TT``,
``SLEW_SPEF_TT`` set to the same SPEF):

- ``check-clock-slew`` passes at SS, TT and FF in both modes: 20,460 tree pins, none over 60 ps. The highest
  are 58.8 ps at SS (``wire16712/A``, the buffer that the clk_core port drives), then 57.2 ps
  (``clkbuf_0_clk_rf/A``) and 53.8 ps (``u_orbit.u_eph_ram0.u_macro/clk``); 49.6 ps at TT and 47.5 ps at FF,
  both at that SRAM pin. The two highest at SS are on the ports' own nets, whose slew the constraints'
  driving cells set, and have 1.2 and 2.8 ps to spare.
- ``check-clock-tree`` passes. SS: clk_core 264.9 to 330.9 ps (skew 66.0), clk_div2 278.4 to 346.7 (68.4),
  clk_div4 300.2 to 333.2 (33.0), clk_rf 31.0, clk_gnss 6.4; between exchanging registers 54.7 ps at worst
  (clk_div2 to clk_core, the downlink FIFO reads to the derotator). FF: skews 50.5, 47.6, 28.6 ps.
- ``check-vt-share`` passes: SLVT 0.82% of 142,733 cells; utilization 57.52% of the core less the keep-out.
- ``check-xprop`` (1,398 checks, RTL and final netlist) and ``check-divider-phase`` (3 core edges, both) pass.

The layout picture is ``doc/layout_run19.png`` (``make picture``).

``check-scan-shift`` (8 chains, 18,307 flops) and ``check-dl-latency`` pass too, and ``make views`` wrote its
10 views.

Sign-off
--------

``make signoff THREADS=13 CHECKS_THREADS=2`` at f928f9f (final database and GDS 6 seconds before it) took one
hour:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, grid, lvs, bench (17 of 17), coverage, electrical (13 of 13),
         parasitics, corners, slack (42 of 42), placement, crossings, power, drc, gatesim (24 of 24), macros,
         clocks (28 of 28), constrained, exceptions, sdc, mutants, ir, rtl, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 19 items passed
   SIGNOFF FAIL maloja_pce (not signed off): 28 passed; failed: record

Slack: setup +29.26 ps at SS (func), +124.0 ps at TT, +164.0 ps at FF; hold +0.82 ps at FF, +4.15 ps at TT,
+9.01 ps at SS. The ``clocks`` check's clock-pin slew at TT: 45.4 ps at most (limit 60). Power 63.7 mW, IR
drop 0.39% (2.44 mV), wire 617,799 um, 0 DRC violations.

``record`` compares the run's main figures with ``runs/signoff.csv``, which still held release 1.3's (run 13):
setup slack +29.26 ps against +4.99 ps recorded (2% of the period is 18.1 ps), and 93,793 timed endpoints
against 91,403. Every other figure lay within 2%. The sign-off command's own remedy after a change that moves
the figures is a run with ``--record``, which renews the file. ``signoff run signoff/maloja_pce.toml -j 15
--record --out build/signoff/maloja_pce`` at ea4b3ed on the same final database (the project's checks and
views from the run above) then ended in:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maloja_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same 28 checks passed, and ``runs/signoff.csv`` now holds run 19's figures.

What was not run
----------------

The ``--release`` run was not made, for lack of session time. The hand-off views were written but not read by
a chip-top flow, and the CORR_TAPS 48 cases were not run.
