Maloja-PCE integration notes
============================

``maloja_pce`` is a flat ASAP7 hard block with ten SRAM macros. It takes its core clock from the PLL, forwards
``bb_clk`` to the L1 controller, and talks to the RF transceiver and the GNSS receiver on their own clocks. You
place it as one macro in the modem top, feed it ``clk_core`` and the two supplies, and time it with the views
that ``make views`` builds. The ports and their behaviour are specified in "Maloja-PCE interface"; this guide
gives what you need to place, connect and time the block.

Every figure below names the run that made it. Release 1.3 is the final database of run 13, run 12's routed
database carried through the ECO stages again and signed off (SIGNOFF PASS), whose ``make signoff`` built
its views into ``build/views``. The views were developed on run 9, routed, and the
figures that name run 9 were not measured again; when you take the views of a later run, take its figures too.

Outline and keep-out
--------------------

The outline is a rectangle of 225.72 x 188.46 um (core 223.56 x 186.30 um, 1.08 um margin), fixed at RTL
freeze. Coordinates here are from the south-west corner of the outline.

The PLL keep-out is the square from (0, 0) to (30, 30) um. It holds no cell, no signal wire and no power
grid, and the LEF abstract has no pin and no obstruction in it on any layer, so that you can place the PLL
there and route it. Your placer must be allowed to put the PLL inside the block's outline. The block itself
routes signals on M2 to M7 and keeps M8 and above free. M7 carries only a few block wires (618 um in run 9,
routed), and those stand as M7 obstructions in the LEF.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. Each interface has
a region of its edge, and within it the pin placer sets the order (bits of different buses interleave). The
LEF gives each pin's exact place. Positions below are the ranges along the edge in run 9, routed.

=====  ========================================  =====  =====  ===================  ====================
Edge   Ports                                     Pins   Layer  Range (um)           Clock
=====  ========================================  =====  =====  ===================  ====================
south  ``clk_core``                              1      M5     x = 31.02            clk_core
west   ``rst_n``, ``test_mode``, ``scan_en``,    19     M4     y = 31.0 to 40.9     see Test
       ``scan_in[7:0]``, ``scan_out[7:0]``
west   ``bb_ul_*``, ``bb_dl_*``, ``bb_clk``,     209    M4     y = 47.5 to 133.4    bb_clk
       ``bb_slot``, ``cfg_*``
east   ``clk_rf``, ``rf_rst_n``,                 260    M4     y = 35.7 to 152.7    clk_rf
       ``rf_dl_*``, ``rf_ul_*``
north  ``clk_gnss``, ``gnss_rst_n``, ``gnss_*``  37     M5     x = 55.5 to 60.1     clk_gnss
=====  ========================================  =====  =====  ===================  ====================

On the east edge the downlink pins (``rf_dl_data``, y = 35.7 to 47.9 um) sit south of the uplink pins
(``rf_ul_data``, y = 140.2 to 152.7 um), beside their FIFO rows. The block drives and loads its ports as if
each input came from a ``BUFx4_ASAP7_75t_R`` and each output drove 10 fF.

Clocks
------

``clk_core`` (1105.92 MHz, 904.225 ps) enters on the south edge just east of the keep-out, where the PLL
output reaches it with the shortest wire. The block was timed with ``clk_core`` ideal at its pin and driven by
a ``BUFx4_ASAP7_75t_R``. You must deliver it with a transition no slower than that driver gives into the pin
(51.1 ps rising and 44.7 ps falling at SS, run 9, routed, ``make views``), because the trees were built and repaired for that edge.

The block's trees start at the pin. The mean arrival at the registers, from the pin, is what the port budgets
count from, and the range is what you balance your own sinks against.

==========  ===================  ===================  ==================
Clock       SS mean (range)      FF mean (range)      Limit (SS)
==========  ===================  ===================  ==================
clk_core    284.2 (262.5-318.6)  182.4 (164.8-208.4)  350 ps insertion
clk_div2    302.6 (269.9-336.4)  189.8 (166.3-215.0)  420 ps insertion
clk_div4    309.0 (298.4-332.7)  193.2 (183.7-213.0)  420 ps insertion
clk_rf      167.9 (143.7-193.2)  105.4 (89.2-120.5)
clk_gnss    82.7 (80.2-85.1)     49.3 (46.5-52.0)
==========  ===================  ===================  ==================

Times are in ps: the late arrivals at the register and macro clock pins, with 5% OCV, from the clock-tree
report of run 13 (``make check-clock-tree`` on its final database). Every figure is within
its limit at SS and at FF. The port budgets count from sign-off's mean register arrival, which takes the
middle of the early and late arrivals and so lies a little below these means.
The timing models also carry each clock's insertion as minimum and maximum clock-tree arcs, at each corner.

clk_rf and clk_gnss come with their data from the transceiver and the receiver, and are asynchronous to
clk_core and to each other. The RF and GNSS port budgets (below) count from the block's mean register arrival,
so the far side sees the block's clock insertion added to its own.

