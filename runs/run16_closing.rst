Run 16: the mended sources from synthesis to the sign-off's checks
==================================================================

Run 16 lays out the sources with the loop-hold change and the five mends at the ports from a fresh clone, as
run 15 set out to, and carries them through the ECO stages towards the sign-off. The machine had been replaced
again, so nothing of run 15 was left. The run is one make call a stage group (``make synth``, then ``place``,
``cts_repair``, ``grt``, ``route``, ``eco``, ``eco_hold`` and ``final``) at
``FLOW_THREADS=8`` and ``ROUTE_THREADS=10``, from a clone with ``build/`` a link to an empty folder in the
machine's cache area. Synthesis to detailed routing ran at commit 4a11323, the ECO stages at a79faaa.

Three flow changes against run 15 came from the figures of runs 15 and 16:

- Hold repair on the global routes is back at 8 ps of margin (4a11323). At 13 ps run 15 put in 3,427 buffers
  there in 39 minutes, and a run from synthesis to sign-off no longer fitted one working session. What 8 ps
  leaves after routing goes to the hold ECO.
- The far loads of slow extracted wires are buffered in the hold stage at FF, where those wires read slower,
  and routed with the hold buffers in one router session (78fa99c). The first ECO stage routes again only
  where setup repair at SS changes something. In run 15 that stage's only changes were six slow-wire
  buffers, and its router took about 45 minutes for the 12 nets.
- The first ECO stage no longer runs ``repair_design`` (a79faaa), which judged slew there on wire load models
  (see below).

Stages
------

===========================  =========  =====================================================================
Stage                        Time       Result
===========================  =========  =====================================================================
synthesis                    41 min     key 35f08ef5, the same as run 15's, so the same netlist
floorplan to placement       16 min     setup +20.4 ps at SS, hold -8.06 ps at FF on the placement's estimate
trees, ``scan_en`` tree,     21 min     5 gate buffers, slew passes of 21, 4, 2 and 0; 1,013 tree buffers and
repair                                  14 repeaters; setup -14.2 ps at SS after repair
global route and repair      41 min     0 overflow; -4.32 ps at SS after the first route; 828 hold buffers at
                                        FF (8 ps, 11 minutes), hold +6.96 ps at FF after them; setup -2.97 ps
                                        at SS and TNS -0.025 ns after the last setup repair
