Runs
====

Every run was made on this machine with the flow in ``flow/`` at the SS corner, 5% OCV and placed parasitics.
Stages after placement have not been run, so hold, overflow and DRC are blank. Area is the standard-cell area
without the macros.

.. csv-table::
   :header: "Run", "Stage reached", "WNS (ps)", "TNS (ns)", "Hold (ps)", "Overflow", "DRC", "Utilization", "Area (um2)"

   "1", "synthesis, 32 taps", "", "", "", "", "", "", "14,996"
   "2", "placement, no timing repair", "-617", "-680", "", "", "", "54%", "15,866"
   "3", "placement, timing repair", "-440", "-420", "", "", "", "54%", "15,918"
   "4", "placement, timing repair", "-381", "-311", "", "", "", "53%", "16,710"
   "5", "placement, timing repair", "-76.7 (bb_clk outputs); clk_core +4.8", "-0.25", "", "", "", "55.1%", "18,854"
   "6", "placement, timing repair", "+3.3", "0", "", "", "", "55.2%", "18,874"

Records: ``run1_first_synthesis.rst``, ``run2_first_placement.rst``, ``run3_timing_repair.rst``,
``run4_pipelined_rtl.rst``, ``run5_wrapped_operators.rst``, ``run6_port_reset.rst``.
