Run 9: SRAMs on the routing tracks, routed
==========================================

Run 9 is the frozen RTL with the floorplan's macros snapped so that their M4 pins lie on the M4 tracks, each
SRAM clock pin on a buffer of its own, and the flow of run 8 otherwise (commits "Snap each SRAM's y origin" to
"Take the scan_en tree out of the stage chain"). Its database is ``build/run9``; synthesis was taken from run 8
(same RTL, same synthesis settings).

Floorplan and placement
-----------------------

The macros moved by 36 nm (for example the ephemeris row from y = 145.380 to 145.344 um); die and core are
unchanged at 225.72 x 188.46 um and 223.56 x 186.30 um. The floorplan check passes (6 of 6), and fails on run
8's placement, whose ten macros have their pins off the tracks. ``build/run9/5_place_timing.rpt`` and
``place.log`` (SS, placed parasitics):

.. code-block:: text

   worst slack max 0.30
   worst slack min 12.26
   SLVT cells: 24 of 141636 (0.0%)

Clock trees
-----------

The clk_core registers' mean arrival was 342.1 ps. Arrivals at the clock pins at SS from placed parasitics,
``build/run9/6_cts_tree.odb``:

=========  =====  =========  ======  ======  ======  =========
Clock      Pins   Min (ps)   p50     p95     Max     Max slew
=========  =====  =========  ======  ======  ======  =========
clk_core   10853  332        377     402     409     39
clk_div2   3433   334        384     396     429     84
clk_div4   2815   349        360     368     370     23
clk_rf     730    197        213     231     233     33
clk_gnss   147    98         100     101     101     17
SRAMs      16     211        385     401     402     30
=========  =====  =========  ======  ======  ======  =========

With its own buffer, no SRAM clock pin's edge is slower than 30 ps at SS (153 ps in run 8).

Repair
------

======================================  ==========  ==========  ====================================
Pass                                    Setup WNS   Hold WNS    Changes
======================================  ==========  ==========  ====================================
setup at SS                             -8.1        -63.6 SS
hold at FF (5 ps margin)                +133.9 FF   +4.7 FF     3,672 hold buffers (2,747 endpoints)
setup at SS, hold buffers kept          +1.0        +10.7 SS
global route, repair at SS              -23.0       +9.9 SS     248 resized, 13 cloned
======================================  ==========  ==========  ====================================

Global routing had no overflow: M2 48.7%, M3 35.8%, M4 23.6%, M5 5.3%, M6 7.4%, M7 0.1% of the tracks,
825,965 um of wire. After its repair, every setup miss starts at ``scan_en`` (clk_core -23.0, clk_div4 -15.1,
clk_div2 -6.3 ps; TNS -1.53 ns); bb_clk +749, clk_rf +1,864 and clk_gnss +2,455 ps.

A balanced ``scan_en`` tree (``flow/fanout.tcl``: clusters of 32 pins, branches of 8, BUFx12, its nets on the
clock layers and held from repair) was tried after the tree repair. Its two top levels, without repeaters on
wires across the die, took 175 and 108 ps at placement, and global routing read -175 ps against -79 ps for
repair's buffer chain. The stage was taken out of the chain and global routing was run again from the repaired
tree.

Detailed routing
----------------

``build/run9/route.log``: four passes on 14 threads in 33 minutes (peak 42.7 GB), ending with 0 violations;
616,967 um of wire (M2 157,087, M3 234,556, M4 160,130, M5 29,819, M6 34,755, M7 618 um) and 1,310,463 vias.
No SRAM pin was left without a path.

Fill and GDS
------------

The final stage (two-site and one-site fillers of each threshold voltage, the database, DEF and netlist, then the
GDS merged in KLayout with the SRAMs as empty abstracts) was run on the routed database before the ECO stage, in
``build/run9pre``; it took under a minute. ``doc/layout_run9.png`` is that layout.

ECO stage
---------

On the routed wires' extraction (``build/run9/8_route.spef``), the worst hold slack at FF was -10.4 ps, and hold
repair changed 39 nets. The ECO's detailed routing then went over the whole block again and was stopped by the
kernel for memory at 35 GB, while the sign-off run below used the rest of the machine. The ECO's setup step, the
final database after it and a sign-off of that database were therefore not made in this run.

Clock trees on the routed wires
-------------------------------

