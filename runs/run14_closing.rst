Run 14: the closing run of release 1.4
======================================

Run 14 is ``make`` from a fresh clone on a new machine, ``build/`` a link to an empty folder in the machine's
cache area, eight threads and the router ten, one stage target at a time. The clone was made at commit
25a3217; synthesis, floorplan, power grid, scan, global placement and placement ran there, under content keys
(synthesis ``9a241d6f``, placement ``85cf126b``) that no later commit changes. The commits below change the
stages from the clock trees on; the clone was pulled before each stage that one of them changed, and every
stage from the trees on ran at the commit named in the stage table, whose keys it shares with the last commit
of this run.

Clock-tree slew at its cause
----------------------------

Run 13's three pins over 60 ps at SS hung on one clk_rf level net, ``clknet_2_0_0_clk_rf``, which the tree
stage read under 60 ps on its wire estimate. Run 13's database did not survive the move to a new machine, so
the comparison was made on this run's trees: the tree stage's database (6_cts_tree) read once on the
placement's estimate with the stage's clock wire model, and once on the global route's estimate after a global
route of the same database (``pin_access`` and ``global_route`` with the flow's layer adjustments). The global
route's estimate reads the layers and vias that the router gives each net. Ratio is global route over
placement estimate, per tree net, for the worst input slew of the net at SS:

=======  =====  ===========================  ===========================  ============================
Kind     Nets   M5's figures (0.0193 kOhm,   Fitted model (0.025 kOhm,    Worst global-route reading
                0.172 fF per um): mean, max  0.19 fF per um): mean, max
=======  =====  ===========================  ===========================  ============================
root     3      1.099, 1.116                 0.955, 1.046                 54.6 ps
level    178    1.076, 1.181                 0.987, 1.124                 64.9 ps (clknet_2_0_0_clk_rf)
gate     10     1.084, 1.151                 0.944, 1.123                 69.5 ps
leaf     809    1.119, 1.359                 1.115, 1.352                 63.6 ps
=======  =====  ===========================  ===========================  ============================

(the clock ports' own nets are left out: their slew is the port's.) Against M5's figures the global route read
the nets above the leaves 7.7% higher on average and up to 18% higher; the net that failed in run 13 read
58.4 ps there and 64.9 ps on the global route. Against the platform's own clock model (0.051 kOhm, 0.145 fF
per um) it read them 10% (level nets) to 25% (gate nets) lower on average. Leaf nets do not move with the model: they are short,
and their estimate is set by the pins and the vias to them, which the global route counts and the placement's
estimate does not.

The clock wire model of every stage from the trees on is now the fitted one, and the slew steps of the tree
stage build every tree net to 53 ps on it: 60 ps over 1.124, the highest ratio of any net above the leaves.
The steps now also treat leaf nets (two loads or more get a twin driver; one load over the bound gets the next
buffer size, or the largest buffer moves halfway toward it), judge nets with fewer than four buffer loads on
all their loads, and run in passes on the legalized tree until a pass changes nothing. The count of 18 buffer
loads that splits a net whatever its slew stays, for nets of buffers only; applied to leaf nets it split every
24-register leaf in a first attempt, which was stopped.