bb_clk
~~~~~~

``bb_clk`` is clk_div2 (552.96 MHz, 1808.45 ps) forwarded to L1. A clock gate beside the west ports passes
every second ``clk_core`` edge, and ``bb_clk`` leaves the block on the west edge (y = 71.44 um). Its rising
edges are ``clk_core`` rising edges, and it is high for half a ``clk_core`` period only (25% duty cycle), so L1
must use the rising edge alone. From the third ``clk_core`` edge after ``rst_n`` falls until the core leaves
reset, the gate passes every edge, so ``bb_clk`` runs at the ``clk_core`` rate. In test mode it follows
``clk_core``.

Every ``bb_*`` and ``cfg_*`` port is timed against ``bb_clk`` at its pin, in the block's constraints and in the
views. L1 must launch the inputs and capture the outputs with ``bb_clk`` as it arrives at the pin, and its own
clock tree from that pin counts against its share of the period.

========================  =========================================================================
Direction                 L1 must
========================  =========================================================================
inputs to the block       present data no later than 720 ps after the ``bb_clk`` edge at the pin,
                          and hold it until at least 0 ps after the edge
outputs of the block      capture on the next ``bb_clk`` edge; the block's outputs are valid within
                          1088.45 ps of the edge at the pin and do not change before it
========================  =========================================================================

In the SS model (run 9, routed, ``make views``) the latest output (``cfg_ready``) is valid 254.8 ps after the
``bb_clk`` edge at the pin, against 1088.45 ps allowed, and the tightest input (``bb_dl_tready``) needs its data
658.0 ps before the next edge, against 1088.45 ps.

RF and GNSS ports
~~~~~~~~~~~~~~~~~

The outside share of each period is 1830 ps of 4069.01 ps for ``rf_*`` against clk_rf and 3050 ps of
6109.48 ps for ``gnss_*`` against clk_gnss, with 0 ps of hold, counted from the mean clk_rf or clk_gnss
arrival at the block's registers.

Resets
------

The three resets are active low and asynchronous. Each is released into its own domain through a two-flop
synchronizer, so you may release it on any edge. Each port stays idle until the logic behind it is out of
reset, and words taken before the far side of a FIFO leaves reset wait in it, so no order between the resets
is required.

==============  ======================================================  =========================
Reset           What it resets                                          Minimum low time
==============  ======================================================  =========================
``rst_n``       the clk_core, clk_div2 and clk_div4 logic, the RF side  40 ns with clk_core, clk_rf
                of the sample FIFOs and the GNSS side of the fix FIFO   and clk_gnss running
``rf_rst_n``    clk_rf and the eight sample FIFOs                       40 ns with clk_core and
                                                                        clk_rf running
``gnss_rst_n``  clk_gnss and the GNSS fix FIFO                          40 ns with clk_core and
                                                                        clk_gnss running
==============  ======================================================  =========================

Each reset input has a bound of one clk_div2 period (1808.45 ps) from its pin in the functional constraints,
and no hold check.

Test
----

In functional operation ``test_mode`` and ``scan_en`` must be held at 0. ``scan_en`` is timed against clk_core
with 361.69 ps (40% of the period) outside the block. For scan shift hold both at 1: every clock gate then
passes ``clk_core``, and ``clk_core``, ``clk_rf`` and ``clk_gnss`` shift at 100 MHz (10 ns). The tester's
share is 40% of the shift period (4 ns) on every port. Each ``scan_out`` is the AND of its chain's last flop
and ``test_mode``, so it stays low in functional operation.

=========  ==========  ======  ==================================================================
Chain      Clock       Flops   Ports
=========  ==========  ======  ==================================================================
0 to 4     clk_core    2844    ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``
5          clk_core    2845    ``scan_in[5]``, ``scan_out[5]``
6          clk_rf      661     ``scan_in[6]``, ``scan_out[6]``
7          clk_gnss    141     ``scan_in[7]``, ``scan_out[7]``
=========  ==========  ======  ==================================================================

The chains are those of run 9 (scan stage, 17,867 flops). One load of the longest chain takes 2845 shift
cycles (28.45 us at 10 ns). A shift simulation through every chain passes on the routed netlist of run 9.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M6 only: 35 horizontal straps of each net,
0.288 um wide, at a 5.4 um pitch, across the core from x = 1.08 to 224.64 um (from x = 30.07 um beside the
keep-out). You must connect every strap of both nets from your grid above the block, with vias along its
whole length, because the block's IR figure assumes every strap held at the supply. Keep your straps clear of
the block's M7 obstructions.

The static IR drop limit is 3% per rail at SS (0.63 V), split between the top and the block, since their
drops add. The block's own drop is 0.70% (4.4 mV) at 63.7 mW on the workload, with 1.5 mW for each register
file and 2.0 mW for each RAM (run 9, sign-off before the ECO stage). That leaves 2.30% (14.5 mV) for your
grid from the supply to the block's M6 pins.

