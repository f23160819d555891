First synthesis of the slice
============================

The slice RTL as it stood in the working tree (all units present, not yet committed) was synthesized at SS with LVT and SLVT cells, registers kept under their RTL names and polarity, and the flow constraints. Synthesis took 8 s on 4 threads.

Results
-------

The following table gives the figures from the synthesis report and the floorplan that was derived from them.

===============================  =======================
Figure                           Value
===============================  =======================
Cells                            17,996
Registers                        6,206
Clock gates                      91
Standard-cell area               2,830.5 um2
Slice outline                    119.664 x 105.300 um
Start utilization                45.9%
Allocator and tag channels       21.140 um and 31.644 um
Reserved M6 tracks               548 of 1,646
===============================  =======================

The floorplan report reads:

.. code-block:: text

   cell_area                      2830.5 um2
   core                          119.664 x 105.300 um
   start_utilization                45.9 %

Diagnosis
---------

The cell area is 18% above the 2,400 um2 that the planned outline of 116 x 102 um assumed, so the outline follows the measured area at 46% and grows by 3.7 um in width and 3.3 um in height. The aspect of the plan is kept. The top's die and end regions, which were sized for 116 x 102 um slices, must take the new size until RTL freeze.

The worst path that synthesis estimates runs from ``rst_n`` through its fan-out, which synthesis leaves unbuffered. Placement buffers that net, so it is no fault of the RTL.

Unchecked
---------

The outline rests on synthesis of RTL that was still changing. Sign-off's early run was not made, because the slice has no design description yet.
