Run 11: the ECO stages on run 10's routed database
===================================================

Run 11 is run 10 carried on from its routed database (``8_route.odb``) through ECO stages that route. It ran
in the same clone as run 10 with ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record``, after
``git pull`` of each new commit: the stage keys are the content of each stage's inputs, so every stage up to
detailed routing kept run 10's result, which run 10 had built from a fresh clone into an empty ``build/``.
The make was started five times (run11 to run11e in the logs): first, then after the first hold ECO stopped
on a timer assertion, when the second hold ECO was added, after the first form of the second setup ECO made
setup worse, and after sign-off found nets without wires; each start resumed at the first stage whose inputs
had changed. Sign-off ran whole only on the last start; on run11d it was stopped once its lvs check had found
the open nets. The last commit of the flow is named in the README's table.

Why run 10's ECOs stopped
-------------------------

Every ECO of run 10 stopped with ``[ERROR DRT-1231] Pin u_orbit.u_engine.trim_t\[0\]\[30\]$_SDFFCE_PN0P_/SE
does not have access point``. Two sessions on run 10's routed database, with nothing else running, at ten
threads:

==============================================================  =============================================
Session                                                         Result
==============================================================  =============================================
``global_route -start_incremental``, ``-end_incremental`` and   DRT-1231 on the same pin, between 30% and 40%
``detailed_route``, nothing changed                             of the first pass
the same, with the wires of that pin's net (``net16985``, 56    the first pass ran through (9.4 min, 152
pins of a ``scan_en`` branch) taken off first                   violations left for the next passes); stopped
                                                                by hand after it
==============================================================  =============================================

So the stop lies in routing the database again, not in anything that an ECO changed, and a net's existing
wires at that pin are what the router cannot take up. The flow now does what the second session did: each
routing ECO step that stops with DRT-1231 writes the pins that the log names to ``eco_access_pins.txt`` and
runs again with their nets unrouted too, at most three times (``eco_attempts`` in ``flow/flow.mk``).

The ECO stages
--------------

Times are wall clock, peak memory GNU time's maximum resident set size (for the first form of eco_open, whose
time file the next attempt overwrote, the router's own peak), at ten threads.

=====================================  ==========  =======  ===================================================
Stage                                  Time        Peak     Result
=====================================  ==========  =======  ===================================================
eco: slew, capacitance and setup at    31.0 min    45.0 GB  repair_design: 14 slew misses, 15 buffers in 14
SS on ``8_route.spef``                                      nets (the four high-fanout nets among them);
                                                            repair_timing: 1 cell cloned; 2,459 nets routed
                                                            again, 0 violations, no DRT-1231
eco_delay: delay buffers at FF on      28.5 min    43.4 GB  75 BUFx2 in three rounds; 4,960 nets routed again,
``9_eco.spef``                                              0 violations
eco_setup, first form: setup at SS     27.0 min    44.3 GB  1 cell cloned, 6 resized; 678 nets routed again, 0
on ``9_eco_delay.spef``                                     violations; repair read +0.7 ps, routing -16.7 ps
                                                            (dropped)
eco_setup: setup at SS on              27.2 min    44.3 GB  9 cells resized, none added (``flow/eco_size.tcl``);
``9_eco_delay.spef``, resizing only                         527 nets routed again, 0 violations
eco_hold: delay buffers at FF on       28.5 min    43.3 GB  12 BUFx2 in two rounds (11, then 1); 5,571 nets
``9_eco_setup.spef``                                        routed again, 0 violations
eco_open, first form: nets without     26 min      40.8 GB  18 nets, each the output of a buffer of the first
wires, one pin of each reconnected                          hold ECO; no guides, so the 18 stayed without wires
                                                            and the stage stopped on its own check
eco_open: the same nets made anew      26.7 min    41.7 GB  the same 18 nets, with 2 to 6 guides each; 0
after the incremental route starts                          violations, no net left without wires
=====================================  ==========  =======  ===================================================

The flow's reading at each step (its constraints hold every port's hold 20 ps harder than sign-off's, so
port paths read up to 20 ps worse here than in sign-off):

