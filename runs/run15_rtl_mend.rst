Run 15: the mended RTL laid out anew
====================================

Run 15 lays out the RTL with the loop-hold change and the five mends at the ports (the uplink word buffer, the
time base at manual strobes, the WORD readback, residual pairing after an ``rf_rst_n`` cut, and MANUAL words
taken at the strobe). Release 1.3's database did not survive the move to a new machine, so the mends could not
be made as an ECO on it, and the run starts from synthesis. It is ``make final THREADS=8 FLOW_THREADS=8`` from a
fresh clone at commit 0edb87d, ``build/`` a link to an empty folder in the machine's cache area, the router at
ten threads. Two flow commits came in while it ran, each before the first stage whose key it changes:

- d5399f4 (the clock slew step): the tree stage stopped in its third slew pass with ``invalid command name
  "NULL"``, on a tree net whose driver hangs under a clock gate (the step read the parent's A pin from the gate,
  which has none). The new RTL has a clock gate more than run 14's, for the WORD readback registers. The
  stage was run again from its start.
- 4bfa9f1 (the ECO stages' reports side by side, and the last ECO stage keeping the hold stage's extraction
  when it changes nothing): pulled once global routing had ended and before detailed routing had begun, and
  make started again, so that every stage from the ECO on runs under the keys of that commit.

Stages
------

===========================  =========  =========  ==============================================================
Stage                        Commit     Time       Result
===========================  =========  =========  ==============================================================
synthesis                    0edb87d    41 min     123,066 cells in Yosys's statistics with the 10 SRAM macros (run
                                                   14: 123,189)
floorplan to placement       0edb87d    17 min     setup +20.4 ps at SS and hold -8.06 ps at FF on the
                                                   placement's estimate, before the trees; 54% utilization
trees below the gates        0edb87d    1 min
clock trees                  d5399f4    4.5 min    5 gate buffers; slew passes of 21, 4, 2 and 0 buffers; clk_core
                                                   mean arrival 333.7 ps at SS on the estimate
``scan_en`` tree             d5399f4    3.5 min    1,013 tree buffers and 14 repeaters; -15.6 ps at SS on the
                                                   placement's estimate
repair after the trees       d5399f4    14 min     setup -14.2 ps at SS; 5,406 hold buffers at FF (5 ps margin)
global route and repair      d5399f4    71 min     -4.32 ps at SS after the first route (126 endpoints repaired);
                                                   3,427 hold buffers at FF on the global routes (13 ps margin,
                                                   39 minutes for this repair alone), hold +12.4 ps at FF after
                                                   it; setup -3.47 ps at SS after the last setup repair
===========================  =========  =========  ==============================================================

Hold on the global routes
-------------------------

Hold repair on the global routes now keeps 13 ps of margin in place of 8, from run 14's comparison of global-route
and routed hold (the hold ECO's 5 ps, the 4.8 ps of the 5th percentile and 3 ps to spare). It put in 3,427
buffers (run 14: 726 at 8 ps) and took 39 minutes, since each buffer is routed again incrementally; the whole
global-route stage took 71 minutes against run 14's 27.

Detailed routing
----------------

Detailed routing did not run as one clean stage. To pull 4bfa9f1 between global and detailed routing, make was
stopped and started again once the global-route stamp appeared; the script that did it ended the router's
``/usr/bin/time`` wrapper but not the router under it. Two routers of the same stage therefore ran side by side
from 21:13. The second was ended by the kernel for lack of memory after 29 minutes (30.7 GB at that point), and
its make stopped with it. The first ran to its end alone and wrote ``8_route.odb`` and an empty
``8_route_drc.rpt`` at 23:17, after 2 hours 4 minutes (run 14: 71.2 minutes), with the machine's memory at 43
to 45 of 47 GB while testbench builds ran beside it. Both sessions wrote to the same log, so the router's
own log and peak figures are lost; the stage time above is the first process's. The route stamp was set by
hand for that database, which the stage's recipe made from the same inputs under the same key, and make went
on from the first ECO stage at 23:28.

First ECO stage
---------------

On the extracted routes the flow read setup at SS +19.6 ps on its own constraints (run 14: the same stage read
+33.2 ps after its repair). The slow-wire step buffered six nets whose far loads were over 288 ps at SS (a
BUFx2, a BUFx4, a BUFx6f and three BUFx12 on 3 to 62 loads), and setup repair found nothing to do.
It routes 12 nets again (run 14: 28). The router met 289 violations after its first pass (run 14: 536) and was
in its later passes, 42 minutes into the stage, when this record was written.

What was not run
----------------

The run ends with the session, in its first ECO stage. The hold stage (skew trim and hold ECO), the last ECO
stage, fill, GDS, the views, the project's checks, the sign-off with its gate-level runs of the bench, the
``--release`` run and the layout picture were not run, so there is no verdict, no hold figure on the routed
database and no answer yet to whether the 13 ps margin keeps the hold ECO under 100 buffers. The mutant check
last ran at 6594364 (29 of 30 and 19 of 20 caught); the two bench commits after it were checked with the bench
alone at RTL level.
