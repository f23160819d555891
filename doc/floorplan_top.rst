=============
Top floorplan
=============

The top level ``cbc_top`` holds the four slices 2x2 around a west-east spine,
the ingress staging SRAMs and the port logic in a west end region, and the
egress staging SRAMs and the NoC master in an east end region. Its own logic
fills the rows of the ends, the spine and the channel between the slice
columns.

1. Outline
==========

The die is a 1.6:1 rectangle whose height is set by the slice abstract. Two
slice rows and the spine make up the height, and the width follows from the
ratio. The core equals the die, so every row runs to the die edge. The
following table gives the outline for slices of 124.200 x 109.620 um (406
rows, an even count, so that every orientation keeps the rails on the row
grid).

================================  ==========================================
Item                              Value
================================  ==========================================
Die and core                      369.792 x 231.120 um (85,466 um2)
Spine between north and south     11.880 um (44 rows)
Channel between west and east     11.880 um
West end width                    54.864 um
East end width                    54.648 um
Macro placement grid              0.432 um (site width and M5 pitch)
================================  ==========================================

The height is 2 x 109.620 + 11.880 = 231.120 um and the width 1.6 x 231.120
= 369.792 um. The east column stands on the macro grid at least 11.664 um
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
u_slice0     NW         R0           54.864, 121.500
u_slice1     NE         MY           190.944, 121.500
u_slice2     SW         MX           54.864, 0.000
u_slice3     SE         R180         190.944, 0.000
===========  =========  ===========  ====================

Each end holds two columns of two staging SRAMs (``fakeram_256x128``, 16.72
x 84 um), found by master and by the ``ingress`` or ``egress`` in their
instance names. The outer column is mirrored (MY) and the inner one is not,
so both pin edges face the logic channel between them. The SRAMs stand
2.16 um from the die edges (columns at x = 2.160 and 35.424 um in the west
and 317.952 and 350.784 um in the east, rows at y = 2.160 and 144.960 um),
which leaves a band of about 55 um at spine height in each end for the port
registers. The west logic channel is 16.544 um wide and the east one
16.112 um, measured between SRAM edges.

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
``core_clk``                             west    115.56 (spine)        M4
``lookup0_*``, ``lookup1_*``, reset      west    102.56 to 128.56      M4, M6
``stream_in_*``                          west    129.56 to 230.12      M4, M6
``stream_out_*``                         west    1.00 to 101.56        M4, M6
``noc_*``                                east    1.00 to 230.12        M4, M6
``ahb_*``, ``fab_clk``, ``fab_rst_n``    north   1.00 to 53.86         M5, M7
``scan_*``, ``test_mode``                south   179.56 to 190.44      M5, M7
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
to the slice. The two bands of 18.304 um (286 tracks each) carry the payload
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
M5     vertical    0.12       10.8       top rows and SRAMs (M4 pins)
M6     horizontal  0.288      10.8       top rows, never over a slice
M7     vertical    0.544      10.8       whole die, lands on the slice M6 pins
M8     horizontal  1.6        21.6       whole die
M9     vertical    1.6        21.6       whole die, grid pins
=====  ==========  =========  =========  ==========================================

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um. M6 is
blocked over the slices while the grid is built, because the bands have no
M6 obstruction in the slice abstract.

6. Placement of the payload buses
=================================

Each payload bus is registered at both ends and crosses the slices in one
band. The only rows between the ends are those of the spine, so a repeater
on a bus would be legalized onto the spine. The bus nets are therefore kept
from buffering, and global placement holds the cells at their ends by
regions found by instance name. The following table gives the regions.

==================  ======  =======  ========================================
Region              Side    End      Members
==================  ======  =======  ========================================
install_source      north   west     ``u_payload_engine.u_ingress.link_*``
install_sink        north   east     ``u_payload_engine.u_install_receiver.*``
read_source         south   east     ``u_payload_engine.u_egress.link_*``
read_sink           south   west     ``u_payload_engine.u_stream_receiver.*``
north_channel       north   channel  inverter behind each install register
south_channel       south   channel  inverter behind each read register
==================  ======  =======  ========================================

Every region starts 1.08 um clear of the spine and is as tall as its members
need at half density, because the placer closes every region to the cells of
no region. The regions are removed before legalization, which keeps other
cells out of them too.

7. Spine wires per cut
======================

The spine offers about 437 long horizontal tracks (250 on M4 and 187 on M6),
and no cut may carry more than 300 signal wires. A net counts at a vertical
cut when its pins lie on both sides of the cut and its pin box reaches the
spine rows. Nets whose pins all lie north or all south of the spine are
taken to cross the slices on the M6 bands. The following table derives the
count from the port and package widths, for the organisation of the top
units in the plan.

=======================================  ===============  ===============
Bundle                                   West half cuts   East half cuts
=======================================  ===============  ===============
Lookup requests, 2 x (66 bits + valid)   134
Lookup responses, 2 x (32 bits + valid)  66
Lookup ready, 2 x 2                      4
Register bus out (valid, write, 3 + 32)  37               37
Register bus back (ack, 32)              33               33
Command bus (80 bits, slice, valid)                       83
Command ready and acknowledges                            9
Clock, reset, scan enable, test mode     4                4
**Total**                                **278**          **166**
=======================================  ===============  ===============

The floorplan check counts the placed netlist at every half micron between
the west and east slice edges. The following table gives the count of the
placed top at every twelfth of that span.

=========  ======  ======  ======  ======  ======  ======
x (um)     54.9    76.9    98.4    120.4   141.9   163.4
Wires      710     605     677     818     918     916
x (um)     185.4   206.9   228.9   250.4   271.9   293.9
Wires      578     714     479     598     630     636
=========  ======  ======  ======  ======  ======  ======

The worst cut carries 1,085 wires at x = 155.4 um, inside the pin clusters
of the west slices, so the count fails. The payload buses account for 22 of
them. Most of the rest are the slice interfaces (command, request, response
and register read data), which run from the 283 pins of each cluster to the
router queues, the command arbiter and the response collection at the die
centre, and the lookup requests on their way to the queues. The top has
15,586 registers against the planned 16,000 cells in all, so its logic fills
the ends and spills into the spine and the channel.

8. Placed results
=================

The following table gives the placed top at SS with 5% OCV, 10% on the
SRAMs, 38 ps of setup uncertainty, scan flops and clock gates, ideal clocks
and placement parasitics (run ``top_place_002``). The bound after placement
is a worst setup slack of -62 ps.

=============================  ==========================
Figure                         Value
=============================  ==========================
Cells at synthesis             45,019 of the top's own
Registers                      15,586
Standard cells placed          57,808
Utilization of the free area   64.7%
SLVT share                     5.7%
Worst setup slack              +15.8 ps
Total negative slack           0
Worst hold slack               -10.7 ps (before the tree)
Top scan chains                18, longest 912 flops
Worst spine cut                891 wires
=============================  ==========================

The spine cut is three times the bound of 300 wires. The lookup router's
3,382 cells cannot stand at the die centre, since they would fill about 28%
of the spine's rows, so its per-slice queues and collectors spread west and
their buses run along the spine. Global route of the top stops on this
demand (run ``top_route_001``). The slice and SRAM views rest on
typical-only SRAM models, so every figure here is an estimate.
