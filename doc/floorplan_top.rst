=============
Top floorplan
=============

The top level ``cbc_top`` holds the four slices 2x2 around a west-east spine,
the ingress staging SRAMs and the port logic in a west end region, and the
egress staging SRAMs and the NoC master in an east end region. Its own logic
fills the rows of the ends, with the command arbiter and the core reset
synchronizer at the die centre. The spine and the channel carry wires and
repeaters.

1. Outline
==========

The die is a 1.6:1 rectangle whose height is set by the slice abstract. Two
slice rows and the spine make up the height, and the width follows from the
ratio. The core equals the die, so every row runs to the die edge. The
following table gives the outline for slices of 119.016 x 119.340 um (442
rows, an even count, so that every orientation keeps the rails on the row
grid).

================================  ==========================================
Item                              Value
================================  ==========================================
Die and core                      400.896 x 250.560 um (100,449 um2)
Spine between north and south     11.880 um (44 rows)
Channel between west and east     11.880 um
West end width                    75.600 um
East end width                    75.384 um
Macro placement grid              0.432 um (site width and M5 pitch)
================================  ==========================================

The height is 2 x 119.340 + 11.880 = 250.560 um and the width 1.6 x 250.560
= 400.896 um. The east column stands on the macro grid at least 11.664 um
(27 grid steps) east of the west column. Because the slice width is half a
grid step over a grid multiple, the channel comes to 11.880 um. The ends take
what is left after two slice widths and the channel.

2. Macros
=========

The slices stand 2x2 around the spine with their pins on the spine edge. The
following table gives their places (lower left corner of the placed
outline).

===========  =========  ===========  ====================
Instance     Quadrant   Orientation  Origin (um)
===========  =========  ===========  ====================
u_slice0     NW         R0           75.600, 131.220
u_slice1     NE         MY           206.496, 131.220
u_slice2     SW         MX           75.600, 0.000
u_slice3     SE         R180         206.496, 0.000
===========  =========  ===========  ====================

Each end holds two columns of two staging SRAMs (``fakeram_256x128``, 16.72
x 84 um), found by master and by the ``ingress`` or ``egress`` in their
instance names. The outer column is mirrored (MY) and the inner one is not,
so both pin edges face the logic channel between them. The SRAMs stand
2.16 um from the die edges (columns at x = 2.160 and 56.160 um in the west
and 328.320 and 381.888 um in the east, rows at y = 2.160 and 164.400 um),
which leaves a band of about 76 um at spine height in each end for the port
registers. The west logic channel is 37.280 um wide and the east one
36.848 um, measured between SRAM edges.

Halos keep standard cells off the macros: 2.0 um round every SRAM and
0.54 um (two rows) round every slice. Utilization counts the union of the
halos.

3. Pins
=======

Ports are placed by interface on the edge that faces their logic. The
following table gives the ranges along each edge.

=======================================  ======  ====================  ==========
Ports                                    Edge    Range (um)            Layers
=======================================  ======  ====================  ==========
``core_clk``                             west    125.28 (spine)        M4
``lookup0_*``, ``lookup1_*``, reset      west    112.32 to 138.27      M4, M6
``stream_in_*``                          west    139.30 to 249.53      M4, M6
``stream_out_*``                         west    22.08 to 111.29       M4, M6
``noc_*``                                east    7.55 to 240.31        M4, M6
``ahb_*``, ``fab_clk``, ``fab_rst_n``    north   1.02 to 74.53         M5, M7
``scan_*``, ``test_mode``                south   195.17 to 205.98      M5, M7
=======================================  ======  ====================  ==========

The lookup ports sit around the spine, where their wires turn east to the
router. Install data leaves the ingress SRAMs over the north slices and read
data arrives over the south slices, so ``stream_in`` takes the north part
of the west edge and ``stream_out`` the south part. The scan ports leave
through the channel between the south slices. The slice pins lie on the
top's M5 tracks in all four orientations.

