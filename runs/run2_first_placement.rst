Run 2: first placement
======================

Run 2 took the full RTL with ``CORR_TAPS`` = 16 through synthesis, floorplan, power grid, scan-flop swap and
timing-driven placement (``make place FLOW_BUILD=build/run2``), with ``repair_design`` but no timing repair.
It decided the outline and showed where the RTL was too deep for 1105.92 MHz.

From ``build/run2/floorplan.log`` and ``build/run2/place.log``:

.. code-block:: text

   Die 209.898 x 175.230 um, core 207.738 x 173.070 um, utilization 52.9%
   [INFO GPL-0019] Utilization:                    54.929 %
   tns max -680232.94
   wns max -617.13

The worst endpoints, grouped by unit from the placed database (before timing repair, SS, 5% OCV):

=========================  =========  ==========  ===================================================
Group                      Endpoints  Worst (ps)  Cause
=========================  =========  ==========  ===================================================
uplink Farrow filters      376        -617        partial products and the carry-propagate add of a
                                                  Horner step in one stage
downlink derotator         329        -551        shared phase accumulator and rotator stages
downlink peak search       327                    the core reset's buffer tree, about 1 ns
uplink word latch          299                    reset tree and take-enable fan-out
orbit engine               256        -593        loop update read straight from clk_core residuals
slot controller queues     384        -220        pop from the uplink plus queue logic, reset tree
baseband outputs           4          -139        ``rst_core`` gating from a clk_core flop to a bb_clk
                                                  output
=========================  =========  ==========  ===================================================

The fixes went into the RTL before run 4: Horner, history, rotator and phase-step stages split into
partial-product and sum stages (``ROTATOR_LATENCY`` 4 to 6, downlink latency 12 cycles of the 16 allowed),
residuals copied into clk_div4 flops before the loop arithmetic, the queue's next state precomputed for pop and
no pop, the core reset copied once per unit in ``u_clocks`` (every copy releases on the same edge), and the
baseband port gating released by its own reset synchronizer on clk_div2.