======================  ==========================================  ==========================================
After                   Setup at SS                                 Hold at FF (registers and macros)
======================  ==========================================  ==========================================
routing (run 10)        -11.0 ps, ``scan_en`` into scan enables     -12.8 ps, scan-chain paths into scan inputs
eco                     -9.8 ps, ``scan_en`` into scan enables of   -12.8 ps
                        ``u_orbit.u_engine.trim_f``, through a new
                        slew buffer whose wire repair had not seen
eco_delay               -8.7 ps, the same paths                     -3.6 ps, three address pins of
                                                                    ``u_eph_ram1``; scan inputs to -1.6 ps
eco_setup, first form   -16.7 ps, ``scan_en`` into                  -3.8 ps
                        ``u_uplink.u_history`` scan enables behind
                        a BUFx2 that repair had left for the clone
eco_setup               +4.6 ps                                     -3.8 ps, the same pins
eco_hold                +6.1 ps                                     -0.4 ps, one input of ``u_fifos.u_dl_ram0``
eco_open                +6.0 ps                                     -0.4 ps, the same pin
======================  ==========================================  ==========================================

Three faults of the flow showed on the way; the first two were fixed before the stages ran again, the third
by a stage after them:

- The first hold ECO stopped on a timer assertion (``TableBlock<Edge>``, an index out of range) while it read
  each pin's setup slack with the hold paths still in use. The script now reads the hold endpoints' names
  first and each endpoint's setup slack once, before any buffer goes in; so read, the three rounds ran
  through on the same database.
- The slew buffers of the first ECO left setup worse on the paths they joined, since repair saw their wires
  only once they were routed. The second setup ECO (``flow/eco_setup.mk``) repairs setup on the routed and
  extracted result, and the second hold ECO (``flow/eco_hold.mk``) takes the hold endpoints that the first
  left: three address pins of ``u_eph_ram1`` fell under the margin only after the first round had buffered
  those of ``u_eph_ram0``, and a few scan inputs needed more than three buffers.
- Sign-off's ``lvs`` check on the database after the second hold ECO found 18 of 142,164 nets open, each
  the output net of a delay buffer of the first hold ECO, with no wires at all. The hold ECO script creates
  those nets before the incremental global route starts, so a net whose buffer legalization did not move
  got no route guides, and detailed routing passed it by without a message; its timing reports read the
  nets without wires. A new stage (``flow/eco_open.tcl``) finds every signal net of two or more connections
  without wires (the same 18 on that database), makes each anew once the incremental global route has
  started, as repair's new nets are, routes them and fails if any is left. Its first form only reconnected
  one pin of each net; the nets then got no guides, stayed without wires, and the stage stopped on its check. The hold ECO script itself still creates its nets early: moving its
  ``global_route -start_incremental`` ahead of the buffers would change every ECO stage after routing, which
  the session had no time to run again.

Sign-off
--------

