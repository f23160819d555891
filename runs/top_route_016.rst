Spine west end, chain ports and payload control nets
====================================================

Runs ``top_route_016`` to ``top_route_018`` (commits badb174 and 1b56ef9,
``make BUILD=build/h_top top-gds``) followed the open items of run
``top_route_015``: the spine's west end, the floorplan check, the bands and
the last slew pins. Run ``top_route_018`` is the layout of this revision
that was signed off by class (``build/h_top/r018``, record section 3).

1. Spine west end
=================

The routed spine carries 393 wires at x = 75.6 um in run ``top_route_015``
and stays over 300 up to x = 100 um, beside the west slices' lookup groups.
At the worst cut the router's spine count groups them as follows (run
``top_route_016``):

.. code-block:: text

   worst cut x = 75.600 um, 421 wires, by group:
        98  u_lookup_router.g_t0 -> 2 groups
        74  logic -> logic
        31  u_slice0/rsp_data -> u_lookup_router.g_collect
        31  u_slice2/rsp_data -> u_lookup_router.g_collect
        28  u_reg_stage -> u_reg_block.g_slice_link

The request lanes (130 with their inverters), the two west slices'
responses (62), the five register links (50), the events (20) and the queue,
ready and valid bits (14) already make about 276 wires that must enter the
spine at its west end, before clock, reset and test, and before the
repeaters and west end logic beside the pins. Run ``top_route_016`` closed
the spine rows beside the lookup groups (x = 75.6 to 128.0 um) to every
cell but the taps. The count rose to 421, because the repeaters went to the
west end and the nets from them run the whole way, so the blockage was
taken out again. The miss stays open; moving wires off the west end needs a
change of the plan, such as the register links over a band or the lookup
group spread along more of the slice edge.

2. Floorplan check and control nets
===================================

The floorplan check wants every test port on the south edge, and run
``top_route_015`` had the north slices' chain ports on the north edge. All
72 slice chain ports now stand on the south edge below their column and
reach the north slices' pins across the spine on M7, and the floorplan check
passes but for the listed spine item. The legs from the spine repeaters to
the channel are no longer kept to M6 and M7, so the router may share them
between the spine and the bands.

Run ``top_route_017`` left five pins over the slew limit, at up to 469 ps,
all on the net of ``u_ingress_channel_stage.out_control[0]``, which the
placement kept from buffering with the payload bus although it drives nine
gates in the east end. Stage nets that reach logic gates now stay open to
repair (13 in the install bus, 6 in the read bus), and run
``top_route_018`` has no pin over a limit.

3. Runs and sign-off
====================

The following table gives the flow's own figures after the ECO stage and
the routed counts of ``make spine-count``.

=====================  =============  =============  =============  =============
Figure                 top_route_015  top_route_016  top_route_017  top_route_018
=====================  =============  =============  =============  =============
Router violations      0              0              0              0
Setup at SS            +18.3 ps       +31.5 ps       +27.0 ps       +12.7 ps
Hold at FF             +6.1 ps        +5.7 ps        +10.8 ps       +10.3 ps
Slew pins over         3              5              5              0
Cells of the top       70,729         60,697         58,125         60,188
Spine, west end        393            421            421            380
Spine, die centre      64             74             78             82
Spine, east end        279            275            277            277
Bands over 70%         7 of 8         6 of 8         6 of 8         6 of 8
Worst band             77.5%          75.9%          75.2%          76.5%
=====================  =============  =============  =============  =============

Run ``top_route_018`` was checked by class, each in a folder of its own:
``signoff run signoff/cbc_top.toml --only
routing,parasitics,slack,electrical,clocks,antenna -j 4 -D
build=build/h_top/r018 --out build/h_top/so_r018_timing`` and ``--only
drc,lvs`` into ``build/h_top/so_r018_decks``.

The following table gives the results.

=============  =======  =========================================================
Check          Verdict  Figure
=============  =======  =========================================================
routing        pass     no open, short or rule break (stale pending row)
parasitics     pass     every loaded net extracted (stale pending row)
slack          pass     setup +4.7 ps at SS in func, hold +10.5 ps at FF, both
                        modes at SS, TT and FF (stale pending rows)
electrical     pass     no slew or capacitance pin over (stale pending rows)
clocks         pass     latency 481 ps, skew 40 ps, clock slew 35 ps
antenna        n/a      the kit has no antenna rules
lvs            fail     shorts and opens pass (stale pending rows); wells 1,488
                        n-wells without a tap at x = 266.004 um, the east slices
drc            open     1,900 M4.W.3 markers, all over the slices (below)
flat timing    pass     run ``flat_007``: SS func setup +23.8 ps, hold +24.7 ps;
                        SS shift setup +72.2 ps; FF hold +8.5 ps in both modes
=============  =======  =========================================================

Every M4.W.3 marker lies over a slice, at the M4 landing pads (0.216 x
0.096 um) of the slice's M4 to M5 via arrays over its SRAM supply pins; one
pair at slice x = 117.342 to 117.558 um repeats every 0.768 um. A pad 0.096
um high is twice M4's minimum width, which the rule forbids. The slice's
own DRC windows did not land on them, and the top's markers of this rule in
run ``top_signoff_004`` were of the same kind. The fix belongs to the slice
grid.

Sign-off's setup slack (+4.7 ps, from the port ``stream_out_tready`` into
``u_stream_receiver.u_buffer.count[2]``) is 8.0 ps below the flow's own
(+12.7 ps), where hold agreed within 1.1 ps (``doc/flow.rst`` section 14). The ECO
stage aims setup at 5 ps, which this spread would overrun on a layout that
ends at the margin; it was not changed in this run. Flat timing (run
``flat_007``) was made with the scripts of ``make flat-timing`` on the
copy of the layout, as in run ``flat_006``.

Not run: the function checks, equivalence, crossings, placement, grid,
frozen, rebuilt, levels and the whole sign-off. Power and IR drop are in
the last section where they ran.
