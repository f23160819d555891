Band runs split in the channel, sign-off by class
=================================================

Run ``top_route_015`` (the flow of commit 8d6628a with a third band
repeater, ``make BUILD=build/h_top FLOW_THREADS=8 top-gds``) gave every
crossing net a repeater in the channel at the height of its band, between
the one next to the slice pins and the one at the far end. The rise over
the pin's slice and the run over the other column's slice are then each
about 150 um or less, against a median of 269 um and up to 367 um in run
``top_route_014``. The layout was copied to ``build/h_top/r015``, and its
checks were run there by class:

- ``signoff run signoff/cbc_top.toml --only routing,parasitics,slack,electrical,clocks -j 4 -D build=build/h_top/r015 --out build/h_top/so_r015_timing``
- ``signoff run signoff/cbc_top.toml --only drc,lvs -j 4 -D build=build/h_top/r015 --out build/h_top/so_r015_decks``
- flat timing with the scripts of ``make flat-timing`` on the same
  database, in ``build/h_top/r015/flat`` (run ``flat_006``), because the
  copy has no stamps and make would have rebuilt the slice there
- ``make spine-count SPINE_DB=build/h_top/r015/cbc_top/6_2_route.odb``
- ``make top-hold-spread HOLD_SIGNOFF=build/h_top/so_r015_timing``

1. Layout
=========

Detailed route ended with no violation, and the ECO stage kept two rounds:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 18.264, total 0.000, hold slack
   6.084, pins at or over limits 15.
   [WARNING RCX-0952] 3 pin(s) are past their library's limit of slew or
   load (3 when the repair began), the worst by 11 %: _44994_/C.

The three pins are on one net, the inverted output of
``u_stream_receiver.u_buffer.write_ptr[2]``, whose loads stand in the read
sink's region. No band repeater is over its limit any more.

The repair at global route cost more than before: to mend 38.7 ps of
setup and 14.9 ps of hold at FF it put in 8,716 buffers and 5,299 hold
buffers, which took the top from 55,136 to 69,942 cells and SLVT from 3.8%
to 8.3%. Run ``top_route_014`` had needed 3,829 cells there.

2. Sign-off and flat timing
===========================

The following table gives the results of the checks that were run.

=================  =======  ==================================================
Check              Verdict  Figure
=================  =======  ==================================================
routing            pass     no open, short or rule break (stale pending row)
parasitics         pass     every loaded net extracted (stale pending row)
slack              pass     setup +23.2 ps, hold +5.0 ps (stale pending rows)
clocks             pass     latency, skew and clock slew within their limits
electrical         fail     3 slew pins at SS in both modes, 350.2 ps against
                            320 ps; capacitance passes (stale pending row)
lvs                fail     shorts and opens pass (stale pending rows); wells
                            1,488 n-wells without a tap, at x = 266.004 um
drc                open     1,978 M4.W.3 markers, all over the slices, at the
                            slice's M4 via pads (record ``top_route_016``)
flat timing        pass     SS func setup +18.9 ps, hold +21.2 ps; SS shift
                            setup +123.1 ps; FF hold +6.1 ps in both modes
=================  =======  ==================================================

The well item now fails on the east slices, whose full-width rows are
centred at x = 266.004 um, although neither copy there is mirrored in x
(``u_slice1`` R0, ``u_slice3`` MX), and it passes on the west copies in the
same two orientations. The fault follows the column and not the
orientation, so the pending row's reason (the copies mirrored in x) no
longer holds, while its cause, a fault of the check, does.

3. Spine and bands
==================

The routed spine carries 64 wires at the die centre, 279 at its east end
and 393 at its west end, where the west slices' lookup groups, the
register links and the events enter from the west end region (the cuts
from x = 75.6 to about 110 um are over 300). Seven of the eight bands are
over 70% at the channel, up to 77.5% (``u_slice2`` band 2 at x = 194.6
um): there every band carries its half of the payload bus, the crossing
nets of the far column and the rise of its own slice's crossing nets to the
channel repeaters.

The following table compares the runs of this revision with the first pass
(sign-off figures where a check ran, else the flow's own, marked).

======================  =============  =============  =============  =============
Figure                  top_route_010  top_route_012  top_route_014  top_route_015
======================  =============  =============  =============  =============
Router markers          15,567         0              0              0
Setup, worst corner     -22.4 ps       +27.8 ps       +39.5 (flow)   +23.2 ps
Hold, worst corner      -19.5 ps       +5.3 ps        +5.8 (flow)    +5.0 ps at FF
Slew pins over, SS      198            79             22 (flow)      3
Spine, worst cut        941 (placed)   448            424            393
Spine, die centre       478 (placed)   151            118            64
Bands over 70%          n/a            1 of 8         5 of 8         7 of 8
Cells of the top        61,882         58,510         59,300         70,729
======================  =============  =============  =============  =============

4. Hold spread
==============

On the twenty worst hold paths of each mode, the flow's own extraction
reads hold 0.9 ps better than sign-off on average and at most 2.9 ps (func)
and 3.2 ps (shift) better. On run ``top_route_012`` the largest spread was
4.9 ps. ``doc/flow.rst`` section 14 sets the ECO stage's hold margin from
these.

5. Not run
==========

The function checks, equivalence, crossings, IR drop, antenna, placement,
grid, power, frozen, rebuilt, levels and the whole sign-off were not run on
this layout. The levels check needs the slice's own whole run on the GDS in
``build/h_top/r015/cbc_slice``, which was not made.
