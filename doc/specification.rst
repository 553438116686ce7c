Maloja-PCE specification
========================

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It is one flat ASAP7 block, ``maloja_pce``, of about 110,000 cells at synthesis and ten SRAM macros, with
its core clock at 1105.92 MHz (36 times the 30.72 MHz NR base rate). The ports, registers and arithmetic are
specified in "Maloja-PCE interface". This document gives the structure that implements them: units, clocks,
resets, memories, crossings, floorplan and the timing budgets that follow from them.

Units
-----

================  ===============  =====================================================================
Unit (instance)   Clock            Function
================  ===============  =====================================================================
Sample FIFOs      clk_rf,          Eight ``fakeregfile_128x64`` behind the ``sample_ram`` wrapper, Gray
(``u_fifos``)     clk_div2         pointers through two-flop synchronizers, the advance bundle, the RF
                                   uplink reader and the RF downlink writer
Uplink corrector  clk_core,        Beat ingress, word latch per carrier, Farrow fractional delay, phase
(``u_uplink``)    clk_div2         accumulator, sine table and rotator, packing into FIFO words
Downlink tracker  clk_core,        FIFO read schedule, derotator, packing and output stage, correlator,
(``u_downlink``)  clk_div2         peak search, timing and frequency error detectors
Orbit propagator  clk_div4,        Ephemeris store in two ``fakeram_256x64``, GNSS fix FIFO, microcoded
(``u_orbit``)     clk_gnss         multiply-accumulate datapath, square root and reciprocal, loops
Slot controller   clk_core         Slot counter and strobe, ``bb_slot``, uplink word buffers, active
(``u_slot``)                       downlink words, propagator start
Configuration     clk_div2         Packet receiver with CRC-16, response channel, register file
(``u_config``)
Clocks and        clk_core         Divider counter, clock gates, reset synchronizers
resets
(``u_clocks``)
================  ===============  =====================================================================

The propagator forms the square root and the reciprocal one bit per cycle (48 and 49 clk_div4 cycles), not by
Newton iterations as first planned. The results are the exact floors that the interface defines, with no
correction step, and a whole computation takes a fixed 695 clk_div4 cycles against the limit of 1,000.

The loops are updated in the first steps of a computation, before the words are formed. The loop hold
(``CONTROL.HOLD``) adds three flops to them. ``control[2]`` stands beside ``control[1]`` in
``u_config.u_registers`` on clk_div2, with the same reset. The propagator takes it into its register snapshot
(``settings.hold``, beside ``settings.loops``) and keeps the value of the previous strobe in
``hold_previous``, which is loaded when a computation ends and cleared by the core reset. The loop steps write
an integrator or trim only when ``LOOPS`` is clear, or when the carrier has new residuals and neither
``settings.hold`` nor ``hold_previous`` is set. The second flop is needed because residuals arrive two strobes
after the slot that they measure. Without it, ``HOLD`` set for one strobe would let the residuals of the slot
in which it was written reach the loops at the strobe after it.

Size
----

The requirements estimate the block at about 50,000 cells. The first full synthesis (run 1) gave 116,323 cells
with the planned 32 correlator taps, and 16,662 flip-flops where the estimate had about 4,500. Run 1 traces the
difference to three things that the estimate did not carry:

- Every datapath is full width and bit-exact at one sample per cycle. The uplink corrector alone has two Farrow
  filters and a rotator with about 3,300 partial-product bits.
- The ASAP7 flip-flop that synthesis maps to (``DFFHQNx1``) has a QN output only, so every flop brings an
  inverter.
- ASAP7 has no flip-flop with an enable, so every held register brings a multiplexer.

The last two alone account for about 30,000 cells. The correlator length ``CORR_TAPS`` (a constant of
``maloja_pkg``, 16 to 48) is the one sizing parameter, and it changes acquisition time, not throughput. Every
allowed length leaves the block far above 50,000 cells, so ``CORR_TAPS`` stands at its minimum of 16, which gave
108,422 cells at synthesis (run 2). No other unit was cut or padded for the count.

