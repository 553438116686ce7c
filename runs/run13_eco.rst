Run 13: the ECO stages again on run 12's routed database, and make signoff
==========================================================================

Run 13 is run 12's clone carried on: ``git pull`` to the commits below, then ``make eco``, ``eco_delay``,
``eco_setup``, ``eco_hold``, ``eco_open`` and ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record``,
one stage target at a time. Every stage up to detailed routing kept its content key, so synthesis, placement,
the trees, repair, global and detailed routing are run 12's (flow commit b513864, recorded in
``run12_closing.rst``); make reran the five ECO stages, fill, the final database, GDS, the views, the project's
checks and ``signoff run``. The first two ECO stages ran at commit 872b688, the rest at 6998ae3, which
keeps the new slow-wire step out of the sizing ECO; that stage had not started when it landed.

What changed against run 12
---------------------------

- Hold ECO (commit 59df9f3): the script passed its margin to ``find_timing_paths -slack_max`` in seconds,
  where the command takes ps, so every hold ECO of runs 11 and 12 read its margin as 0 ps. Now the bound is
  in ps and every endpoint under it is read.
- Slow extracted wires (commit 872b688): the first ECO stage's ``repair_design`` reads no wire of its own on
  the routed database (EST-0027, wire-load models), so its slew repair judged nets without their wires. In
  run 12 it put 12 buffers on 12 nets, and ``net16187`` (a BUFx10 driving 49 loads over 3.9 kOhm of routed
  wire) still read 318 ps at SS and 331 ps at FF at its far loads. Run 12's record gave the cause as the
  repair's one corner; the wires that it did not read are the cause. The stage now first reads every signal
  net's load slews from the extraction at SS and, where a load is over 90% of the 320 ps limit, puts one
  BUFx4 at the middle of those loads and hangs them on it (``buffer_slow_wires`` in ``flow/eco_settings.tcl``).
  On run 12's routed database it finds 12 nets at SS, and at FF over 95% it finds 7, all among the 12.

Stages
------

Times are wall clock on this machine (15 cores, 47 GB), eight threads, the router ten; peak memory is GNU
time's maximum resident set size of the step that routes. Each stage's time includes its extraction and
reports.

=========================================  ==========  =======  ==================================================
Stage                                      Time        Peak     Result
=========================================  ==========  =======  ==================================================
eco: slow wires, slew, setup at SS         37.4 min    45.1 GB  12 BUFx4 on slow wires (``net16187`` among them),
                                                                1 clone; 1,781 nets routed again
eco_delay: delay buffers at FF, 1.7 ps     38.5 min    44.2 GB  158 BUFx2 in three rounds (129, 23, 6 endpoints;
                                                                3 left under the margin); 10,273 nets routed
                                                                again
eco_setup: resizing at SS                  30.9 min    44.0 GB  4 cells resized (2 up, 2 threshold swaps); 468
                                                                nets routed again
eco_hold: delay buffers at FF, 5 ps        82.5 min    44.9 GB  332 BUFx2 in three rounds (324, 8, 0 endpoints
                                                                under the margin); 30,607 nets routed again.
                                                                The first attempt's router stopped after 35
                                                                minutes on a pin without access point
                                                                (DRT-1231, the D pin of
                                                                ``u_uplink.tag_stream[2][1]``); the second,
                                                                with that net's wires taken off too, routed
                                                                clean in 42.1 minutes
eco_open: nets without wires               3.9 min     2.2 GB   none
=========================================  ==========  =======  ==================================================

The flow's reading at each step (its constraints hold every port's hold 20 ps harder than sign-off's, so
port paths read up to 20 ps worse here than in sign-off):

======================  ==========================================  ==========================================
After                   Setup at SS                                 Hold at FF, every endpoint
======================  ==========================================  ==========================================
eco                     -13.9 ps (run 12: +4.5), ``scan_en`` into   -8.3 ps
                        a scan enable behind a new BUFx4 (135 ps
                        on its 34 loads)
eco_delay               -11.5 ps                                    -6.3 ps, the ``bb_slot`` output (port)
eco_setup               +3.9 ps (that BUFx4 swapped to SLVT,        -6.3 ps, the same port
                        117 ps)
eco_hold                +3.8 ps                                     -3.5 ps, the ``bb_dl_tdata[61]`` output
                                                                    (port); the report's five misses are
                                                                    all port paths
======================  ==========================================  ==========================================

The slow-wire step's buffer is a BUFx4 whatever its load: on a ``scan_en`` branch of 34 scan enables it
took 135 ps, and the worst setup path at SS after the first stage ran through it (-13.9 ps, where run 12's
first stage left +4.5 ps); the sizing ECO's threshold swap took it to 117 ps. A buffer sized to its load is
the better step, not yet made.

Before the sign-off started, a session of its own read the last ECO database and its extraction with
sign-off's functional constraints, one corner at a time: hold at FF +2.15 ps (the scan input of
``u_orbit.settings[525]``; two more endpoints under 3 ps), setup at SS +3.81 ps, and no pin over its slew or
capacitance limit at FF. On that reading the ``slack`` and ``electrical`` rows left ``signoff/pending`` before
``make signoff`` went on.