detailed route               105 min    0 violations after six passes, 619,429 um, 43.2 GB at its peak
first ECO stage              8.5 min    setup +19.5 ps at SS, nothing to repair, nothing routed; hold
                                        -4.55 ps at FF on the routes (the flow's constraints)
hold stage                   58 min     stopped: DRT-1231 in the router's third pass of the first attempt;
                                        the second attempt could not end within the session
last ECO stage               6 s        no net without wires, the input's extraction kept
fill, GDS                    1 min      on the first ECO stage's database, by hand (see below)
===========================  =========  =====================================================================

Detailed routing
----------------

The router met 30,210 violations after its first pass (30.5 minutes), 3,109 after the second (33.8), 1,875
after the third (18.5), then 38, 4 and 0, and wrote an empty violation report after 1 hour 45 minutes at ten
threads (run 14: 71.2 minutes, with 726 hold buffers from the global routes in place of 828).

First ECO stage
---------------

The stage first ran at 78fa99c, with the slow-wire step already moved to the hold stage. Its repair at SS
read +19.5 ps of setup and found no setup violation, but ``repair_design`` found five slew violations and
put in six buffers and resized a cell, so the stage routed 12 nets again:

.. code-block:: text

   ECO at slow: worst setup slack 19.5 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   ECO: 12 nets to route again

``repair_design`` judges slew there on wire load models, not on the extraction that the session reads, so
its five nets were not known to be slow. The stage was stopped eight minutes into its router, and
a79faaa leaves ``repair_design`` out of it. Run again, the stage found nothing to repair, kept the routed
database and its extraction, and took 8.5 minutes, where run 14's first ECO stage took 50.4.

Hold stage
----------

The skew trim swapped 15 clock buffers of the correlator's line trees to SLVT and took clk_core's registers
from 288.2 to 366.9 ps at SS to 288.2 to 364.6 ps. At FF, three nets had far loads over 288 ps on their
extracted wires and got a BUFx12 each (46 and 47 loads). The hold ECO then put in 81 delay buffers in three
rounds (79, 2 and 0 endpoints under 5 ps), against run 14's 201 and the aim of under 100, and the router
took 166 nets again:

.. code-block:: text

   Hold ECO: 3 buffers on slow wires
   Hold ECO round 1: 79 endpoints under 5.0 ps
   Hold ECO round 2: 2 endpoints under 5.0 ps
   Hold ECO round 3: 0 endpoints under 5.0 ps
   Hold ECO: 81 delay buffers, 0 endpoints still under the margin
   ECO: 166 nets to route again

Its router met 354 violations after its first pass and 102 after the second, and then stopped in the third,
49 minutes into routing, on a pin that no change had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_orbit.u_fix.fix_words\[104\]$_SDFFE_PP0P_/SI does not have access point

The stage kept its input database, as it should, and its second attempt began, with that pin's net routed
again too. A second attempt takes as long as the first, about an hour with its pin access, so it could not end
within the working session, and it was stopped after three minutes.

To run the sign-off's netlist and layout checks on the mended sources all the same, the first ECO stage's
database and extraction were copied under the hold stage's names and that stage's stamp was set by hand, and
make went on with the last ECO stage, fill and GDS. The final database of this run therefore has no hold ECO,
no slow-wire buffers and no skew trim, and is not what the flow makes. On the flow's constraints it reads hold
-4.55 ps at FF (every port's hold 20 ps harder than sign-off's).

Checks on the final database
----------------------------

The final database was made at 06:17 (last ECO stage 6 seconds, since no net lacked wires and the stage kept
its input's extraction; fill and GDS about a minute). Beside the project's checks (``make -k checks`` at two
threads), two ``signoff run --only`` runs judged it, one for the gate-level runs of the bench
(``build/signoff/gatesim``, eight jobs) and one for every other check that needs the netlist or the layout
(``build/signoff/layout``, five jobs). The bench, coverage and mutants ran at RTL level earlier in the session
(17 of 17 at 5c6b189; mutants at 4a11323). Both runs were still going when the session ended, so neither
gave a verdict. What had finished:

==========  ======  =================================
Check       Result  Items
==========  ======  =================================
rebuilt     N/A     no [[rebuilt]] view is listed
frozen      N/A     the configuration freezes nothing
lock        PASS    2 of 2 items passed, 0 s
size        PASS    2 of 2 items passed, 77 s
design      PASS    14 of 14 items passed, 88 s
structure   PASS    6 of 6 items passed, 108 s
antenna     N/A     the kit has no antenna rules
placement   PASS    4 of 4 items passed, 210 s
equiv       PASS    6 of 6 items passed, 267 s
crossings   PASS    8 of 8 items passed, 1053 s
lvs         PASS    7 of 7 items passed, 1155 s
power       PASS    5 of 5 items passed, 1990 s
grid        PASS    7 of 7 items passed, 2101 s
electrical  FAIL    7 of 13 items passed, 2155 s
parasitics  PASS    3 of 3 items passed, 2161 s
corners     PASS    11 of 11 items passed, 2164 s
slack       FAIL    40 of 42 items passed, 2165 s
==========  ======  =================================

The two failing checks, in the sign-off's words:

.. code-block:: text

   fail slew/func/SS: 108 pins over; worst _141893_/A 0.3655 ns (at most 0.32)
   fail slew/func/FF: 93 pins over; worst _102666_/A2 0.3742 ns (at most 0.32)
   fail hold/func/FF: -0.004548 ns (at least 0), u_fifos.u_ul_write.ram_write[2]$_SDFF_PP0_/QN to
        u_fifos.u_ul_ram2.u_macro/wen_in; 3 of 54809 endpoints miss

Setup passed in both modes at every corner. Both misses are what the stopped hold stage repairs, the hold
misses by its delay buffers and the slow wires by its slew step, which found three nets of 46 and 47 loads at
FF. Whether those three buffers cover all 108 pins at SS was not seen, since the first ECO stage no longer runs
``repair_design`` (a79faaa). The 5 nets that it buffered on wire load models may be among them, so that change
is not yet shown safe. Of the 96 gate-level runs (twelve bench runs on the synthesised and the final netlist,
from three random starts and from all ones), 48 had passed and none had failed when the session ended: config,
divider, fifo, resets, slot and workload on both netlists, and one orbit run on the synthesised netlist. The
slot run holds the case of the uplink word buffer. The cases of the other four mends (orbit, loop_modes,
tracker, loop_write) had not run on a netlist.

The clock figures are of the trees as built, since the skew trim of the stopped hold stage is not in this
database. Besides clk_core's 78.6 ps (80 ps limit), clk_div2 spreads over 103.3 ps at SS, its latest register
at 376.9 ps, and clk_core's latest register is at 366.9 ps against 350. Four tree pins are over 60 ps at SS,
the worst (80.3 ps) at the twin buffer that the slew step put below the FIFO unit's clk_div2 gate. Their cause
was not looked into.

What was not run
----------------

The hold stage (its second attempt), the whole sign-off run, the hand-off views, the sign-off's timing,
electrical, power, IR drop, DRC, routing and goal checks and most of the gate-level runs (they had not
finished), and the ``--release`` run.