The planned size is therefore about 110,000 cells at synthesis, and this is the specification's ``cells``
figure. The pipeline stages added before run 4 bring the frozen RTL to 123,750 cells at synthesis (run 9, ten of
them macros). Sign-off allows a synthesis netlist 1.5 times the planned size, buffers and ties aside, and run 9's
netlist has 123,730 such cells (``build/signoff-run9pre``). With scan, taps, clock trees and hold buffers, run 9
placed 141,636 cells. The section Floorplan gives the counts per unit.

Clocking
--------

clk_core enters on the south edge, just east of the PLL keep-out. The divider is a two-bit counter on clk_core
whose decoded outputs are clock enables. Each unit that needs a divided clock has its own ``clock_gate`` (an
ASAP7 ICG) on clk_core, placed among that unit's sinks, so a divided clock is clk_core plus one gate. Its rising
edges are clk_core edges, with a duty cycle of 25% (clk_div2) or 12.5% (clk_div4). A divider flop at the clock
entry would put clk_div2 at least 148 ps behind clk_core at the east FIFOs, beyond the 80 ps skew limit.

``bb_clk`` is clk_div2 from a gate beside the west ports, driven out to L1. Every ``bb_*`` and ``cfg_*`` port is
timed against it at the pin.

The counter and the slot counter leave reset on the same edge, and every slot period is a multiple of 36 core
cycles, so both divided clocks and ``bb_clk`` rise on the edge that starts each slot. The testbench checks this
at the ports on the RTL and on the final netlist.

Every transfer between clk_core, clk_div2 and clk_div4 is a synchronous path and is timed as a single-cycle path
at its true edge relation (from a clk_core edge to the next edge of the capturing clock, and from a divided edge
to the next clk_core edge). There is no multicycle path. A single event between these clocks is carried by a
toggle, because a one-cycle clk_core pulse can fall between two divided edges.

Resets
------

``rst_n`` resets clk_core, clk_div2 and clk_div4 together, because the divider needs clk_core running to leave
reset in phase. ``rf_rst_n`` resets the clk_rf domain and ``gnss_rst_n`` the clk_gnss domain. Each input is
released through a ``reset_sync`` in its domain. ASAP7 has no scan flop with an asynchronous reset, so only the
synchronizers use one. Control flops, every accumulator and every register held across slots have a
synchronous reset. Pure datapath pipeline flops have none.

The core reset reaches about 17,000 flops, too many for one tree in one clk_core cycle across the block. The
synchronizer therefore feeds one register per unit in ``u_clocks`` (``rst_uplink``, ``rst_downlink`` and so on,
kept apart in synthesis), and each copy drives only its own unit. Every copy releases on the same edge, so the
divider, the slot counter and the units stay aligned. The baseband handshakes (``bb_ul_tready``,
``bb_dl_tvalid``, ``cfg_ready``, ``cfg_rsp_valid``) are gated inside their units by ``rst_port``, a separate
synchronizer of ``rst_n`` on clk_div2, which asserts at once and releases on a clk_div2 edge, so that the gating
path starts on the clock that times those ports. Because ``rst_port`` and a unit's reset copy release on
different edges, each unit also holds its handshake low until it has left reset itself.

The eight FIFOs with the advance bundle, and the GNSS fix FIFO, span two domains. Each side of such a structure
is reset by its own domain's reset or by the other domain's reset brought over through a ``sync_2ff``. The
foreign reset is therefore asserted on a local clock edge, and a running port is never changed asynchronously by
the reset of another domain. Every ready and valid output is gated by its own domain's reset, so it falls at once
when that reset is asserted.

Memories
--------

============================  ==================  ===============  ==========  ====================================
Instances                     Macro               Size (um)        Clocks      Use
============================  ==================  ===============  ==========  ====================================
``u_fifos.u_ul_ram0`` to 3    fakeregfile_128x64  8.36 x 33.6      clk_div2,   uplink FIFOs, 128 words (256
                                                                   clk_rf      samples) per stream
``u_fifos.u_dl_ram0`` to 3    fakeregfile_128x64  8.36 x 33.6      clk_rf,     downlink FIFOs
                                                                   clk_div2
``u_orbit.u_eph_ram0``, 1     fakeram_256x64      16.72 x 42.0     clk_div4    ephemeris store, words 0 to 7 and
                                                                               8 to 15 of each set
============================  ==================  ===============  ==========  ====================================

