Run 10: closure from the frozen RTL, and the closing run
=========================================================

Run 10 is the frozen RTL with every fix of the closure work: register names kept through synthesis, the flow's
own reading of the constraints (``test_mode`` free, 20 ps more hold on each port), a clock-path slew limit of
60 ps in both modes, rebuilt clock trees, the router's threads pinned, and an ECO stage that routes only what it
changes. It was built by ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
with ``build/`` linked to an empty folder of the machine's cache area, so that every result rests on committed
files. The make was stopped and started again between stages five times, when a commit changed a stage that
had not yet run or had to run again (the clock trees three times, the ECO stage twice); each start resumed
at the first stage whose inputs had changed. The last commit of the flow is named in the README's table.

Stages
------

Times are wall clock on this machine (15 cores, 47 GB), eight threads, the router ten. Peak memory is GNU
time's maximum resident set size.

===========================  ============  ==========================================================
Stage                        Time          Result
===========================  ============  ==========================================================
synthesis                    22.5 min      ``abc_new`` 945 s and ``portarcs`` 220 s of it; 20,178.5 um2
floorplan, grid, scan        2 min         starting utilization 52.8% on the fixed outline
global placement             3 min         legal; 280 input and 243 output buffers (``test_mode`` and
                                           ``scan_out`` among them)
placement repair             1 min         worst setup +0.38 ps at SS; SLVT 11 of 141,412 cells
trees below the gates        1 min         branches split in three trees (35 buffers), leaves in one (19)
register trees               2 min         clk_core register mean 310.9 ps at SS; 2 buffers to bring one
                                           register to its tree's depth
repair, three passes         6 min         setup +17.0, then 4,606 hold buffers (3,453 endpoints), then
                                           setup +0.6 ps at SS with hold +14.5 ps at SS
global route with repair     17.5 min      no overflow (M2 48.0%, M3 35.4%); -66.7 ps at SS on the
                                           global-route estimate, every miss from ``scan_en``
detailed route               47.0 min      0 violations; peak 42.3 GB at 10 threads
ECO                          see below     abandoned: routing stopped with DRT-1231
===========================  ============  ==========================================================

The ECO stages
--------------

On the routed extraction (``8_route.spef``), with the sign-off's constraints, the worst hold slack at FF was
-12.8 ps, from a scan-chain register into the next register's scan input
(``u_uplink.g_farrow[0].u_filter.g_step[1].pair_high[17]/SI``), and the worst setup slack at SS was -11.0 ps,
from ``scan_en`` into scan enables (TNS -0.20 ns). Every attempt to route an ECO on this database stopped
with the same error, on a pin of a net that the ECO had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_orbit.u_engine.trim_t\[0\]\[30\]$_SDFFCE_PN0P_/SE does not have access point

=====================================================  ========================================  =============
ECO                                                    Taken off and routed again                Stopped after
=====================================================  ========================================  =============
hold repair at FF (2 buffers; RSZ-0064 left the rest)  the 280 nets whose pins changed           5 min
the same                                               those, and the nets of the 141 cells       4 min
                                                       that the legalizer moved and of every
                                                       cell within 2 um of them (10,463 nets)
the same, after it, every signal net                   every signal net, on the same guides      stopped by hand
the same, every cell but new ones held                 10,463 nets                               5 min
setup repair at SS (1 cell cloned)                     179 nets                                  5 min
74 BUFx2 before the scan inputs and macro pins that    4,509 nets                                5 min
repair left, three rounds (22 endpoints still under
the margin)
=====================================================  ========================================  =============

The ECO stages now keep their input database when their routing stops, and say so in the log, so the final
database of run 10 is the routed database without any ECO. The cause of the missing access point was not
found: the full detailed route had routed the same pin without error, and the error came whatever the ECO
changed. The routing steps of the two ECO stages peaked at 43.1 and 41.5 GB.

Clock tree trials
-----------------

Each trial built both tree stages on run 9's placement (``build/run9/5_place.odb``) and was judged with the
project's clock reports at SS on wires estimated from placement (``CLOCK_ESTIMATE``, ``SLEW_ESTIMATE``;
``build/exp1`` to ``build/exp12``). On run 9, routed slews came to about 0.8 of this estimate at the worst pins
(95.0 against 117.9 ps), and routed insertion to about 0.87 (354.2 against 409.0 ps).

==========================================================  =========  ===========  ==========  ===============
Tree (cumulative unless noted)                              clk_core   clk_div2     Exchange    Clock pins over
                                                            latest     skew         worst       60 ps (worst)
==========================================================  =========  ===========  ==========  ===============
run 9's trees                                               409.0      95.0         60.2        140 (117.9)
gated trees clustered like the register trees (24, 40 um)   398.5      69.8         57.9        161 (95.2)
clusters of 20 within 30 um instead (dropped)               415.0      95.3         85.7        164 (123.0)
repeaters every 40 um, SRAM buffers midway                  394.5      69.6         63.4        172 (125.0)
BUFx16f in the trees and at the roots                       367.9      65.4         52.8        116 (114.0)
wide branches split, a buffer at each clock port (dropped)  415.9      66.6         63.0        73 (111.4)
repeaters every 60 um on every clock wire (dropped)         418.2      108.6        73.5        12 (69.1)
==========================================================  =========  ===========  ==========  ===============

The buffer at each clock port put 45 ps on every clk_core register, and the repeaters on every wire took
12 pins over the limit but cost 50 ps of insertion and 40 ps of skew within clk_div2, because they landed on
the clk_core trunk and on the wires to the clock gates after the gates had been matched to the trunk. Holding
the trunk from that repair stops the repair itself (RSZ-3006 on a net marked dont_touch). The closing run
keeps the clusters, the repeaters every 40 um, BUFx16f, the branch split (for clk_rf and clk_gnss too) and
the SRAM buffers midway.

