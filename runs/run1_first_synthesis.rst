Run 1: first synthesis and the correlator length
================================================

The first full synthesis took the complete RTL through the flow's synthesis stage (``make synth``, Yosys with
``read_slang``, ``SYNTH_ARGS = -noabc``, an empty adder map, LVT and RVT cells, the WC corner) with the planned
``CORR_TAPS`` of 32.

Result
------

From ``build/run1/1_synth_stat.txt``:

.. code-block:: text

   116323 1.86E+04 cells
    16662 4.86E+03   DFFHQNx1_ASAP7_75t_L
        8  2.2E+03   fakeregfile_128x64
        2 1.38E+03   fakeram_256x64
   Chip area for module '\maloja_pce': 18646.707060

==============================  ===========  ============
Figure                          Plan         Run 1
==============================  ===========  ============
cells                           50,000       116,323
of which buffers                             10,026
of which inverters                           13,130
flip-flops                      about 4,500  16,662
standard-cell area (um2)        5,700        14,996
==============================  ===========  ============

The unit syntheses made while the units were written (Yosys with ABC, RVT, SS, no buffering) show where the
cells are:

==================  ===========  ================  ==================================================
Unit                Plan         Unit synthesis    Main cost
==================  ===========  ================  ==================================================
uplink corrector    11,000       28,352            two full-width Farrow filters and the rotator at one
                                                   sample per cycle, about 3,300 partial-product bits
downlink tracker    16,000       27,396            correlator delay lines and adder trees (about 350
                                                   cells a tap), derotator
orbit propagator    10,000       19,021            2,891 flops of snapshot, words and fix, 112-bit
                                                   accumulator
configuration       4,500        8,192             32-word payload buffer
slot controller     2,500        2,529
sample FIFOs        5,000        4,256
clocks and resets   1,000        38
==================  ===========  ================  ==================================================

Every ASAP7 flip-flop without a scan twin has only a QN output, so each flop brings an inverter, and there is
no enable flop, so each held register brings a multiplexer. These two effects alone account for about 30,000
cells that the plan's estimate did not carry.

Decision
--------

The architecture sets ``CORR_TAPS`` to bring the block nearest 50,000 cells and resizes no other unit. Every
allowed length leaves the block far above 50,000, so ``CORR_TAPS`` is set to 16, the smallest allowed length
(about 5,600 cells fewer). The overrun stays within the specification's ceiling of 100,000 planned cells and
1.5 times that at synthesis, and it is carried into the floorplan: the outline is sized from the scan netlist of
run 2.
