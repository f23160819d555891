First full run of the top
=========================

The top was built from synthesis to GDS at commit 12ff7b1 with
``make FLOW_THREADS=7 top-gds``, on the slice views of the same commit. It
is the first top with a routed database and GDS. The router stops after its
eight passes with violations left, and the flow writes them as faults and
goes on to GDS, so that sign-off lists what is open (run
``top_signoff_001``).

1. Stages
=========

The following table gives the figures after each stage, setup at SS and
hold at SS and FF, in ps. The last row is read after extraction.

==================  ======  ======  =======  =======  ======  ==========
Stage               WNS     TNS     Hold SS  Hold FF  Cells   Area (um2)
==================  ======  ======  =======  =======  ======  ==========
Placement (ideal)   +89.8   0       -11.5             47,334  8,345
Post-tree repair    +51.9   0       -78.3    -56.9    47,871  8,517
Hold repair         +0.4    0       +21.2    +10.0    51,555  8,817
Global route        -147.7  -2,579  -46.2    -66.9    51,555  8,817
Route repair        -36.8   -88     +2.6     -17.2    56,968  9,360
Detailed route      -53.1   -148    -2.0     -14.0    56,968  9,360
Final, extracted    -38.8   -110    +6.0     -7.3     56,968  9,360
==================  ======  ======  =======  =======  ======  ==========

Global route has no overflow. The clock tree puts the top's registers at
552 to 639 ps at SS, the SRAM clock pins at 557 to 577 ps and the slice pins
plus the slice's insertion at 549 to 552 ps.

2. Detailed route
=================

The router left 15,110 violations after eight passes (45,633 after the
first). A longer trial of the same database at 30 passes stood at 13,997
after twelve and was stopped. Two thirds of them lie in 80 x 50 um at the
die centre, where the four slice pin clusters, the command arbiter and the
channel crossing meet.

===================================  ==========
Place                                Violations
===================================  ==========
Die centre, 80 x 50 um               10,099
Spine elsewhere                      2,237
Over the slices                      2,414
End regions                          339
===================================  ==========

By kind, end-of-line keep-out (4,776), shorts (4,353), end-of-line spacing
(1,875) and dead ends (1,795) lead. Extraction finds 1,956 layout faults
(shorts and opens), so the default extraction keeps no parasitics. The flat
timing and the final report read the layout through the router's timing
extraction, which keeps grounded capacitance.

3. Flat timing
==============

``make flat-timing`` timed the routed top with all four slice netlists and
their SPEF, one corner and mode a session (run ``flat_001``).

======  =====  ==================  ==================
Corner  Mode   Setup worst, total  Hold worst, total
======  =====  ==================  ==================
SS      func   -51.0, -217.8 ps    +6.6 ps
SS      shift  -37.3, -37.3 ps     -52.1, -56.3 ps
FF      func   +255.8 ps           -10.1, -10.1 ps
FF      shift  +318.7 ps           -66.3, -356.3 ps
======  =====  ==================  ==================

4. Open
=======

The centre needs fewer wires or more room: the slice interfaces still meet
there, and the command arbiter stands in the same place. The top's timing
misses follow the detours round the full spine. Both are listed in the
sign-off's pending list with the top's figures.