4. Routing layers
=================

Top signals route on M2 to M7, with M1 for cell pins only. M8 and M9 carry
power alone. Over a slice, M1 to M5 and M6 outside the reserved bands belong
to the slice. The two bands of 19.904 um (311 tracks each) carry the payload
buses: the install bus (256 data bits and its valid) crosses the north
slices and the read bus (256 data bits, id, last and valid) the south slices.

5. Power grid
=============

The supply is VDD and VSS. The grid runs from the M1 and M2 rails to M9,
where the chip's bumps feed it. The following table gives the straps.

=====  ==========  =========  =========  ==========================================
Layer  Direction   Width um   Pitch um   Use
=====  ==========  =========  =========  ==========================================
M1     horizontal  0.018      row        rails
M2     horizontal  0.018      row        rails
M5     vertical    0.12       5.4        top rows and SRAMs (M4 pins); 21.6 in
                                         the spine beside the slices
M6     horizontal  0.288      10.8       top rows, never over a slice
M7     vertical    0.544      10.8       whole die, lands on the slice M6 pins
M8     horizontal  1.6        21.6       whole die
M9     vertical    1.6        21.6       whole die, grid pins
=====  ==========  =========  =========  ==========================================

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um. M5
feeds the rails of the 12 um channel, where the payload channel stages draw
most, and at a pitch of 10.8 um the channel read 2.02% of static drop (run
``top_signoff_001``), so M5 runs at 5.4 um. In the spine beside the slices
M5 runs at 21.6 um: there every strap stacked vias from the rails through M2
to M4, which cut the spine's horizontal tracks every 5.4 um, while the
spine's few repeaters draw little (runs ``top_route_004`` to
``top_route_008``, record ``runs/top_route_005.rst``). M6 is blocked over
the slices while the grid is built, because the bands have no M6
obstruction in the slice abstract.

6. Placement by unit
====================

The top's registers are held by global placement regions to the end that
the plan gives their unit, and every other cell joins the unit of most of
its neighbours, over nets of up to 32 pins, before the first global
placement. The following table gives the units.

==============  ===========  ==========================================================
Region          Place        Members
==============  ===========  ==========================================================
west_units      west end     lookup router, ingress staging, AHB-Lite slave, fabric
                             reset synchronizer, west port gate
east_units      east end     dispatch, NoC master, egress staging, payload registers,
                             register bridge, statistics, east port gate
centre_units    die centre   command arbiter with the logic in front of its registers,
                             core reset synchronizer
==============  ===========  ==========================================================

The end regions cover every row of their end outside the payload stages.
They hold the first global placement only, and timing-driven placement then
moves cells freely, so that a cell between two units can go to the shorter
side. The centre region is a box in the channel just north of the spine,
25% full, and holds its members until legalization, because the arbiter's
grant closes a loop through all four slices. On the spine rows it added to
the routing violations among the slice pin clusters (run ``top_route_003``). The spine and the channel belong to
no region. The spine is closed to global placement by a blockage, which is
removed with the regions before repair, so that it holds only the repeaters
of spine nets and clock buffers: with the end units' cells on its rows the
router left 16,877 violations there (run ``top_route_004``), and with no
rows at all 1,270 repeaters crowded the channel at the die centre and 911
pins broke the slew limit (run ``top_route_005``).

Each payload bus is registered at its source, in the channel between the
slice columns and at its sink. The bus nets are kept from buffering, and the
stages stand level with the reserved M6 band nearest the spine on their
side, so that the buses run straight over the slices. The following table
gives the stage regions.

