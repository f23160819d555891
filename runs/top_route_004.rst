Top with the command arbiter in the channel
===========================================

The first full run (``top_route_003``) and its sign-off
(``top_signoff_001``) called for five changes, which this run carries, from
synthesis to GDS with ``make FLOW_THREADS=7 top-gds`` in a build folder of
its own:

- The command arbiter and the core reset synchronizer stand in the channel
  just north of the spine, because on the spine rows they added to the
  routing violations among the slice pin clusters.
- M5 straps at 5.4 um in place of 10.8 um, because the channel stages read
  2.02% of static drop against 2%.
- A buffer between each top chain's last flop and its ``scan_out`` port,
  because sign-off found ``scan_out[4]`` on a functional net.
- The reset port budgets counted from the mean clock arrival, as every other
  port budget, because sign-off read them 457 to 557 ps early.
- Up to twelve router passes in place of eight.

1. Stages
=========

The following table gives the figures after each stage, setup at SS and
hold at SS and FF, in ps.

==================  ======  ======  =======  =======  ======  ==========
Stage               WNS     TNS     Hold SS  Hold FF  Cells   Area (um2)
==================  ======  ======  =======  =======  ======  ==========
Placement (ideal)   +41.6   0       -2.1              47,742  8,358
Post-tree repair    +36.2   0       -68.9    -51.1    47,967  8,628
Hold repair         +23.0   0       +26.6    +10.0    53,010  9,035
Global route        -229.1  -125,880 -43.5   -52.9    53,010  9,035
Route repair        -72.4   -474    +11.8    +1.3     57,235  9,543
Detailed route      -85.6   -879    +10.1    -0.2     57,235  9,543
Final, extracted    -25.5   -31     +22.4    -4.4     57,235  9,543
==================  ======  ======  =======  =======  ======  ==========

Global route has no overflow. The reset ports, now counted from the mean
clock arrival, make the reset paths to the handshake outputs the worst at
global route. The tree puts the top's registers at 495 to 568 ps at SS, the
SRAM clock pins at 506 to 524 ps and the slice pins plus the slice's
insertion at 491 ps.

2. Detailed route
=================

The router stopped at its time limit after seven passes, with 16,877
violations (57,161 after the first). The die centre holds fewer of them than
in ``top_route_003`` and the rest of the spine more.

===================================  ==========  ===============
Place                                Violations  top_route_003
===================================  ==========  ===============
Die centre, 80 x 50 um               7,980       10,099
Spine elsewhere                      5,862       2,237
Over the slices                      2,702       2,414
End regions                          312         339
===================================  ==========  ===============

3. Flat timing
==============

``make flat-timing`` timed the routed top with all four slice netlists and
their SPEF, one corner and mode a session (run ``flat_002``). Across both
levels the registers' clock arrives at 421 to 568 ps at SS, 147 ps apart.

======  =====  ====================  ==================
Corner  Mode   Setup worst, total    Hold worst, total
======  =====  ====================  ==================
SS      func   -140.5, -32,556 ps    +21.3 ps
SS      shift  -200.2, -66,054 ps    +21.3 ps
FF      func   +202.8 ps             -4.4, -4.4 ps
FF      shift  +321.6 ps             -4.4, -4.4 ps
======  =====  ====================  ==================

The setup misses are the reset ports' paths into the slices' registers,
bounded by one core period from the port. Counted from the mean clock
arrival, as sign-off asks, the reset reaches the far slices' registers
140 ps late at SS, through the synchronizer's clear and the reset tree. The
hold miss is a payload bus register pair, whose net is kept from buffering,
so hold repair cannot reach it.

4. Open
=======

The die centre and the spine still hold the router's violations, and the
reset tree is too slow for the one-period bound from the reset ports. Both
are listed in the sign-off's pending list with the top's figures
(run ``top_signoff_002``).
