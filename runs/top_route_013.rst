Band runs off the spine
=======================

Runs ``top_route_013`` (commit 7d679cf with BUFx12f band repeaters) and
``top_route_014`` (commit 8d6628a) followed the slews of run
``top_route_012``, whose every pin over the limit was the input of a band
repeater. Both ran ``make BUILD=build/h_top FLOW_THREADS=4 top-gds``, and
their layouts were copied to ``build/h_top/r013`` and ``build/h_top/r014``.
Spine and band counts are from ``make spine-count`` on the routed database
(``SPINE_DB=.../6_2_route.odb``). No sign-off check was run on either.

1. Stronger band repeaters
==========================

With BUFx12f in place of BUFx4 the flow's final report still had 43 pins
over the slew limit (worst 441 ps at ``band_south_west_286_far2101/A``).
The routed wires showed why: 68 of the 228 band runs of the west-going
group left the bands and ran along the spine to the west end on M2 and M4,
whose resistance per micron is two to four times that of M6. From a
repeater in the spine to one at band height in the west end, the path along
the spine and then up the end is as short as the path up over the slice
and along the band, and the spine was already over its share at the west
end, so the router took both. The same runs put the routed spine at 454
wires at x = 75.6 um, 160 at the die centre and 315 at the east end.

2. Spine M6 closed, band runs on M6 and M7
==========================================

The router now has no M6 in the spine, and the band runs keep to M6 and M7
in every stage that routes (the layout hook ``keep_net_layers``), so that a
band run can leave its slice pins only by rising on M7. None of them took
the spine in run ``top_route_014``.

The following table gives the routed figures (the flow's own after the ECO
stage, setup at SS and hold at FF).

======================  ==============  ==============  ==============
Figure                  top_route_012   top_route_013   top_route_014
======================  ==============  ==============  ==============
Router violations       0               0               0
Setup (flow)            +23.1 ps        +30.4 ps        +39.5 ps
Hold at FF (flow)       +10.0 ps        +10.5 ps        +5.8 ps
Slew pins over (flow)   69              43              22
Spine, west end         448             454             424
Spine, die centre       151             160             118
Spine, east end         308             315             304
Bands over 70%          1 of 8 (72.9%)  1 of 8 (70.3%)  5 of 8 (73.2%)
======================  ==============  ==============  ==============

The 22 pins left were the inputs of repeaters at the end of the longest
runs, 269 um at the median and up to 367 um, which even a BUFx12f does not
drive within 320 ps. Run ``top_route_015`` adds a repeater in the channel.
