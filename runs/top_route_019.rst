Spine west end, repeater places and unit labels
===============================================

Runs ``top_route_019`` to ``top_route_019d`` were made from commit 5c34615
with ``make BUILD=build/h_spine FLOW_THREADS=4 top-grt`` and judged at global
route with ``make spine-count`` on the guides. None of them closed the spine,
and none of their flow changes was kept.

1. Cause
========

The unchanged flow gives the figures of run ``top_route_018`` again at
global route: 366 wires at x = 76 um against 300. At that cut the 366 nets
carry 348 distinct signals, because repair splits 18 of them into branches
that cross on their own (six are branches of the synchronized reset). Of the
348 signals, 136 are request lane bits, 56 are responses of the west
slices, 62 belong to the register links and 29 come from other middle pins
of the west slices. Another 76 join logic gates on either side. Among these,
about 40 connect the bridge's initiator logic in the west end with gates at
the die centre, where the centre unit's placement region had taken them
with the link stage, and about 10 cross only for the scan input of a flop on
the other side.

The bands cannot take the excess, because they are nearly full at the same
cut. The following profile comes from the guides of ``top_route_018``.

==================  =====  =====  =====  =====  =====
Cut                 Spine  N near N far  S near S far
==================  =====  =====  =====  =====  =====
x = 76 um           366    209    203    214    202
x = 194 um          266    224    224    232    224
Limit               300    217    217    217    217
==================  =====  =====  =====  =====  =====

At x = 76 um the spine and the four bands hold 1,194 wires against 1,168,
so the excess has to leave the die, not move. Each lane bit crosses there
twice, once in the spine to the west slices and once in a band, where its
repeater at the west end starts the run to the east slices.

2. Attempts
===========

Run ``top_route_019`` put the far repeater of each lane net in the spine
rows beside the bit's west slice pin, so that the band run starts there.
The bands at x = 76 um fell to 146, 176, 172 and 171 tracks, but the spine
rose to 446 wires. Repair now split 64 signals into 134 nets at the cut,
nearly all lane bits, and the router left the spine full rather than climb
into the free bands. Run ``top_route_019c`` added a share of 200 wires over
the first 30 um of the spine, and the router exceeded it by the same
margin.

Runs ``top_route_019a`` and ``top_route_019b`` changed the unit labels. In
``019a`` a cell joins the die centre only if all its labelled neighbours are
there, which took 46 cells out of the centre region and gained 39 ps of
setup, but the count rose to 376. In ``019b`` the centre's fan-in cone also
lost every gate that drives other logic, and the reset gates went west with
it, so the count rose to 378. Run ``top_route_019d`` put one repeater just
past the west end on 211 nets with two or more loads beyond it. The repeats
at the cut grew to 25, because later repair splits the nets again, and
setup fell to -79.4 ps.

3. Results
==========

The following table gives the figures at global route after repair.

==================  ==========  ========  =========  =========  =========  =========
Figure              018 (base)  019a      019b       019        019c       019d
==================  ==========  ========  =========  =========  =========  =========
Spine, x = 76 um    366         376       378        446        442        373
Spine, x = 200 um   95          97        106        91         90         95
Spine, x = 325 um   277         275       288        274        274        281
Worst cut           366 (75.6)  376       378        449 (76.1) 445 (76.1) 373
Bands over 70%      6 of 8      6 of 8    6 of 8     6 of 8     6 of 8     6 of 8
Worst band          75.6%       74.6%     72.7%      74.3%      74.6%      74.3%
Overflow            0 (8,267)   0 (7,218) 0 (7,147)  0 (13,866) 0 (21,767) 0 (9,985)
Setup at SS         -16.1 ps    +23.2 ps  -18.0 ps   -72.1 ps   -84.0 ps   -79.4 ps
Hold at FF          +6.9 ps     +10.2 ps  +10.4 ps   +10.3 ps   +10.3 ps   +10.0 ps
==================  ==========  ========  =========  =========  =========  =========

Overflow is the router's count of tracks over the real capacity, and in
parentheses the tracks over the adjusted capacity of the spine and bands.

4. Not checked
==============

No attempt of this record was routed, because none closed the spine or
the bands. The layout pictures and congestion maps of these runs were not
looked at, and no sign-off class was run. The miss stays open as listed.