Both macros have a typical timing view only, so every figure through them is an estimate, derated by 10%. Their
pins are on M4 at the west edge, and they block M1 to M4. Every input needs 50 ps of hold. The platform's
behavioural models cannot be used (the register file's has other ports and the RAM's ORs each write into the
array), so the project's own models in ``rtl/models`` stand behind the wrappers. The wrapper drives all 64 write
mask bits of the register file.

Crossings
---------

=================  ==========  ==============================================  =====================================
From               To          Payload                                         Scheme
=================  ==========  ==============================================  =====================================
clk_rf             clk_div2    downlink write pointers, uplink published read  Gray code, ``sync_2ff``
                               pointers
clk_div2           clk_rf      downlink read pointers, uplink write pointers   Gray code, ``sync_2ff``
clk_div2           clk_rf      advance bundle (slot address and advance)       held, qualified by a synchronized
                                                                               toggle
clk_rf             clk_div2    clamp, underrun and overflow events             toggles through ``sync_2ff``
clk_gnss           clk_div4    GNSS fix words                                  Gray-pointer FIFO in flops
each reset         the other   reset                                           ``reset_sync``, then ``sync_2ff``
                   side
=================  ==========  ==============================================  =====================================

Clock trees
-----------

The trees are built in two steps (``flow/cts_gates.tcl`` and ``flow/cts.tcl``), so that each divided clock
reaches its registers when clk_core reaches its own:

1. The SRAM clock pins are taken off their nets, and a tree is built below each of the 14 clock gates (the
   divided-clock gates of each unit, the baseband and port gates, and the four correlator line gates), with
   the same leaf clusters as the register trees.
2. The gates are taken off clk_core, and register trees are built from the ``clk_core``, ``clk_rf`` and
   ``clk_gnss`` ports with BUFx4, BUFx8, BUFx12 and BUFx16f (LVT), BUFx16f at the roots, clock wires estimated
   on M5. Leaf clusters hold up to 24 registers within 40 um, and the upper branches get a repeater at least
   every 40 um.
3. Where a branch just above the leaves spreads its leaf buffers over more than 80 um, every such branch of
   that tree gets one more level, a BUFx12 for each group of up to four leaf buffers. The builder stops
   branching at 15 leaf buffers, so without this one branch of the FIFO clk_div2 tree fed 15 leaf buffers
   over 190 um. clk_core is left as built, because its deeper tree keeps its branches narrow and a level more
   would cost insertion delay.
4. Each gate is hung first on the nearest clk_core leaf, which gives its delay from its clock pin to the mean of
   its registers at SS. It then moves to the net of the clk_core tree whose arrival plus that delay comes nearest
   the mean arrival at the clk_core registers. The large gates (orbit, configuration, uplink, FIFOs) thus hang
   one or two levels below the root, the small ones near the leaves.
5. Each SRAM clock pin gets a buffer of its own midway between the pin and the nearest leaf buffer of its clock,
   driven from the net that drives that leaf buffer, so that it sits at the leaves' depth, instead of a separate
   macro tree that the tree builder would clock ahead of the registers.
6. Three steps hold the clock-path slew (``flow/cts_slew.tcl``), each judged at SS on the placement's estimated
   wires. Gates whose clock pin reads over 60 ps get a BUFx16f for each group spanning at most 60 um, midway
   between the net's driver and the group: on the clk_core root net the configuration and orbit gates lay 66
   to 93 um from the root buffer and reached 75 to 78 ps on run 11's routed wires. A tree net that drives 18
   or more buffers, or any buffer at over 60 ps, is split in two halves across its longer side: the far half
   gets a twin of the driver on the same input net, or, below a tree's root net, each half gets a BUFx12 of
   its own, since twins there overloaded the root. The ``bb_clk`` output buffer takes the next size while its
   output reads over 50 ps (a BUFx2 driving the port's 10 fF reached 67 ps).

The constraints are read again once the trees are built, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired against the trees at SS and FF.

Clock slew is held to 60 ps on every pin of every tree, in both modes (``set_max_transition -clock_path``).
Sign-off's bar is 60 ps at the clock pins at TT. The constraint applies at every corner, so it binds at SS,
where the edges of run 9's routed trees were 6 to 11% slower than at TT (95.0 against 85.8 ps at the worst
pin). A tree that meets 60 ps at SS therefore keeps that margin at TT, and the sign-off's electrical check
holds every tree pin, not only the registers' clock pins, to it.

