Bands beside the channel
========================

Runs ``top_route_020a`` to ``top_route_020`` were made from commit 5c34615
with a change of the top's crossing and stage scripts (``make
BUILD=build/h_spine FLOW_THREADS=4 top-final``). That change was kept on a
side branch, which the repository does not carry, so section 2 describes it
fully enough to remake. A remake from that description is a new run, and
its figures need not equal those of section 3.

1. Cause
========

Six bands of run ``top_route_018`` are over 70% beside the channel, between
x = 185 and 215 um. At x = 194 um the north row holds 448 wires in its two
bands against 434, and the south row 456. The following table gives the
north row's bands at that cut by kind of net (guides of ``top_route_018``).

======================================  ===========  =========
Nets                                    Near band    Far band
======================================  ===========  =========
Install bus                             100          159
Band runs of the east slices' groups    59           55
Legs from the west slices' pins         62           6
Other                                   3            4
Total (limit 217)                       224          224
======================================  ===========  =========

The legs, from the repeater beside a west slice's payload pin to the
channel repeater at band height, are free to take the spine or a band, and
the router put 116 of 160 in a band, while the spine beside the channel
carried 266 of its 300 wires. The band runs alternate between the two bands
of a row, but the router gives the far band the larger part of the payload
bus, so the near band fills first.

2. Fix
======

The change has two parts, both on commit 5c34615. This record kept what
each part did and its values, not its code, so the rules below are written
from those values and a remake takes them as its specification.

Band shares. In ``flow/top/crossing.tcl`` the nets of each row and far end
take the row's two bands in turn (``turn % 2``). With the change, a share
of them goes to the near band (band 1, nearer the spine) and the rest to
the far band: 0.57 in the north row and 0.60 in the south row. Dealing the
jobs in the same order, so that after job k the near band holds the whole
part of k times the share, gives those shares.

Spine legs. The leg of a crossing group is the net between its repeater in
the spine and its channel repeater (``band_<row>_<end>_<n>_run``). In
``flow/top/stage.tcl``, beside the layer rule of the band runs, the legs of
the west slices' payload groups nearest the channel keep to M2 to M5 by the
same hook, so that they run along the spine to the channel: the 20 groups
of each band nearest the channel in the north row and the 26 in the south
row, 184 legs in all. Repair appends a number to a net's name, so the rule
must match the leg names with that number and must not match the band runs
(``band_*_run_band*``). In the first run (``020a``) the rule matched only
the names as the crossing script gives them, so it took no net and only the
shares took effect.

The shares and the leg counts were not derived. They were tried in turn,
one value pair a run (0.57 and 0.57, then 0.5 and 0.6, then 0.57 and 0.6,
with legs of 20 and 20, 14 and 26, then 20 and 26), and the last pair was
kept because it was the first to bring every band under 70%. Section 3
gives each run.

3. Results
==========

The following table gives the figures at global route after repair.

==================  ==========  =============  =============  =============  =============
Figure              018 (base)  020a           020b           020c           020
==================  ==========  =============  =============  =============  =============
Near share, N/S     0.5, 0.5    0.57, 0.57     0.57, 0.57     0.5, 0.6       0.57, 0.6
Spine legs, N/S     0, 0        none applied   20, 20         14, 26         20, 26
Spine, x = 76 um    366         391            391            395            401
Spine, x = 200 um   95          95             99             102            104
Spine, x = 325 um   277         293            291            275            277
Worst cut           366         391            393            397            401
Bands over 70%      6 of 8      4 of 8         2 of 8         3 of 8         0 of 8
Worst band          75.6%       74.0%          71.4%          72.6%          69.8%
Overflow            0 (8,267)   0 (9,288)      0 (9,209)      0 (9,310)      0 (8,200)
Setup at SS         -16.1 ps    -63.2 ps       -46.3 ps       +13.6 ps       -2.8 ps
Hold at FF          +6.9 ps     +10.0 ps       +10.7 ps       +9.9 ps        +10.3 ps
==================  ==========  =============  =============  =============  =============

Run ``top_route_020`` closes every band at global route, so it was routed.
The following table compares it with run ``top_route_018`` after the ECO
stage, with ``make spine-count`` on the routed wires.

=====================  =============  =============
Figure                 top_route_018  top_route_020
=====================  =============  =============
Router violations      0              0
Setup at SS            +12.7 ps       +25.6 ps
Hold at FF             +10.3 ps       +11.0 ps
Cells of the top       60,188         61,818
Spine, x = 76 um       381            408
Spine, die centre      82             90
Spine, x = 325 um      277            277
Worst cut              381            410 (x = 76.6 um)
Bands over 70%         6 of 8         0 of 8
Worst band             76.5%          69.8% (u_slice2, band 1)
=====================  =============  =============

The routed bands lie at 65.2 to 69.8%. Sign-off was run on classes routing
and slack only (``signoff run signoff/cbc_top.toml --only routing,slack -j 4
-D build=build/h_spine --out build/h_spine/so_top_route_020``). Both pass,
with setup +27.3 ps at SS and hold +10.8 ps.

4. Open and unchecked
=====================

The spine's west end gets worse by 27 routed wires, because the band runs
that now take the near band pass the west end beside the lane pairs, and it
stays the open miss. The six band rows of ``signoff/pending`` would fail as
stale on this layout. The layout picture of global route was looked at,
the congestion map was not. Not run: the other sign-off classes (among them
electrical, parasitics, drc and lvs), flat timing and the scan shift check
of the new layout.

5. Decision
===========

The change was not taken into stepping A. It trades the band miss for a
worse spine miss (410 routed wires at the west end against 381), its band
margin of 0.2 points came from four runs of shares, and the rest of the
sign-off of the new layout could not be run before the release. Stepping A
keeps the layout of run ``top_route_018``, and the flow change is not in
the repository's scripts; section 2 describes it. With runs ``top_route_016``
(spine rows closed to cells), ``top_route_019`` (repeater places and unit
labels) and this run, three different attempts stand on record for both
limits, and both stay in ``signoff/pending``.
