Run 17: the slot count with each downlink beat, laid out with the hold stage's new slew, legalization and skew steps
====================================================================================================================

Run 17 lays out the sources with the loop-hold change, the five mends at the ports and the slot count that now
travels with each downlink beat (b15319f), from synthesis in a fresh clone, towards the sign-off. The run is one
make call a stage group (``make synth``, then ``place``, ``cts_repair``, ``grt``, ``route``, ``eco``,
``eco_hold`` and ``final``) at ``FLOW_THREADS=8`` and ``ROUTE_THREADS=10``. The sign-off (``make signoff
THREADS=13 CHECKS_THREADS=2 SIGNOFF_FLAGS=--record``) was to follow. The clone has ``build/`` as a link to an empty folder in the machine's cache
area. Synthesis and placement ran at b15319f, the trees, repair and global route at f8dd93e, and detailed
routing and the ECO stages at 0183a65.

The flow changes against run 16 came from run 16's figures and from its first ECO stage's database, read again
at SS:

- The clk_div2 and clk_core misses of run 16 were traced to three trees. The configuration unit's clk_div2 tree
  (latest register 376.9 ps at SS) and clk_core's correlator line 0 (366.9 ps) hang three or four buffers
  below their gates, while the uplink's clk_div2 registers come at 273.6 ps. The FIFO unit's clk_div2 gate, an
  ICGx2, drove its root buffer and that buffer's twin 44 um away, and its output reached 79.0 ps. The tree step
  now gives a gate above a twinned root twice its drive (f8dd93e), and the hold stage's skew trim serves
  clk_core, clk_div2 and clk_div4, bounds the late side by the insertion target as well as by the skew, slows
  early branches where insertion allows, and leaves any buffer above a register with under 40 ps of setup slack
  on the side that the swap makes later (9fb2622, 0183a65). On run 16's first ECO database this took clk_core
  to 288.2 to 347.2 ps and clk_div2 to 279.9 to 354.7 ps at SS, and ``make check-clock-tree`` passed on it at
  both corners (clk_div2 skew 70.3 ps at SS).
- The hold stage lists the slow wires at SS as well as at FF (9fb2622). On run 16's first ECO database the list
  at SS added an INVx1 that drove 330 ps into an output port's buffer at SS only, and one more net of 23 loads:
  five nets in all, where FF alone found three. A net with one load gets its buffer at the driver.
- New ECO cells keep a free site on each side in legalization (9fb2622). Run 16's hold-stage router kept 31 M1
  spacing violations from its first pass through its second, where it draws no wire, and stopped on DRT-1231
  in its third.

Stages
------

===========================  =========  =====================================================================
Stage                        Time       Result
===========================  =========  =====================================================================
synthesis                    43 min     122,944 cells (Yosys's count with the 10 macros)
floorplan to placement       13 min
trees, ``scan_en`` tree,     18 min     slew passes of 17 and 0 buffers; no twin below the FIFO unit's
repair                                  clk_div2 gate this time
global route and repair      40 min     734 hold buffers at FF (8 ps); setup +0.41 ps at SS after the last
                                        repair
detailed route               119 min    0 violations, 613,384 um, 43.6 GB at its peak
first ECO stage              10 min     setup +17.6 ps at SS, nothing to repair, nothing routed; hold
                                        -10.1 ps at FF on the routes (the flow's constraints)
hold stage                   not ended  attempts 1 and 2 stopped on DRT-1231 in the router's first pass;
                                        attempt 3 was still routing when the session ended
===========================  =========  =====================================================================

Hold stage
----------

The skew trim read clk_core at 250.4 to 332.5 ps at SS on the trees as built (82.1 ps of skew) and swapped 57
buffers of the correlator's line trees to SLVT, none held for setup, which left 250.4 to 313.7 ps. clk_div2
(281.0 to 343.9 ps) and clk_div4 (298.1 to 325.4 ps) were within their bounds and kept their trees. The list
of slow wires at SS held 13 nets, all buffered. The hold ECO then put in 249 delay buffers in three rounds:

.. code-block:: text

   Hold ECO: 13 buffers on slow wires
   Hold ECO round 1: 239 endpoints under 5.0 ps
   Hold ECO round 2: 9 endpoints under 5.0 ps
   Hold ECO round 3: 1 endpoints under 5.0 ps
   Hold ECO: 249 delay buffers, 1 endpoints still under the margin
   ECO: 514 nets to route again

The first attempt's router stopped at the start of its first pass on a pin that no change touched, and so did
the second, which had that pin's net routed again too:

.. code-block:: text

   [ERROR DRT-1231] Pin u_orbit.u_engine.shown_rate\[0\]\[24\]$_SDFFCE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_uplink.phase_index\[0\]\[9\]$_DFF_P_/SE does not have access point

Both are scan-enable pins of flip-flops. The free site beside each new cell did not prevent the stop, which now
comes in the first pass where run 16's came in the third. Routing one more pin's net each attempt costs about
35 minutes an attempt and does not converge on a known number of pins. The next run has to take the cause out
of the hold stage's routing, for example by routing every net again from its guides, which the sign-off
command's notes (``signoff help closing``, asap7 at 20,000 cells and more) give as 20 minutes on a smaller
block, with slack within 7 ps.

What was not run
----------------

The hold stage's third attempt had not ended when the session did, so there is no final database of run 17.
The last ECO stage, fill and GDS, the whole sign-off run with its gate-level runs, the project's checks, the
hand-off views and the ``--release`` run were not run. The split-word case of the tracker run has passed on
the RTL only.