The flow reads the constraints with two changes that sign-off does not make (``read_flow_constraints``):
``test_mode`` is left free, so that repair sees its net and ``buffer_ports`` buffers the ``scan_out`` ports,
and every minimum port delay is lowered by 20 ps. A port path shares no clock path with its register, so the
error of the estimated tree falls on it whole. In run 9, every hold path had at least +4.7 ps at FF after
repair on estimated wires, and on the routed wires the paths from ``scan_in[0]`` and ``rf_dl_data`` read
-13.9 ps.

Modes and test
--------------

There are two modes, ``func`` and ``shift``. In ``shift`` the inputs ``test_mode`` and ``scan_en`` are held at 1,
every clock gate passes clk_core, and clk_core, clk_rf and clk_gnss shift at 100 MHz. Eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``. Each chain stays in one shift clock domain (the core group, clk_rf or
clk_gnss), and no chain ends on the first stage of a synchronizer. The RTL ties ``scan_out`` low, and the flow
replaces the flops with scan flops and stitches the chains by location after placement. Each ``scan_out`` is the
AND of its chain's last flop and ``test_mode``, so it stays low in functional operation, as in the RTL.

Floorplan
---------

The outline is a 1.2:1 rectangle at 53% starting utilization, fixed at RTL freeze. Utilization is the
standard-cell area after the scan-flop swap plus the macro area, over the core area less the PLL keep-out.

The cells per unit below are counted from run 9's synthesis netlist (``build/run9/1_synth.v``) by
``scripts/unit_counts.py``, with the areas of the TT Liberty files. Synthesis keeps unit names on registers,
macros, clock gates and a few adders, so any other gate is counted in the unit whose registers it feeds. The 240
gates that feed no register are counted in the unit that drives them.

=============================  ===========  ============  ============  =================
Unit (instance)                Cells        Flip-flops    Area (um2)    Macros
=============================  ===========  ============  ============  =================
uplink corrector (u_uplink)    47,890       5,500         6,430.0
downlink tracker (u_downlink)  34,812       5,613         4,801.7
orbit propagator (u_orbit)     22,670       2,958         2,915.0       2 RAMs
sample FIFOs (u_fifos)         4,766        1,099         651.5         8 register files
slot controller (u_slot)       3,495        637           448.2
configuration (u_config)       10,056       2,142         1,390.5
clocks and resets (u_clocks)   51           29            11.0
total                          123,740      17,978        16,648.1      10
=============================  ===========  ============  ============  =================

The scan-flop swap replaces 17,867 of these flip-flops with scan flops, each five sites (0.0729 um2) wider.
The 103 first stages of synchronizers stay, as do the eight flops of the reset synchronizers, which have an
asynchronous reset and no scan twin. The outline follows from the cell area after the swap:

=========================================================  ===============
Item                                                       Area (um2)
=========================================================  ===============
standard cells at synthesis (run 9)                        16,648.1
scan-flop swap                                             1,302.5
standard cells after the swap                              17,950.6
ten macros (eight 8.36 x 33.6 um, two 16.72 x 42.0 um)     3,651.6
cells and macros                                           21,602.2
=========================================================  ===============

========================  ===============  ===============  ============
Outline                   Width (um)       Height (um)      Area (um2)
========================  ===============  ===============  ============
die                       225.72           188.46           42,539.2
core                      223.56           186.30           41,649.2
core less the keep-out                                      40,749.2
========================  ===============  ===============  ============

Cells and macros fill 53.0% of the core less the keep-out. The core is 4,140 sites by 690 rows, with a margin of
1.08 um on every side. These figures are fixed. The
floorplan stage takes the outline as numbers and no longer sizes it from the netlist, and it prints the starting
utilization that the netlist gives on the fixed outline, 52.9% for run 9, because it subtracts only the
28.92 x 28.92 um of the keep-out that lies inside the core. The specification holds the die area as a goal of
42,535 to 42,545 um2, so a sign-off run fails on a changed outline. Coordinates below are from the south-west
corner of the die.