The tree stage's own reading after the change: clk_core's registers at 337.9 ps mean arrival at SS on the new
model (310.9 ps on M5's figures for the same builder settings; the model moved the estimate, not the tree), 7
gate buffers, 21 nets split, resized or moved in the first pass and 1 in the second, none in the third. A
global route of that database read every tree net above the leaves at 54.6 ps or less at SS, and one leaf net
over 57 ps: the clock pin of the ephemeris RAM ``u_orbit.u_eph_ram0`` at 61.8 ps, a BUFx16f driving the
macro's pin 49 um away, which the stage read at 60.0 ps after its last pass.

``scan_en`` before detailed routing
-----------------------------------

Placement's repair chains ``scan_en`` to its 17,829 scan enables for slew and fanout alone. The tree stage
(``flow/fanout.tcl``) now takes those 591 buffers out and builds the distribution from the wire, before timing
repair: leaves of at most 24 pins within 20 um on a BUFx12, levels above of at most six buffers within 60 um,
the span doubling with each level (812, 136, 23 and 4 buffers), repeaters every 60 um on each tree net toward
its loads' centre and then toward each far load, every buffer SLVT and BUFx16f above the leaves. The tree is
held from repair and routed on the clock layers. Its paths into the clk_div4 registers bind, since that
clock's uncertainty is 108 ps. Worst ``scan_en`` setup slack at SS on the placement's estimate, every step
measured on this run's tree-stage database:

=============================================================  ==========
Tree                                                           Slack
=============================================================  ==========
repair's chain (placement stage)                               -65.2 ps
LVT BUFx12, repeaters every 40 um toward the loads' centre     -120.7 ps
the same in SLVT                                               -58.5 ps
SLVT, BUFx16f above the leaves and on the repeaters            -31.0 ps
and repeaters every 40 um toward each far load too             -57.4 ps
the same every 60 um (the flow)                                -22.8 ps
the same every 80 um                                           -37.6 ps
=============================================================  ==========

Repair cannot touch the tree, so the placement-stage repair left -22.3 ps. On the global routes, which carry
the tree on M4 to M7, setup at SS read -2.19 ps after the first global route (run 12: -51.9 ps) and -8.54 ps
after repair, slew repair and hold repair on the global routes, the worst paths ``scan_en`` into clk_div4
registers of the orbit engine. The tree's 991 SLVT buffers (975 in the tree, 15 repeaters and the port
buffer) keep the SLVT share far under its 28%.

Stages
------

Times are wall clock on this machine (15 cores, 47 GB), eight threads, the router ten; peak memory is GNU
time's maximum resident set size of the step that routes. Synthesis shared the machine with a CI run.

=========================================  =========  ==========  ========  ==================================================
Stage                                      Commit     Time        Peak      Result
=========================================  =========  ==========  ========  ==================================================
synthesis                                  25a3217    36 min                123,189 cells in Yosys's statistics (123,179
                                                                            without the 10 SRAM macros)
floorplan, power grid, scan, global        25a3217    10 min                141,412 cells placed, 54% utilization
placement, placement
trees below the gates                      75391d0    1 min
register trees with the slew steps         69e6e63    4 min                 clk_core registers at 337.9 ps mean at SS on the
                                                                            fitted model; 7 gate buffers; 22 nets split,
                                                                            resized or moved in two passes
``scan_en`` tree                           69e6e63    2 min                 975 tree buffers, 15 repeaters; -22.8 ps at SS
repair (3 passes)                          69e6e63    8 min                 4,776 hold buffers at FF; -22.3 ps at SS
                                                                            (``scan_en``, held from repair)
global route and repair on its routes      69e6e63    27 min                no overflow; -2.19 ps at SS after the first
                                                                            route, -8.54 ps after repair; 726 hold buffers at
                                                                            FF (8 ps), hold +7.94 ps at FF on the routes
detailed route                             69e6e63    71.2 min    42.6 GB   0 violations, 615,397 um
=========================================  =========  ==========  ========  ==================================================

The routed tree against its estimates
-------------------------------------

The project's clock checks were run on the routed database before any ECO stage (``8_route.odb`` and its
extraction ``8_route.spef``, the first step of the ECO stage), with the same scripts as ``make
check-clock-slew`` and ``make check-clock-tree``. Tree-net slew, worst input of each net at SS, routed over
each estimate of the tree stage (6_cts_tree):

=======  =====  ==========================  ==========================  =========================  ============
Kind     Nets   Fitted model: worst,        M5's figures: mean, max     Global route: worst,       Routed worst
                routed over it mean, max                                routed over it mean, max
=======  =====  ==========================  ==========================  =========================  ============
root     3      60.3 ps; 0.749, 0.909       0.853, 0.955                54.6 ps; 0.777, 0.869      47.5 ps
level    188    53.0 ps; 0.875, 1.037       0.952, 1.134                50.9 ps; 0.885, 1.020      45.3 ps
gate     11     56.2 ps; 0.836, 1.000       0.950, 1.053                53.5 ps; 0.862, 0.978      48.0 ps
leaf     813    60.0 ps; 1.028, 1.323       1.032, 1.324                61.8 ps; 0.923, 1.172      49.1 ps
=======  =====  ==========================  ==========================  =========================  ============

