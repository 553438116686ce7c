Run 3: timing repair at placement
=================================

Run 3 is run 2's RTL, synthesized to LVT cells only, with ``repair_timing -setup`` added after detailed placement and LVT, RVT and SLVT
libraries loaded so that the repair can swap threshold voltage. It measured how much the flow recovers on its
own, before any RTL change.

From ``build/run3/place.log``:

.. code-block:: text

   [INFO RSZ-0045] Inserted 163 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 4313 instances: 441 up, 0 up match, 0 down, 3872 VT
   tns max -420135.28
   wns max -440.16
   SLVT cells: 3754 of 123632 (3.0%)

=============  ========  ========
Figure         Run 2     Run 3
=============  ========  ========
WNS (ps)       -617      -440
TNS (ns)       -680      -420
SLVT share     0%        3.0%
=============  ========  ========

Timing repair recovered 177 ps on the worst path, mostly by swapping 3,872 cells to SLVT, and left the same
structures failing. The remaining deficit had to come out of the RTL, as run 2 concluded.
