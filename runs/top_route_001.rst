Top from the clock tree to global route
=======================================

The top stages behind placement were run on the placed top of commit
321749e with the routed slice's views (run ``h17``, stages of commit
41a0efc). The top does not route: global route stops on overflow in the
spine, so detailed route, GDS and the top's sign-off were not run on the
real floorplan.

1. Stages
=========

The following table gives the figures after each stage, at SS with OCV and
uncertainty, hold at SS and FF. Times are in ps.

==================  ======  ======  =======  =======  ======  ==========
Stage               WNS     TNS     Hold SS  Hold FF  Cells   Area (um2)
==================  ======  ======  =======  =======  ======  ==========
Placement (ideal)   +78.3   0       -11.3             56,596  9,903
Tree as built       -253.8  -1,324  -160.8   -98.1    58,374  10,209
Post-tree repair    +44.4   0       -77.1    -75.8    58,764  10,118
Hold repair         +1.8    0       +23.3    +5.7     63,564  10,506
Global route        stop                              63,564  10,506
==================  ======  ======  =======  =======  ======  ==========

Global route stopped with 12,165 tracks of overflow (GRT-0116).

The tree puts the top's 15,508 registers at 439 to 460 ps at SS, the eight
SRAM clock pins at 442 to 449 ps and the slice pins plus the slice's own
insertion at 446 ps. The fabric clock's tree is not confined to the register
block, because placement put part of the AHB front end in the north channel.

2. Cause
========

The overflow lies in the spine, in the slice pin clusters near the die
centre, and over the slices next to the spine, as horizontal demand on M2,
M4 and M6. It is the same demand that the floorplan check counts as spine
wires (891 at the worst cut against 300). A layer adjustment of 0 was the
best setting (10,646 to 12,165 tracks); 0.25 gave 158,000.

Trials outside the flow, with only the spine widened, routed globally
without overflow at 88 and 132 rows (23.8 and 35.6 um). Both break the
specification's bound of 12 um on the channels between slices, and the
132-row trial still left 2,177 violations after 30 minutes of detailed
routing, most at the slice pin clusters.

A further trial held the lookup router in a 180 um region of the spine at
the die centre, as the plan places it. The router's 3,382 cells then filled
the spine there, the worst cut rose to 3,385 wires and placed setup fell to
-65.6 ps, so the trial was dropped.

3. Open
=======

The spine needs fewer wires, which means a smaller lookup router or one
that is partly moved into the slices, or narrower slice interfaces. This is
an RTL change with its own review. Until then the top has no routed
database, no GDS and no sign-off beyond placement and the early run.