=================================  ===========================================  ===================================
Region                             Place                                        Reason
=================================  ===========================================  ===================================
PLL keep-out                       0 to 30 um in x and y: no cells, signal      the PLL sits there in the top
                                   wires or power grid
Clock entry, divider, reset        north-east of the keep-out, beside the       the clk_core tree starts there
synchronizers                      ``clk_core`` pin
Uplink FIFOs                       a row of four at the north-east corner,      near the RF pins, fed from the west
                                   R0 (pins west), 8 um channels
Downlink FIFOs                     a row of four at the south-east corner, R0   near the RF pins, read from the west
RF logic and ``rf_*`` pins         between the two FIFO rows on the east edge   shortest path from pins to macros
Ephemeris SRAMs                    north edge, west of centre                   the GNSS link enters on the north
Uplink corrector                   north-centre band                            data flows west to east
Downlink tracker                   south-centre band                            data flows east to west
Configuration, slot controller     west-centre                                  configuration pins are on the west
=================================  ===========================================  ===================================

Macros sit flush with the core edge, so no short row beside them loses its taps. The power grid uses the M1 and
M2 rails, M5 and M6 straps, and a macro grid from M4 to M5 over each SRAM, with block supply pins on M6. Signals
route on M2 to M7.

================  =====  ===================================================================================
Edge              Pins   Ports
================  =====  ===================================================================================
west              228    ``bb_*``, ``cfg_*``; ``rst_n``, ``test_mode``, ``scan_en``, ``scan_*`` at the south end
east              260    ``clk_rf``, ``rf_rst_n``, ``rf_*``
north             37     ``clk_gnss``, ``gnss_rst_n``, ``gnss_*``
south             1      ``clk_core``
================  =====  ===================================================================================

Budgets
-------

The timing targets hold at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10% on the SRAMs, and hold is also
checked at FF. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

=============================================  =========  ============================================================
Path                                           Period     Budget
=============================================  =========  ============================================================
phase update of one stream, with load and      0.904 ns   one cycle, not pipelined
select
FIFO read data to the first core register      0.904 ns   0.24 ns macro (derated), wire and setup
core to clk_div2 and clk_div4 capture, FF                 hold covers 80 ps of skew, 8 ps of uncertainty and the
                                                          macros' 50 ps, about 100 ps of buffers on each of the 288
                                                          uplink FIFO inputs (about 2,000 hold buffers)
``bb_*``, ``cfg_*`` ports                      1.808 ns   1.09 ns inside the block, against ``bb_clk`` at the pin
``rf_*`` ports                                 4.069 ns   2.24 ns inside
``gnss_*`` ports                               6.109 ns   3.06 ns inside
downlink, FIFO read to ``bb_dl`` port                     16 clk_core cycles at most for a beat read after the port
                                                          last held a beat back, 12 planned
=============================================  =========  ============================================================

Clock skew is at most 80 ps within each domain and between clk_core and each divided clock at the registers that
exchange data. Insertion delay is at most 350 ps for clk_core and 420 ps for the divided clocks, measured from the
``clk_core`` pin. The plan is about 300 ps to the gates, 30 ps through a gate and 30 ps below it, so a divided
clock lies about 60 ps behind clk_core at most. SLVT cells are at most 28% of all cells. Static IR drop is at most
3% per rail at SS, with 1.5 mW for each register file and 2.0 mW for each RAM.

RTL freeze
----------

The RTL was frozen at commit b89d94e ("Hold cfg_ready low until the configuration unit has left reset"), with
``CORR_TAPS`` at 16. Runs 7 to 13 place and route that RTL, and their changes were to the flow. A later change to
the RTL needs a reason from a report, a review or a failing test, and its layout is signed off again.

The loop hold, the mends at the ports and the slot count carried with each downlink beat are such changes. They
are made in the files under ``rtl/`` with their model, testbench and documents, and each layout of the changed
sources is a new run from synthesis. The patches in ``eco/patches`` are of release 1.3's sources and are not
part of the build (see the README, Loop hold).

The outline in the section Floorplan was fixed at this freeze, from the frozen RTL's scan netlist, which gives
the same cell area in runs 7 to 9.