Sign-off
--------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` at commit f7ca63b: fill, final database and
GDS (3 minutes), then ``signoff run signoff/maloja_pce.toml -j 8 --record`` on the final database
(``build/signoff/maloja_pce``, 57 minutes, with the project's checks, the views and the release run beside
it; the whole ``make signoff`` took 60.0 minutes at 16.3 GB). Make ends with an error, since the project's
clock-slew check fails (below):

.. code-block:: text

   SIGNOFF PASS maloja_pce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no lock beside it; record wrote its 17 figures to
``runs/signoff.csv``. Figures from the sign-off's report (``build/signoff/maloja_pce/report.json``) and its
timing reports:

========================  ==========================================  ==========================================
Check                     Run 12, final database                      Run 13, final database
========================  ==========================================  ==========================================
slack, setup              +8.1 ps (func SS); TT +86.0, FF +125.9;     +5.0 ps (func SS); TT +90.0, FF +127.6;
                          shift +5.03 ns                              shift +5.02 ns
slack, hold               -0.63 ps FF (5 scan inputs), TT +3.5,       +2.15 ps FF, TT +7.1, SS +10.1 (both
                          SS +6.8                                     modes)
electrical                fail: 14 pins at FF, 331.1 ps (320)         pass: worst data slew 286.0 ps at SS
                                                                      (``output8318/A``), 283.4 ps at FF
lvs, drc                  pass                                        pass
clocks                    pass (49.7 ps)                              pass (50.4 ps)
IR drop, power            0.36% (2.27 mV), 62.9 mW                    0.36% (2.27 mV), 62.9 mW
routing                   pass (608,566 um, 0 router violations)      pass (608,632 um, 0 router violations)
cell area, placed cells   19,251.1 um2, 141,223                       19,277.5 um2, 141,617
bench, coverage, mutants  pass; 28/30 and 19/20                       pass; 99.7% lines, 99.3% branches;
                                                                      28/30 and 19/20
rtl, gatesim, equiv       pass                                        pass (rtl: 62 of 56,056 points on random
                                                                      cycles)
========================  ==========================================  ==========================================

Setup at SS fell from +8.1 to +5.0 ps. The worst path is ``scan_en`` into the scan enable of
``u_downlink.u_output.entry[4][17]`` through placement repair's buffer chain, not through a slow-wire buffer;
``scan_en`` paths limit setup in both runs, and the sizing ECO repairs them to its 5 ps margin.

Project checks
--------------

``make -k checks`` ran beside the sign-off on the final database and the extraction of the last ECO stage
(``9_eco_open.spef``).

======================  =====================================  =====================================
Check                   Run 12                                 Run 13
======================  =====================================  =====================================
clock tree (SS, FF)     pass: clk_core 319.1 ps, skew in       pass: clk_core 318.6 ps, skew in
                        clk_core 56.5, clk_div2 70.0 ps,       clk_core 56.1, clk_div2 66.5 ps,
                        exchange 56.2 ps                       exchange 56.1 ps
clock slew (60 ps)      fail: 4 pins at SS (62.3 ps), 1 at FF  fail: 3 pins at SS (60.8 ps), none at
                        (60.2 ps)                              FF (58.4 ps), the inputs of clk_rf leaf
                                                               buffers 27, 28 and 30
SLVT share              0.18%, pass                            0.18% (248 cells), pass
four-state              pass (1,398 checks)                    pass, RTL and final netlist (1,398
                                                               checks)
divider phase           pass (3 core edges)                    pass, RTL and final netlist (3 core
                                                               edges)
scan shift              pass, 8 chains, 17,829 flops           pass, 8 chains, 17,829 flops, 5,741
                                                               edges
======================  =====================================  =====================================

The trees are run 12's; the ECO stages' routing moved a few of their wires, which took clk_div2's skew from
70.0 to 66.5 ps and the worst clock-tree slew at SS from 62.3 to 60.8 ps. Excerpt of
``build/checks/clock_tree.rpt`` at SS:

.. code-block:: text

   Clock         Pins   Minimum      Mean   Maximum      Skew     Limit
   clk_core     10853     262.5     284.2     318.6      56.1     350.0
   clk_div2      3434     269.9     302.6     336.4      66.5     420.0
   clk_div4      2792     298.4     309.0     332.7      34.4     420.0
   clk_rf         742     143.7     167.9     193.2      49.4         -
   clk_gnss       147      80.2      82.7      85.1       4.9         -
   Corner SS: every figure within its limit.

Release
-------

``signoff run signoff/maloja_pce.toml -j 4 --release`` ran on the same final database beside the sign-off, at a
lower priority (``build/signoff-release``). It ended after the release commit, in 86 minutes:

.. code-block:: text

   SIGNOFF PASS maloja_pce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(record passes there, since the sign-off had already written ``runs/signoff.csv``). The hand-off views were built by the same ``make
signoff`` into ``build/views`` (10 views; each mode's SDC reads back with the same slacks). Release 1.3 is
this run's final database.

Not done
--------

- Clock-tree slew against the constraints' 60 ps: 3 pins at SS (60.8 ps) after three tree changes (the
  project's own check; sign-off's clock-pin check passes). The three are leaf buffers on one clk_rf level
  net, ``clknet_2_0_0_clk_rf``: a BUFx16f drives nine BUFx12 inputs over 22 x 38 um, under both bounds at
  which the slew step splits a tree net (18 loads, 60 ps on the tree stage's wire estimate).
- The slow-wire step puts a BUFx4 on every net it finds, whatever the load; a buffer sized to its load would
  have cost the ``scan_en`` paths less.
- The flow reaches detailed routing with ``scan_en`` paths short of setup; only the ECOs close them.
- The stages up to detailed routing were not run again: they are run 12's, in the same clone, under the same
  content keys.

