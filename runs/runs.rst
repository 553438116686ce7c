Runs
====

Every run was made on this machine with the flow in ``flow/`` at the SS corner and 5% OCV, with placed
parasitics up to run 6 and global-route parasitics where the stage says so. Hold is at FF. A blank is a figure
that the run did not reach. Area is the standard-cell area without the macros.

.. csv-table::
   :header: "Run", "Stage reached", "WNS (ps)", "TNS (ns)", "Hold (ps)", "Overflow", "DRC", "Utilization", "Area (um2)"

   "1", "synthesis, 32 taps", "", "", "", "", "", "", "14,996"
   "2", "placement, no timing repair", "-617", "-680", "", "", "", "54%", "15,866"
   "3", "placement, timing repair", "-440", "-420", "", "", "", "54%", "15,918"
   "4", "placement, timing repair", "-381", "-311", "", "", "", "53%", "16,710"
   "5", "placement, timing repair", "-76.7 (bb_clk outputs); clk_core +4.8", "-0.25", "", "", "", "55.1%", "18,854"
   "6", "placement, timing repair", "+3.3", "0", "", "", "", "55.2%", "18,874"
   "7", "clock trees; stopped at global routing", "-47.8 (placement)", "-15.4", "", "", "", "54%", ""
   "8", "global route; detailed routing stopped (DRT-0255)", "-27.7 (scan_en paths)", "-14.8", "+2.3 (after the tree)", "0", "", "56%", "19,520 (with hold buffers)"
   "9", "detailed route, GDS; sign-off before ECO", "+25.2 (sign-off, func SS)", "0", "-13.9 (sign-off, FF)", "0", "0 (router), drc passes", "55%", "19,450 (with hold buffers)"
   "10", "closing run: GDS, views, whole sign-off; ECO abandoned (DRT-1231)", "-4.5 (sign-off, func SS, scan_en)", "-0.04", "-12.8 (sign-off, FF)", "0", "0 (router), drc passes", "55.4%", "19,249 (with hold buffers)"
   "11", "run 10 carried through five routed ECO stages; GDS, views, whole sign-off", "+12.9 (sign-off, func SS)", "0", "-0.4 (sign-off, FF, 2 endpoints)", "0", "0 (router), drc and lvs pass", "55.4%", "19,261 (with hold buffers)"
   "12", "make signoff from a fresh clone: clock-path slew steps, hold ECO reordered; GDS, views, whole sign-off", "+8.1 (sign-off, func SS)", "0", "-0.63 (sign-off, FF, 5 endpoints)", "0", "0 (router), drc and lvs pass", "55.4%", "19,251 (with hold buffers)"
   "13", "run 12's routed database through the ECO stages again (hold margin in ps, slow wires buffered); GDS, views, whole sign-off: SIGNOFF PASS", "+5.0 (sign-off, func SS)", "0", "+2.15 (sign-off, FF)", "0", "0 (router), drc and lvs pass", "55.5%", "19,278 (with hold buffers)"
   "14", "make from a fresh clone: clock wire model fitted to the global routes, scan_en tree before repair, hold repaired on the global routes; not finished (in the hold ECO stage)", "-8.54 (global route, SS); +33.2 (flow, SS, after the first ECO stage)", "-0.78 (global route)", "-5.19 (flow, FF, after the first ECO stage)", "0", "0 (router)", "56%", "19,647 (with hold buffers, at global route)"
   "15", "make final from a fresh clone of the sources with the loop-hold change and the five mends at the ports; hold repaired on the global routes at 13 ps; not finished (in the first ECO stage)", "-3.47 (global route, SS); +19.6 (flow, SS, extracted routes before the first ECO stage)", "-0.05 (global route)", "+12.4 (global route, FF)", "0", "0 (router, empty violation report)", "56%", ""
   "16", "make from a fresh clone of the mended sources; hold margin on the global routes back at 8 ps; routed clean; first ECO stage with nothing to repair; hold stage stopped on DRT-1231; the first ECO stage's database through fill and GDS by hand, sign-off's netlist and layout checks on it", "-2.97 (global route, SS); +19.5 (flow, SS, extracted routes)", "-0.025 (global route)", "-4.55 (flow, FF, extracted routes, no hold ECO)", "0", "0 (router, empty violation report)", "56%", ""
   "17", "make from a fresh clone of b15319f (slot count with each downlink beat); ICG above a twinned root at twice its drive; hold stage with slow wires at SS, padded ECO cells and a two-sided skew trim; routed clean; hold stage stopped twice on DRT-1231, third attempt not ended", "+0.41 (global route, SS); +17.6 (flow, SS, extracted routes)", "", "-10.1 (flow, FF, extracted routes, before the hold stage)", "0", "0 (router, empty violation report)", "56%", ""
   "18", "make from a fresh clone of 146f784 (the tracker's second mend); global-route repair with 20% slew room and 18 ps of hold at the SRAM clock pins; hold stage at sign-off's port hold, 3 ps; routed clean; hold stage with 30 buffers routing every net again", "-9.89 (global route, SS); +26.3 (flow, SS, extracted routes)", "-1.53 (global route)", "-1.72 (flow, FF, extracted routes, before the hold stage)", "0", "0 (router)", "56%", ""
   "19", "make from an empty build folder of 146f784's sources with the clock-tree slew steps (twins within 20 um, nets of two or three buffers resized, tree drivers resized at FF in the hold stage); routed clean; hold stage with 29 delay buffers routing every net again; final database: check-clock-slew passes at SS, TT and FF; sign-off with --record: SIGNOFF PASS", "+29.26 (sign-off, func SS)", "0", "+0.82 (sign-off, FF)", "0", "0 (router)", "57.5%", ""

Records: ``run1_first_synthesis.rst``, ``run2_first_placement.rst``, ``run3_timing_repair.rst``,
``run4_pipelined_rtl.rst``, ``run5_wrapped_operators.rst``, ``run6_port_reset.rst``, ``run7_clock_trees.rst``,
``run8_routing.rst``, ``run9_routed.rst``, ``run10_closing.rst``, ``run11_eco.rst``, ``run12_closing.rst``, ``run13_eco.rst``, ``run14_closing.rst``, ``run15_rtl_mend.rst``,
``run16_closing.rst``, ``run17_closing.rst``, ``run18_closing.rst``, ``run19_closing.rst``.