==================  ======  =======  ========================================
Region              Side    End      Members
==================  ======  =======  ========================================
install_source      north   west     ``u_payload_engine.u_ingress.link_*``
install_stage       north   channel  ``u_payload_engine.u_ingress_channel_stage``
install_sink        north   east     ``u_payload_engine.u_install_receiver.*``
read_source         south   east     ``u_payload_engine.u_egress.link_*``
read_stage          south   channel  ``u_payload_engine.u_egress_channel_stage``
read_sink           south   west     ``u_payload_engine.u_stream_receiver.*``
==================  ======  =======  ========================================

Each stage region is as tall as its members need at half density in the rows
that the SRAMs leave free. The regions are removed before legalization.

7. Spine wires per cut
======================

The spine offers about 437 long horizontal tracks on M4 and M6, and the plan
bounds every cut at 300 signal wires. A net counts at a vertical cut when its
pins lie on both sides of the cut and its pin box reaches the spine rows.
The following table derives the count from the port widths for the units as
placed. The command bus and its acknowledges meet at the centre, the register
bus runs from the bridge in the east.

=======================================  ===============  ===============
Bundle                                   West half cuts   East half cuts
=======================================  ===============  ===============
Request lanes, 2 x 65, valids            138
Queue fill and slice ready               20
Slice responses, 4 x 32                  128
Merged command bus and acknowledges                       92
Register bus and read data, 4 slices     70               170
Statistics events, 4 x 10                20               40
AHB-Lite slave to bridge                 77
Clock, resets, scan enable, test mode    5                5
**Total**                                **458**          **307**
=======================================  ===============  ===============

The following table gives the count of the placed top (run
``top_route_009``, the same placement as ``top_route_010``) at every twelfth
of the spine.

=========  ======  ======  ======  ======  ======  ======
x (um)     75.6    96.6    117.6   138.1   159.1   180.1
Wires      409     441     406     460     595     642
x (um)     200.6   221.6   242.6   263.1   284.1   305.1
Wires      478     928     802     595     563     472
=========  ======  ======  ======  ======  ======  ======

Every cut carries more than 300 wires, and the worst one, 941 at x = 207.1
um, lies where the east slices begin, beside their pin clusters: the east
slices' command buses into the arbiter (140 wires), the two request lanes
from the lookup router (115), the arbiter's merged link bus (53) and the
register and response read data cross it. With the spine closed to the end
units' cells (section 6), more cuts count the wires of nets whose cells
stand beside the spine. Global route finds room for the excess over the
slices, on M7, the M6 bands and the slices' free M2 to M5 tracks, with one
track of overflow, but it already finds 11% of the die asking for more
than detailed routing can fill, up to 167% over the SE slice beside its pin
cluster.

8. Placed and routed results
============================

The following table gives the top at SS with 5% OCV, 10% on the SRAMs,
38 ps of setup uncertainty, scan flops and clock gates (run
``top_route_010``, sign-off ``top_signoff_004``). Placement figures use
ideal clocks and placement parasitics, the routed ones the extracted
layout.

=============================  ==========================
Figure                         Value
=============================  ==========================
Cells at synthesis             38,347 of the top's own
Registers                      13,469
Standard cells placed          48,837
Utilization of the free area   31.3%
SLVT share, placed             6.5%
Worst setup slack, placed      +10.1 ps
Top scan chains                15, longest 956 flops
Global route overflow          1 track
Router violations, route       17,200
Router markers after the ECO   15,567
Worst setup slack, final       -17.4 ps (flow), -22.4 ps (sign-off)
Worst hold slack, final        -2.8 ps at FF (flow), -19.5 ps (sign-off)
Standard cells, final          61,882, 5.0% SLVT
=============================  ==========================

The ECO stage (``6_3_eco``) repairs timing and limits on the routed
database and routes only the touched nets again. Of its three rounds the
first two brought new router markers and were taken back; the third stands.
Sign-off's worst hold path starts on a net that the router left open, and
about 200 pins break the slew limit on nets through the unfinished regions
(record ``runs/top_route_009.rst``).

The slice and SRAM views rest on typical-only SRAM models, so every figure
here is an estimate.
