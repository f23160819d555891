First placement of the top
==========================

The top was taken from the floorplan to detailed placement with a stand-in netlist (port registers, eight staging SRAMs behind their wrappers, payload registers at both ends, an AHB toggle bridge, no lookup queues) and a stand-in slice abstract with a typical view only. Synthesis gave 7,913 cells and 3,047 registers. Placement ran in about 21 s for all four stages on 4 threads.

Results
-------

Timing is at SS with ideal clocks and placement parasitics. The following table gives the figures.

=============================  ==============================
Figure                         Value
=============================  ==============================
Die                            345.600 x 216.000 um (1.6:1)
Spine and channel              11.880 um each
Worst setup slack              +96.7 ps (limit -62 ps)
Total negative slack           0 ps
Worst hold slack               +20.6 ps
Standard cells                 12,864 (1,928 um2)
Utilization of the free area   16.0%
SLVT share                     1.1%
Scan chains of the top         8, longest 424 flops
Worst spine cut                834 wires at x = 157.5 um
=============================  ==============================

Every floorplan check passed but the spine count.

.. code-block:: text

   spine cuts (x um:wires): 51.0:567 71.5:602 92.0:583 112.0:603 132.5:644 153.0:783 173.0:779 193.5:742 214.0:595 234.0:368 254.5:366 275.0:365
   FAIL spine_wires            834 signal wires at x = 157.5 um (target at most 300 at any cut)

Cause
-----

The wires at the worst cut are mostly the install and read payload buses and their repeaters (rebuffer and load_slew cells). The stand-in takes the read data of the north and south SRAM of each bank into one register, and its east registers follow the NoC pins over the full east edge, so the placer ran both 256-bit buses at spine height, where the only rows between the ends lie. The floorplan runs them over the M6 bands of the north and south slices instead.

Next
----

Once the top RTL exists, the payload registers at both ends are held to the north or south half by region and the channel register is placed in the matching half of the channel. The count must then be taken again. The stand-in figures are estimates, since both the slice view and the staging SRAM view are typical only.