The routed wires read lower than either estimate above the leaves on average: the fitted model errs on the
safe side by 12 to 25% on average and reads at most 4% low on a single net, where M5's figures read about 5%
high on average but up to 12% low on single nets (a routed figure 1.134 times the estimate), which is how a
net under 60 ps at the tree stage could route over it. The
53 ps bound therefore leaves more margin than the routed figure needs, and the next tree stage can take a
higher bound (60 ps over 1.037, the highest routed ratio above the leaves: 57 ps).

``make check-clock-slew``'s script on the routed database: 19,990 tree pins in each corner and mode, none over
60 ps. The worst is 58.9 ps at SS on ``wire17243/A``, the input of the buffer at the ``clk_core`` port, whose
slew the port's input transition and the wire from the pin set; the worst tree pin below it is 56.2 ps
(``clkbuf_0_clk_rf/A``, the same at the clk_rf port), and at FF 44.3 ps. Run 13 had 3 pins at 60.8 ps.

Excerpt of the clock-tree report on that database (SS):

.. code-block:: text

   Clock         Pins   Minimum      Mean   Maximum      Skew     Limit
   clk_core     10853     256.0     282.3     338.4      82.3     350.0
   clk_div2      3434     280.5     313.2     356.6      76.1     420.0
   clk_div4      2792     297.8     308.0     326.1      28.4     420.0
   clk_rf         742     165.6     172.9     195.8      30.2         -
   clk_gnss       147      80.1      82.1      84.0       3.9         -
   Corner SS: MISS clk_core skew 82.3 ps over 80 ps

``make check-clock-tree``'s script on the same database failed at SS: clk_core's registers reach 256.0 to
338.4 ps, 82.3 ps of skew against the limit of 80 (run 13: 262.5 to 318.6 ps, 56.1 ps). The latest are the
correlator's delay-line registers: the slew step's lower gate bound (53 ps) put the four line gates, at 65 ps,
behind a gate buffer, one buffer below the tap that the tree stage had chosen for them. clk_div2's skew is
76.1 ps, the exchange between clk_core and clk_div2 66.0 ps, and FF is within every limit (clk_core 160.5 to
213.4 ps). The tree stage should choose the gates' taps after the slew step; in this run an ECO step trims
it instead (below).

Hold on the global routes against the routed figure
---------------------------------------------------

``scripts/hold_endpoints.tcl`` read every endpoint under 50 ps of hold slack at FF, once on the database that
went to detailed routing, on its global routes (31,388 endpoints), and once on the routed database with its
extraction (32,378), and ``scripts/hold_compare.py`` joined them: over the 31,327 endpoints in both, the routed
slack is 1.0 ps lower on average, 4.8 ps lower at the 5th percentile and 16.7 ps lower at worst. The global
routes' hold repair (8 ps of margin) left every endpoint at +5.9 ps or more; after routing, 9 endpoints miss
(worst -5.08 ps, the scan input of ``u_orbit.u_engine.integral_t[0][21]``) and 153 are under the hold ECO's
5 ps. Run 13's hold ECO put in 332 buffers for the same margin. A margin of 13 ps on the global routes (the
ECO's 5 ps, 4.8 ps for the 5th percentile of the change and 3 ps to spare) would leave the hold ECO about the
few endpoints of the tail; it was not run.

ECO stages
----------

=========================================  =========  ==========  ========  ==================================================
Stage                                      Commit     Time        Peak      Result
=========================================  =========  ==========  ========  ==================================================
eco: slow wires, slew, setup at SS         69e6e63    50.4 min    44.7 GB   14 slow-wire buffers sized to their loads (4
                                                                            BUFx12, 4 BUFx6f, 2 each of BUFx8, BUFx4 and
                                                                            BUFx2); no setup miss to repair; 28 nets routed
                                                                            again (run 13: 1,781), but the router met 536
                                                                            violations after its first pass and needed four
                                                                            passes (44.2 minutes for the step)