Views
-----

``make views`` builds the views of ``build/flow/final.odb`` and ``final.gds`` into ``build/views``. Set
``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_DIR`` to build them from another database, and ``VIEWS_THREADS``
(default 4) for the OpenROAD sessions. Each step reads its own inputs, checks its output, and stops with an
error on a missing input or a failed check. Logs are in ``work/`` under the views folder.

=========================  =======================================================================
File                       Content
=========================  =======================================================================
``maloja_pce.gds``         the final merged layout, a copy of the flow's GDS; the ten SRAMs are empty
                           cells, because the kit has abstracts of them only
``maloja_pce.lef``         the abstract from ``write_abstract_lef``: outline, 526 signal pins (488 on
                           M4, 38 on M5), ``VDD`` and ``VSS`` on M6, obstructions on M1 to M7 and the
                           threshold-voltage implants, and nothing in the PLL keep-out
``maloja_pce_SS.lib``      timing model at SS (0.63 V, 100 C), ``maloja_pce_SS``
``maloja_pce_TT.lib``      timing model at TT (0.70 V, 25 C), ``maloja_pce_TT``
``maloja_pce_FF.lib``      timing model at FF (0.77 V, 0 C), ``maloja_pce_FF``
``maloja_pce.v``           the netlist for timing and simulation, without fillers and taps
``maloja_pce_lvs.v``       the netlist with every cell and the supply connections, for LVS at the top
``maloja_pce.spef``        parasitics of the routed wires, for SS, TT and FF
``maloja_pce_func.sdc``    functional constraints with every value resolved
``maloja_pce_shift.sdc``   scan shift constraints with every value resolved
=========================  =======================================================================

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that loads that corner's libraries alone,
because with several corners loaded the fast model takes the slow clock-to-output times and hides hold at the
top. The session reads the SPEF and a copy of the functional constraints without ``set_driving_cell``, because
with it every arc would carry the driver's own delay (about 25 ps). Inputs are therefore modelled with an
ideal transition. The models carry no clock uncertainty, since you apply your own.

Every ``bb_*`` and ``cfg_*`` arc is related to the ``bb_clk`` pin, and ``bb_clk`` has an arc from ``clk_core``
with a generated clock that rises on every second ``clk_core`` edge. OpenROAD's writer relates nothing to a
clock generated on an output, so these arcs are derived from the ports' slacks in the same session: an input
must arrive 1808.45 ps less its SDC delay less its slack before the next ``bb_clk`` edge at the pin, and an
output is valid that long after the edge. They are scalars, at the 10 fF load of the constraints. The RF and
GNSS arcs and the clock-tree arcs are the writer's own.

The SRAMs have a typical Liberty view only, which every corner uses with a 10% derate. Every figure of a path
through an SRAM is therefore an estimate, in each model (its ``comment`` says so) and in these notes.

Parasitics
~~~~~~~~~~

Sign-off extracts the routed wires once with the kit's OpenRCX rules and reads that extraction at SS, TT and
FF (run 9, sign-off before the ECO stage). The rules file holds a single process corner, so ``make views``
writes one SPEF by the same extraction, which serves all three corners. On run 9's database it matched
sign-off's extraction line for line except for its date and hierarchy divider.

Constraints
~~~~~~~~~~~

Each mode's constraints are read on the final database at SS with the extracted wires and the clock trees
marked as built, and written out with ``write_sdc``. The written file sources nothing and needs no other file. Port
delays on ``rf_*``, ``gnss_*`` and the scan ports keep the form the block's sign-off reads: the delay counts from
the clock pin of the register nearest the mean arrival (``-reference_pin``), which the netlist must contain.
The ``bb_*`` and ``cfg_*`` delays count from ``bb_clk``, which is a generated clock on its port. Times are in
ps and capacitances in fF. ``make views`` reads each written file back in a fresh session and requires the
same worst setup and hold slack as the session that wrote it.

On run 9, routed (``make views``), the functional file has 1,036 port delays, 620 of them from a register's
clock pin. Both sessions read a worst setup slack of +25.19 ps and a worst hold slack of -7.07 ps at SS, the
figures of sign-off's functional run at SS. The shift file reads +5294.91 ps and -9.14 ps in both sessions,
against +5011.3 ps and -5.5 ps in sign-off's shift run at SS, a difference that has not been traced.

What is signed off, and what is open
------------------------------------

The whole sign-off of run 13's final database ended in SIGNOFF PASS with 27 checks passed: setup +5.0 ps at
SS, hold +2.15 ps at FF, data slew 286.0 ps at most (limit 320), in both modes (run 13). One project check
misses: the clock-tree slew against the constraints' 60 ps, on 3 pins at SS (60.8 ps, the inputs of clk_rf
leaf buffers), none at FF; sign-off's clock-pin check passes.

The views of run 13 were made from that same database. They have not been read by a chip-top flow, and the timing
models have not been compared with the flat netlist in a top-level session.
