Run 12: make signoff from a fresh clone, with the clock-path slew steps
=======================================================================

Run 12 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with ``build/``
linked to an empty folder in the machine's cache area. Make ran one stage target at a time (``place``, ``cts``,
``grt``, ``route``, ``eco``, ``eco_delay``, ``eco_setup``, ``eco_hold``, ``eco_open``, then ``signoff``), with a
``git pull`` before each, so that commits made while it ran reached the stages that had not yet started.
Synthesis and placement ran at commit e15f510; two commits landed before the stages that they change: the
clock-path slew steps (commit b513864) before the clock trees, and the hold ECO's order of work and margin
(commit 4b6168d) before the ECO stages. Every stage from the clock trees on ran at commit b513864, the flow
commit that the README's table names. The last stage, ``make signoff``, was started by hand once the stages
before it had ended, after the chain had stopped on a flag set while the hold figures were read; it resumed
at fill and the final database, as the stage keys say.

Stages
------

Times are wall clock on this machine (15 cores, 47 GB), eight threads, the router ten. Peak memory is GNU
time's maximum resident set size of the stage. For the ECO stages, time and peak are those of the step that
routes; each stage's extraction and reports add 4 to 5 minutes (36 to 39 minutes a stage in all).

=========================================  ==========  =======  ==================================================
Stage                                      Time        Peak     Result
=========================================  ==========  =======  ==================================================
synthesis to placement repair              30.7 min    1.8 GB   the same netlist and placement as run 10 (the
                                                                gate trees' log reads the same, gate for gate)
clock trees (gates, registers, slew)       3.0 min     2.0 GB   3 gate buffers, 4 twin drivers, 2 clk_rf nets
                                                                split under two buffers each, the ``bb_clk``
                                                                output buffer from BUFx2 to BUFx4
repair (3 passes), global route            24.6 min    3.5 GB   4,609 hold buffers; no overflow; -51.9 ps at SS
                                                                on the global route's estimate (run 10: -66.7),
                                                                ``scan_en`` into scan enables
detailed route                             49.5 min    43.2 GB  0 violations
eco: slew, capacitance, setup at SS        31.3 min    45.0 GB  12 slew buffers, 1 clone; 1,807 nets routed
                                                                again
eco_delay: delay buffers at FF             34.4 min    44.8 GB  79 BUFx2; 5,803 nets routed again
eco_setup: resizing at SS                  32.2 min    44.6 GB  10 cells resized; 1,074 nets routed again
eco_hold: delay buffers at FF, 5 ps        35.0 min    44.2 GB  17 BUFx2; 6,376 nets routed again
eco_open: nets without wires               0.1 min     0.7 GB   none (the hold ECO now makes its nets after
                                                                the incremental global route starts)
=========================================  ==========  =======  ==================================================

The flow's reading at each step (its constraints hold every port's hold 20 ps harder than sign-off's, so
port paths read up to 20 ps worse here than in sign-off):

======================  ==========================================  ==========================================
After                   Setup at SS                                 Hold at FF (registers and macros)
======================  ==========================================  ==========================================
eco                     +4.5 ps (run 11: -9.8)                      -8.3 ps, ``u_fifos.u_dl_write.sample[9]``
                                                                    (run 11: -12.8)
eco_delay               -4.8 ps, ``scan_en`` into scan enables      -3.0 ps, ``u_fifos.u_dl_write.sample[1]``
eco_setup               +6.3 ps                                     -3.0 ps, the same pin
eco_hold                +6.1 ps                                     -0.63 ps, scan input of
                                                                    ``u_orbit.u_engine.words[116]``
======================  ==========================================  ==========================================

Why hold stays short: the ECO's margin was 0 ps
-----------------------------------------------

After the last hold ECO, sign-off's reading of its database at FF has five scan inputs under 0 (-0.63 ps at
``u_orbit.u_engine.words[116]/SI``), each of which stood at +0.08 to +0.65 ps before it, under the stage's
5 ps margin, yet none got a buffer: the stage found 15 pins under its margin, all of them under 0. The
script passes its bound in seconds, as the timer's slacks are, to ``find_timing_paths -slack_max``, which
takes the libraries' unit, ps; every bound so read as 0 ps. Given 5 ps, the same query on the same database
finds 396 register and macro pins under the margin, and the script's three rounds then put in 420 buffers
and leave none under it (a session that stops before placing them). So every hold ECO of runs 11 and 12
repaired only what was under 0, and left many endpoints a fraction of a picosecond above it, where the
wires that each ECO's routing moves took a few below. The fix (the bound in ps, and every endpoint read
rather than the thousand worst, most of which are port paths) landed after this run and has not been run
through routing.

Sign-off
--------