=========================================  =========  ==========  ========  ==================================================

After the first ECO stage the flow read setup at SS +33.2 ps (run 13: -13.9 ps after the same stage) and hold
at FF -5.19 ps, on its constraints (every port's hold 20 ps harder than sign-off's).

The hold stage now first trims clk_core's skew (``flow/eco_skew.tcl``): every LVT clock buffer whose registers
are all later than the earliest clk_core register plus 70 ps goes SLVT, which keeps the footprint and the
wires. Tried on the routed database, it swapped 46 buffers of the correlator's line trees and took clk_core's
registers from 256.0 to 338.4 ps to 256.0 to 330.9 ps at SS (74.9 ps of skew). In the stage itself, on the
first ECO stage's database, it swapped 53 and took them from 256.0 to 339.1 ps to 256.0 to 330.8 ps. The hold
ECO then put in 201 delay buffers in three rounds (188, 9 and 4 endpoints under 5 ps at FF; one left), against
the aim of under 100 and run 13's 332, and took the wires off 390 nets to route them again (run 13: 30,607).
Its router, at 42.5 GB, met 308 violations after its first pass and was in its second pass, 39 minutes into the
stage, when this record was written.

History moved from the source files
-----------------------------------

The clock scripts opened with the reasons for their steps, which are run history and stand here now. The
clock-path slew steps of the tree stage came from ``make check-clock-slew`` on run 11's final layout, which
found 13 tree pins over the 60 ps limit at SS from three causes, each met on the slow corner's estimated
wires. Clock gates hung on one tree net far from its driver: the root net of clk_core reached five gates over
120 x 45 um, and the three furthest, 66 to 93 um from the root buffer, had 75 to 78 ps at their clock pins;
they get a buffer of their own midway between the net's driver and the gates. Tree nets that drive many
buffers: 18 leaf buffers on one clk_core net and 12 on one clk_rf net had 63 to 67 ps at their inputs; the
driver gets a twin that takes the far half of the loads, or, below a root net, each half gets a buffer of its
own. The ``bb_clk`` output buffer, a BUFx2 driving the port's 10 fF at 67 ps, takes the next size. The tree
builder runs once in a session, so the trees below the clock gates are built in a stage of their own
(``cts_gates``) before the register trees. The ECO stages took the wires off every net of the cells within 2 um
of each change, which routed 30,607 nets again for run 13's 332 hold buffers; they now route again only the
nets whose pins changed and those of new, resized or moved cells, and rely on the retry on pins without access
point (DRT-1231).

Not done
--------

- The run did not reach its end: the hold stage (skew trim and hold ECO), the stage that routes nets left
  without wires, fill, GDS, ``make signoff`` with ``--record`` and ``signoff run --release`` had not run when
  this record was written. There is no sign-off verdict, no project check on a final database, and release 1.4
  is not made.
- Before it, four attempts of the tree and ``scan_en`` stages were stopped and run again: the leaf-net split
  rule split every 24-register leaf (a bug), ``insert_buffer`` estimated the 17,829-pin port net at each call
  (over 15 minutes without end), the tree's levels did not end above nine far-apart buffers, and its first
  repeater layout read -120.7 ps. Each was fixed in the commits named above before the stage ran again.
- The clock-tree skew miss at SS comes from the tree stage (gate taps chosen before the slew step moves the
  gates one buffer down); the placement's estimate at the tree stage already read clk_core at 329.0 to 417.4 ps
  (88.3 ps). Hanging each gate buffer on the net above the tap instead was tried on this run's tree-stage input
  and read worse (409.7 to 475.7 ps, since three gate buffers then loaded the root wire), so the tree stage is
  unchanged and the ECO's trim covers the miss in this run.
- Hold repair on the global routes kept its 8 ps margin; the comparison above gives about 13 ps, not tried.
- The first ECO stage's router needed four passes for 28 nets (536 violations after the first), so that stage
  alone took 50 minutes; its cause was not looked into.
- The estimate and routed tables of the clock-wire comparison come from this run's trees; run 13's database
  was not kept on the new machine, so its own comparison could not be made.