``signoff run signoff/maloja_pce.toml -j 8 --record`` on the final database (``build/signoff/maloja_pce``, 55
minutes, with the project's checks, the views and the release run beside it):

.. code-block:: text

   SIGNOFF FAIL maloja_pce (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   fail hold/func/FF: -0.000404 ns (at least 0), u_fifos.u_dl_write.sample[6]$_DFF_P_/QN to
   u_fifos.u_dl_ram0.u_macro/wdata_in[38]; 2 of 53465 endpoints miss, by 0.000535 ns in all

The shift mode's hold at FF fails on the same two endpoints; the second is
``u_uplink.u_packer.ul_wr_data[16]`` at -0.13 ps. The lock check is not applicable in the clone, which has no
lock beside it; record wrote its 17 figures to ``runs/signoff.csv``.

========================  ==========================================  ==========================================
Check                     Run 10, final database (no ECO)             Run 11, final database
========================  ==========================================  ==========================================
slack, setup              -4.5 ps (func SS, 22 scan enables); TT      +12.9 ps (func SS); TT +81.5, FF +112.4;
                          +69.0, FF +103.5                            shift +5.02 ns
slack, hold               -12.8 ps FF (42), -5.6 ps TT (2)            -0.4 ps FF (2), TT +3.0, SS +9.0
electrical                77 pins at SS over 320 ps (360 ps)          pass
lvs                       pass                                        pass (18 nets open before the eco_open
                                                                      stage, run11d)
clocks                    pass (48.0 ps)                              pass (48.1 ps)
IR drop, power            0.43%, 62.9 mW                              0.43%, 62.9 mW
routing, drc              pass (609,032 um)                           pass (609,033 um, 0 router violations)
cell area                 19,249.5 um2                                19,260.7 um2
bench, coverage, mutants  pass; 28/30 and 19/20                       pass; 28/30 and 19/20
rtl                       pass                                        pass (62 of 56,056 points on random
                                                                      cycles)
========================  ==========================================  ==========================================

Project checks
--------------

``make -k checks`` ran beside the sign-off on the final database and the extraction of the last ECO stage
(``9_eco_open.spef``).

======================  =====================================  =====================================
Check                   Run 10                                 Run 11
======================  =====================================  =====================================
clock tree (SS, FF)     pass: clk_core 331.4 ps, skew in       pass: clk_core 332.4 ps, skew in
                        clk_div2 55.8 ps, exchange 46.8 ps     clk_div2 56.4 ps, exchange 45.2 ps
clock slew (60 ps)      fail: 12 pins at SS (77.3 ps), 7 at    fail: 13 pins at SS (78.1 ps), 10 at
                        FF                                     FF; the same three gates' clock pins,
                                                               the ``bb_clk`` output buffer, leaf
                                                               buffer inputs
SLVT share              0.24% (336 cells), pass                0.24% (339 cells), pass
four-state              pass, RTL and final netlist            pass, RTL and final netlist (1,398
                                                               checks of 11 control outputs each)
divider phase           pass, RTL and final netlist            pass, RTL and final netlist (3 core
                                                               edges from the release edge to the
                                                               first slot)
scan shift              pass, 8 chains, 17,829 flops           pass, 8 chains, 17,829 flops, 5,741
                                                               edges
======================  =====================================  =====================================

The ECO stages rerouted wires beside the clock trees too, which moved clock-tree slews by up to 3 ps and
took one more pin over the limit at SS. ``build/checks/clock_tree.rpt`` and the divider reports
(``build/checks/divider-rtl``, ``divider-gates``) read as in the table; excerpt of the clock tree report at SS:

.. code-block:: text

   Clock         Pins   Minimum      Mean   Maximum      Skew     Limit
   clk_core     10853     267.6     295.7     332.4      64.8     350.0
   clk_div2      3434     261.9     293.1     318.3      56.4     420.0
   clk_div4      2792     293.9     304.7     331.0      37.1     420.0
   clk_rf         742     143.4     157.6     179.0      35.6         -
   clk_gnss       147      79.5      81.8      84.7       5.2         -
   Corner SS: every figure within its limit.

Release
-------

``signoff run signoff/maloja_pce.toml -j 4 --release`` ran on the same final database beside the sign-off, at
a lower priority (``build/signoff-release``, 84 minutes):

.. code-block:: text

   SIGNOFF FAIL maloja_pce (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Its slack check fails on the same two hold endpoints at FF; its record check passes against
``runs/signoff.csv``. The hand-off views were built by the same ``make signoff`` into ``build/views`` (10
views). Release 1.1 is this run's final database, not signed off.

Not done
--------

- Hold at FF, -0.4 ps on two endpoints: a third hold ECO would need another routed stage and sign-off (about
  an hour and a half), which did not fit in the session.
- Clock-tree slew against the 60 ps limit: 13 pins at SS; the third tree change needs the trees and routing
  built again.
- The hold ECO script still creates its nets before the incremental global route starts (``eco_open`` routes
  them).
- Run 11 is a continuation in run 10's clone, not a new build from a fresh clone: the stages up to detailed
  routing are run 10's, kept by their content keys; a fresh ``make signoff`` takes about five and a half
  hours.