``signoff run signoff/maloja_pce.toml -j 8 --record`` on the final database (``build/signoff/maloja_pce``, about
55 minutes, with the project's checks, the views and the release run beside it):

.. code-block:: text

   SIGNOFF FAIL maloja_pce (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/FF: 14 pins over; worst _093786_/B 0.3311 ns (at most 0.32), _093777_/B 0.331 ns (at most 0.32)
   fail hold/func/FF: -0.000626 ns (at least 0), u_slot.dl_word[116]$_SDFFE_PP0P_/QN to
   u_orbit.u_engine.words[116]$_SDFFE_PP0P_/SI; 5 of 53465 endpoints miss, by 0.00196 ns in all

The shift mode fails on the same pins and endpoints. The 14 slew pins are loads of one net, ``net16187``, a
BUFx10 from placement repair driving 50 cell inputs: 331.1 ps at FF, 312.3 ps at SS, 297.6 ps at FF in run 11.
It reads worse at FF than at SS, and the ECO's slew repair runs at SS only, so no step of the flow saw it.
The lock check is not applicable in the clone, which has no lock beside it; record wrote its 17 figures to
``runs/signoff.csv``.

========================  ==========================================  ==========================================
Check                     Run 11, final database                      Run 12, final database
========================  ==========================================  ==========================================
slack, setup              +12.9 ps (func SS); TT +81.5, FF +112.4;    +8.1 ps (func SS); TT +86.0, FF +125.9;
                          shift +5.02 ns                              shift +5.03 ns
slack, hold               -0.4 ps FF (2), TT +3.0, SS +9.0            -0.63 ps FF (5 scan inputs), TT +3.5,
                                                                      SS +6.8
electrical                pass (worst 297.6 ps at FF)                 fail: 14 pins at FF, 331.1 ps (320)
lvs, drc                  pass                                        pass
clocks                    pass (48.1 ps)                              pass (49.7 ps)
IR drop, power            0.43%, 62.9 mW                              0.36% (2.27 mV), 62.9 mW
routing                   pass (609,033 um, 0 router violations)      pass (608,566 um, 0 router violations)
cell area, placed cells   19,260.7 um2, 141,239                       19,251.1 um2, 141,223
bench, coverage, mutants  pass; 28/30 and 19/20                       pass; 28/30 and 19/20
rtl                       pass                                        pass (62 of 56,056 points on random
                                                                      cycles)
========================  ==========================================  ==========================================

Project checks
--------------

``make -k checks`` ran beside the sign-off on the final database and the extraction of the last ECO stage
(``9_eco_open.spef``).

======================  =====================================  =====================================
Check                   Run 11                                 Run 12
======================  =====================================  =====================================
clock tree (SS, FF)     pass: clk_core 332.4 ps, skew in       pass: clk_core 319.1 ps, skew in
                        clk_core 64.8, clk_div2 56.4 ps,       clk_core 56.5, clk_div2 70.0 ps,
                        exchange 45.2 ps                       exchange 56.2 ps
clock slew (60 ps)      fail: 13 pins at SS (78.1 ps), 10 at   fail: 4 pins at SS (62.3 ps), 1 at FF
                        FF                                     (60.2 ps), the inputs of clk_rf leaf
                                                               buffers 27 to 30
SLVT share              0.24% (339 cells), pass                0.18%, pass
four-state              pass, RTL and final netlist            pass, RTL and final netlist (1,398
                                                               checks)
divider phase           pass, RTL and final netlist            pass, RTL and final netlist (3 core
                                                               edges)
scan shift              pass, 8 chains, 17,829 flops           pass, 8 chains, 17,829 flops, 5,741
                                                               edges
======================  =====================================  =====================================

The slew steps took the three gates on the clk_core root, the ``bb_clk`` output buffer and the heavy leaf
nets under the limit, and took 13 ps off clk_core's insertion; the gates that now sit one buffer lower raised
clk_div2's skew from 56.4 to 70.0 ps and the exchange skew from 45.2 to 56.2 ps, within their 80 ps limits.
Excerpt of ``build/checks/clock_tree.rpt`` at SS:

.. code-block:: text

   Clock         Pins   Minimum      Mean   Maximum      Skew     Limit
   clk_core     10853     262.6     284.5     319.1      56.5     350.0
   clk_div2      3434     270.0     304.2     340.1      70.0     420.0
   clk_div4      2792     298.3     309.9     333.4      35.1     420.0
   clk_rf         742     143.6     168.2     193.4      49.8         -
   clk_gnss       147      79.9      82.5      84.6       4.8         -
   Corner SS: every figure within its limit.

Release
-------

``signoff run signoff/maloja_pce.toml -j 4 --release`` ran on the same final database beside the sign-off, at
a lower priority (``build/signoff-release``). When the release commit was made it had run an hour and
ended 15 checks: ``slack`` failed (the release bars allow nothing open) and ``electrical`` failed, on the same
endpoints and pins as the sign-off, so its verdict is SIGNOFF FAIL; the checks that pass in the sign-off had
not all ended. The hand-off views were built by the same ``make signoff`` into ``build/views`` (10 views;
each mode's SDC reads back with the same slacks). Release 1.2 is this run's final database, not signed
off.

Not done
--------

- Hold at FF, -0.63 ps on five scan inputs: the hold ECO's margin was 0 ps (above). The fix has landed after
  this run, and needs the ECO stages and sign-off again (about three and a half hours).
- Data slew at FF on ``net16187`` (331.1 ps, limit 320): the ECO's slew repair should run at FF as well as SS.
- Clock-tree slew, 4 pins at SS (62.3 ps) after the third tree change.
- The flow reaches detailed routing with ``scan_en`` paths short of setup; only the ECOs close them.