``make check-clock-tree`` on ``build/run9pre/final.odb`` with the extracted parasitics
(``build/checks-run9pre/clock_tree.rpt``; late rising arrivals from the source port, with the SDC's derates):

=========  =====  ===============  ===============  ===================  ===================
Clock      Pins   SS min-max (ps)  SS skew (limit)  FF min-max (ps)      FF skew
=========  =====  ===============  ===============  ===================  ===================
clk_core   10853  280.4-354.2      73.8 (80)        171.8-219.3          47.5
clk_div2   3445   281.8-369.7      87.9 (80)        177.8-231.7          54.0
clk_div4   2819   302.9-333.6      30.7 (80)        185.1-206.2          21.1
clk_rf     742    161.4-202.7      41.3 (80)        93.3-128.1           34.8
clk_gnss   147    94.0-96.8        2.8 (80)         54.9-57.3            2.4
=========  =====  ===============  ===============  ===================  ===================

Between registers that exchange data, the worst difference was 54.9 ps at SS and 40.2 ps at FF (limit 80 ps).
Misses at SS: clk_core insertion 354.2 ps against 350 ps, and skew within clk_div2 87.9 ps against 80 ps. Every
figure at FF meets.

Sign-off of the routed database before the ECO stage
----------------------------------------------------

``signoff run`` (every check, eight jobs, 57 minutes) on ``build/run9pre/final.odb`` and ``final.gds`` with the
synthesized netlist of run 9, from a copy of ``signoff/maloja_pce.toml`` that points at those files
(``build/signoff-run9pre``, ``report.json``). Verdict: SIGNOFF FAIL, 24 checks passed; failed: rtl, slack,
clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults.

========================  ===========================================================================
Check                     Result
========================  ===========================================================================
lock, design, size        pass
bench, coverage           pass (lines 99.7%, branches 99.3%)
mutants                   pass (93.3%, control 90.0%)
gatesim                   pass, 16 of 16 (synthesized and final netlists)
equiv, structure          pass
crossings                 pass (1,631 crossings)
rtl                       fail: 3 of 235 outputs and 3,907 of 17,047 registers reported different, 1,216
                          RTL registers without a partner (as on run 7's netlist)
placement, macros, grid   pass (utilization 55.5%, 141,029 placed cells)
routing                   pass (0 router violations, 616,968 um, 1,310,463 vias)
power, ir                 pass (63.7 mW on the workload, drop 0.70% / 4.4 mV)
drc, lvs                  pass (0 violations beyond the stock markers)
corners, parasitics       pass
slack                     fail: setup met in every mode and corner (func SS +25.2 ps, TT +100.6, FF
                          +134.8; shift over +5.0 ns); hold -13.9 ps at FF (56 endpoints), -9.5 ps at
                          TT (13), -7.1 ps at SS (6), worst from scan_in[0] to a scan input
clocks                    fail: clock-pin slew at TT 71.0 ps against 60 ps on 7 of 17,978 pins (one
                          clk_div2 leaf in u_fifos.u_dl_read); port skew 47.1 ps passes
electrical                fail: 73 pins over the 320 ps slew limit at SS (the test_mode net: clock-gate
                          test enables and scan_out gates, 653 ps worst); scan_out ports driven by their
                          gates with no buffer between
sdc, constrained,         pass
exceptions
record                    error: runs/signoff.csv has no row for this configuration
========================  ===========================================================================

Project checks on the same database
-----------------------------------

``make checks`` with ``ROUTED_ODB=build/run9pre/final.odb``, the extracted ``build/run9/8_route.spef`` and
``build/run9pre/final.v`` (``build/checks-run9pre``):

- clock tree: fail at SS (clk_core insertion 354.2 ps, clk_div2 skew 87.9 ps; figures above); its first
  attempt stopped on a clock-gate enable endpoint, which the script now counts apart.
- clock slew: fail, since neither mode's SDC sets ``set_max_transition -clock_path``.
- SLVT share: pass, 0.26% (371 of 141,029 cells).
- four-state: pass on the RTL and on the routed netlist, 1,398 checks of 11 control outputs (``scan_out`` now
  low in functional operation).
- divider phase: pass on the RTL and the routed netlist (3 core edges from release to the first slot start).
- scan shift: pass, 8 chains, 17,867 flops, 5,755 edges shifted (31 minutes in Icarus).