The closing run's trees, on the final database (``make check-clock-tree``, SPEF of the final database; the
closing run's trees also split the wide leaves of the uplink's clk_div2 tree, 16 leaves and 19 buffers, and
brought one FIFO register that the builder had left two levels high to its tree's depth with two buffers):

=========  =====  ===============  ===============  ===================  ===================
Clock      Pins   SS min-max (ps)  SS skew (limit)  FF min-max (ps)      FF skew
=========  =====  ===============  ===============  ===================  ===================
clk_core   10853  268.9-331.4      62.5 (80)        169.6-215.3          45.7
clk_div2   3434   261.7-317.4      55.8 (80)        163.2-204.2          41.0
clk_div4   2792   293.1-330.2      37.1 (80)        184.1-215.5          31.4
clk_rf     742    143.2-178.5      35.4 (80)        88.6-118.6           30.0
clk_gnss   147    79.4-84.7        5.3 (80)         45.8-52.0            6.1
=========  =====  ===============  ===============  ===================  ===================

Between registers that exchange data the worst difference was 46.8 ps at SS and 34.4 ps at FF (limit 80 ps).
Every figure is within its limit; clk_core's latest register, 331.4 ps, is 1.4 ps over the 330 ps aimed at.

Sign-off
--------

``signoff run signoff/maloja_pce.toml -j 8 --record`` on the final database (``build/signoff/maloja_pce``, 55
minutes, with the project's checks and the views beside it):

.. code-block:: text

   SIGNOFF FAIL maloja_pce (not signed off): 23 passed; failed: rtl, clocks, record; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

rtl, clocks and record fail only because their rows were still on the pending list while nothing under them
failed ("nothing fails under the pending row ...: remove the row"); the rows are gone since. The lock check is
not applicable in the clone, which has no lock beside it. runs/signoff.csv holds the 17 figures that the run
recorded.

========================  ============================================  ==========================================
Check                     Run 9, routed before its ECO                  Run 10, final database
========================  ============================================  ==========================================
rtl                       fail: 3 outputs and 3,907 registers           pass (62 of 56,056 points rest on 20,000
                          reported different, 1,216 unpaired             random cycles)
slack, setup              +25.2 ps (func SS)                            -4.5 ps (func SS, 22 scan enables from
                                                                        ``scan_en``); TT +69.0, FF +103.5
slack, hold               -13.9 ps FF (56), worst from ``scan_in[0]``   -12.8 ps FF (42), -5.6 ps TT (2), scan
                                                                        inputs; no port path misses
clocks                    fail: 71.0 ps at TT on 7 pins                 pass (48.0 ps worst clock pin at TT)
electrical                fail: ``test_mode`` net 653 ps,               77 pins at SS (360 ps worst) on four nets
                          ``scan_out`` ports without buffers            of 105 to 139 pins; ``test_mode`` and
                                                                        port buffers pass
record                    no row                                        17 figures recorded
IR drop, power            0.70%, 63.7 mW                                0.43%, 62.9 mW
routing, drc, lvs         pass                                          pass (0 router violations, 609,032 um)
bench, coverage, mutants  pass; 28/30 and 18/20                         pass; 28/30 and 19/20
========================  ============================================  ==========================================

Project checks
--------------

``make checks`` ran beside the sign-off and stopped after the clock-slew script failed, so the four-state,
divider-phase, scan-shift and SLVT checks were run again by hand with ``make -k`` on the same database
(``build/checks2.log``); the Makefile now keeps going past a failed check.

======================  =====================================  =====================================
Check                   Run 9                                  Run 10
======================  =====================================  =====================================
clock tree (SS, FF)     fail: clk_core 354.2 ps,               pass: 331.4 ps, skew 55.8 ps, exchange
                        clk_div2 skew 87.9 ps                  46.8 ps
clock slew (60 ps)      could not run (no limit in the SDC)    fail: 12 pins at SS (77.3 ps worst, the
                                                               clock pins of three large gates), 7 at FF
SLVT share              0.26% (371 cells)                      0.24% (336 of the standard cells), pass
four-state              pass, RTL and routed netlist           pass, RTL and final netlist (1,398 checks
                                                               of 11 control outputs each)
divider phase           pass, RTL and routed netlist           pass, RTL and final netlist (3 core edges
                                                               from the release edge to the first slot)
scan shift              pass, routed netlist                   pass, 8 chains, 17,829 flops, 5,741 edges
======================  =====================================  =====================================

Excerpts: ``build/checks/clock_tree.rpt`` is the clock table above; the divider phase report reads
``DIVIDER PASS: phase 3 core edges from the release edge to the first slot start`` on the RTL and on the final
netlist (``build/checks/divider-rtl``, ``divider-gates``).

Release
-------

``signoff run signoff/maloja_pce.toml --release`` was started beside the sign-off (three jobs,
``build/signoff-release``) and had not ended when this record was written; its slack and electrical checks
had failed, as in the whole run, so its verdict cannot be a pass. It was stopped by the end of the working
session after 23 of its checks (4,836 s), with no verdict; run 11 made the release run again. The hand-off views were built by the same
``make signoff`` into ``build/views`` (10 views).

Not done
--------

- The ECO stages could not be routed (above), so setup at SS (-4.5 ps), hold at FF (-12.8 ps) and TT (-5.6 ps)
  stay open.
- The data slew on four high-fanout nets was found in this run and had no attempt.
- Clock-tree slew against the 60 ps limit misses on 12 pins at SS.
