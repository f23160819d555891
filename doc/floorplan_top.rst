=============
Top floorplan
=============

The top level ``cbc_top`` holds the four slices 2x2 around a west-east spine,
none of them mirrored in x: the north slices stand in R0 and the south slices
in MX. Every slice has its pins on its spine edge in two groups, the lookup
group at its west end and the payload group at its east end. The west end
region holds the units that the lookup groups talk to (lookup router,
response collection, ingress staging, AHB-Lite slave, register bridge and
statistics counters) with the ingress staging SRAMs, and the east end region
those that the payload groups talk to (command arbiter, dispatch, NoC master,
egress staging and payload registers) with the egress staging SRAMs. The
spine and the channel carry wires, repeaters and the two payload channel
stages, and at the die centre the core reset synchronizer and the register
link stage ``u_reg_stage``. Top nets cross a slice only on M7 and in the two
reserved M6 bands.

1. Outline
==========

The die is a 1.6:1 rectangle whose height is set by the slice abstract. Two
slice rows and the spine make up the height, and the width follows from the
ratio. The core equals the die, so every row runs to the die edge. The
following table gives the outline for slices of 119.016 x 119.340 um (442
rows, an even count, so that both orientations keep the rails on the row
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
u_slice1     NE         R0           206.496, 131.220
u_slice2     SW         MX           75.600, 0.000
u_slice3     SE         MX           206.496, 0.000
===========  =========  ===========  ====================

Because no copy is mirrored in x, a slice pin lies at the same distance from
its slice's west edge in all four copies, and the pins of a north slice and of
the south slice below it face each other across the spine at the same x. Both
column origins are on the macro grid, so the slice pins lie on the top's M5
tracks in every copy.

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

3. Slice pins
=============

The slice's signal pins lie on M5 along its spine edge in three regions. The
lookup and payload groups start 1 um inside the slice corners at six M5
tracks (0.288 um) a pin, and the middle pins share the room between them,
with ``core_clk`` on the free track nearest the middle of the edge. The
following table gives the regions along the edge, in slice coordinates and
in the die for each column.

=======  ====  ===================================================  ==================  ==================  ==================
Group    Pins  Ports                                                Slice (um)          West column (um)    East column (um)
=======  ====  ===================================================  ==================  ==================  ==================
Lookup   169   ``lane_valid``, ``lane_data``, ``queue_used``,       1.008 to 49.680     76.608 to 125.280   207.504 to 256.176
               ``rsp_valid``, ``rsp_data``, ``ready``
Middle   42    ``core_clk``, ``rst_n``, ``reg_req_*``,              49.776 to 93.696    125.376 to 169.296  256.272 to 300.192
               ``reg_rsp_*``, ``events``, ``scan_*``,
               ``test_mode``
Payload  84    ``cmd_valid``, ``cmd_ready``, ``cmd_data``,          93.792 to 117.984   169.392 to 193.584  300.288 to 324.480
               ``free_ack``, ``evict_ack``
=======  ====  ===================================================  ==================  ==================  ==================

The clock pins stand near x = 135.1 um in the west column and 266.0 um in the
east column, 130.9 um apart in each row. The placed slice's pin report gives
the exact spans.

4. Top ports
============

Ports are placed by interface on the edge that faces their logic. The
following table gives the ranges along each edge (run ``top_route_010``).

=======================================  ======  ====================  ==========
Ports                                    Edge    Range (um)            Layers
=======================================  ======  ====================  ==========
``core_clk``                             west    125.29 (spine)        M4
``lookup0_*``, ``lookup1_*``, reset      west    112.33 to 138.26      M4, M6
``stream_in_*``                          west    139.31 to 249.52      M4, M6
``stream_out_*``                         west    23.31 to 111.28       M4, M6
``noc_*``                                east    8.72 to 240.53        M4, M6
``ahb_*``, ``fab_clk``, ``fab_rst_n``    north   1.04 to 74.51         M5, M7
``scan_*``, ``test_mode``                south   195.18 to 205.97      M5, M7
=======================================  ======  ====================  ==========

The lookup ports sit around the spine, where their wires turn east to the
router. Install data leaves the ingress SRAMs over the north slices and read
data arrives over the south slices, so ``stream_in`` takes the north part
of the west edge and ``stream_out`` the south part. The AHB-Lite ports face
the register block in the north of the west end. The scan ports leave
through the channel between the south slices, from where the slice chains
run along the spine to the middle pins of each slice.

5. Routing layers
=================

Top signals route on M2 to M7, with M1 for cell pins only. M8 and M9 carry
power alone. The slice abstract obstructs M1 to M5 over the whole slice and
M6 everywhere outside its two reserved bands, so top nets cross a slice only
on M7 and in the bands. The following table gives the bands in the die.

=========  ======================  ======================  ================================
Row        Band nearer the spine   Band farther out        Use
=========  ======================  ======================  ================================
North      y = 181.252 to 201.156  y = 215.876 to 235.780  install bus; crossing bundles
South      y = 49.404 to 69.308    y = 14.780 to 34.684    read bus; crossing bundles
=========  ======================  ======================  ================================

Each band is 19.904 um high, 311 M6 tracks over a slice. The band nearer the
spine carries the payload bus of its row: the install bus (256 data bits, 5
control bits and the returning credit, 262 wires) over the north slices and
the read bus (256 data bits, id, last, valid and the credit, 271 wires) over
the south slices. The band farther out, which the payload bus leaves free,
carries the bundles that cross the other column (section 8). Where a band
crosses the channel and the end regions, the top's own M6 straps take some
of its tracks: two strap pairs in the north bands and the south payload band
leave about 287 tracks, and one pair in the south free band about 299.

6. Power grid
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
the slices while the grid is built, so that no top strap enters a band.

7. Placement by unit
====================

The top's registers are held by global placement regions to the end that
the specification gives their unit, and every other cell joins the unit of
most of its neighbours, over nets of up to 32 pins, before the first global
placement. The following table gives the units.

==============  ===========  ==========================================================
Region          Place        Members
==============  ===========  ==========================================================
west_units      west end     lookup router with response collection, ingress staging,
                             AHB-Lite slave, register bridge, statistics counters,
                             fabric reset synchronizer, west port gate
east_units      east end     command arbiter, dispatch, NoC master, egress staging,
                             payload registers, east port gate
centre_units    die centre   core reset synchronizer and ``u_reg_stage``
==============  ===========  ==========================================================

The end regions cover every row of their end outside the payload stages.
They hold the first global placement only, and timing-driven placement then
moves cells freely, so that a cell between two units can go to the shorter
side. The centre region is a box in the channel just north of the spine,
25% full, and holds its few retiming flops until legalization, so that the
slices' reset and the register link lines keep their short paths to the
die centre. The spine and the channel belong to no region. The spine is
closed to global placement by a blockage, which is removed with the regions
before repair, so that it holds only the repeaters of spine nets and clock
buffers: with the end units' cells on its rows the router left 16,877
violations there (run ``top_route_004``), and with no rows at all 1,270
repeaters crowded the channel at the die centre and 911 pins broke the slew
limit (run ``top_route_005``).

Each payload bus is registered at its source, in the channel between the
slice columns and at its sink. The bus nets are kept from buffering, and the
stages stand level with the band nearer the spine on their side, so that the
buses run straight over the slices. The following table gives the stage
regions.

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

The nets of the groups that face the far end (the east slices' lookup groups
and events, the west slices' payload groups) get a pair of fixed repeaters at
the height of their row's free band, one in the channel and one at the far
end, and the net between them is kept from buffering, so that it runs over
the other column's slice in the band and not along the spine.

8. Spine and band tracks per cut
================================

The spine offers about 437 long horizontal tracks on M4 and M6, and the
specification bounds every spine cut at 300 signal wires and every band at
70% of its tracks. A net counts at a vertical cut when its route crosses the
cut on the spine's tracks or in a band, counted from the global route guides
or the routed wires. This section derives the counts from the pin map of
section 3 before the first placement. ``make spine-count`` measures them on
the globally routed or routed top, at every 0.5 um of the spine and at the
named cuts x = 76, 200 and 325 um.

8.1 Bundles
-----------

The wires between the slices and the top's units, and between the two ends,
form the bundles in the following table. A net that reaches the same pin of
a north slice and of the slice below it (a lane bit, the reset, ``scan_en``
or ``test_mode``) runs along the spine once, because the two pins stand at
the same x.

=========================  ============  ===========================================  ===================
Bundle                     Wires         Ends                                         Route
=========================  ============  ===========================================  ===================
Lane pair, west slices     130           router T0 to the west lookup groups          spine
Lane 0, east slices        65            router T0 to ``u_slice1``, across the        north free band
                                         spine to ``u_slice3``
Lane 1, east slices        65            router T0 to ``u_slice3``, across the        south free band
                                         spine to ``u_slice1``
Lookup wires of a slice    7 a slice     ``lane_valid``, ``queue_used``, ``ready``    west slices: spine;
                                         to and from the router                       east: free band
Responses of a slice       32 a slice    ``rsp_*`` to router T2                       west slices: spine;
                                                                                      east: free band
Events of a slice          10 a slice    middle pins to the statistics counters       free band of the row
Payload group of a slice   84 a slice    payload pins to and from the arbiter         east slices: spine;
                                                                                      west: free band
Register links             10 a target   bridge to ``u_reg_stage``, then to the       spine
                                         slice's middle pins or the payload
                                         registers
Clock                      1             ``core_clk`` trunk                           spine
Resets                     2             ``core_rst_n`` to the synchronizer and the   spine
                                         east port gate; synchronized reset to the
                                         units and slices
Test                       2, 72, 30     ``scan_en`` and ``test_mode``; slice         spine
                                         chains from the scan ports in the channel;
                                         the top's 15 chains
Packet kinds               8             dispatch to ingress staging and credits      spine
                                         back
Ingress occupancy          10            ingress staging to the payload registers     south free band
=========================  ============  ===========================================  ===================

The lane pair is split by row, one lane in each free band. Each lane bit
drops to its pin of one east slice and crosses the spine to the same pin of
the other. Both lanes in one band would put 130 lane wires there, and with
the east slice's own 49 wires and the west slice's payload group that band
would carry 263 wires, 85% of its tracks.

8.2 Spine
---------

The following table gives the count at the spine's west end (x = 76.0 um,
west of every west slice pin), at the ends of the pin groups, at the die
centre (just west of ``u_reg_stage``) and at the spine's east end (x = 325.0
um, east of every east slice pin). The top's chains are counted as 7 in the
west end and 8 in the east end, in proportion to the registers there, and
the scan ports are taken to lie on the side of the die centre that their
chains run to.

=========================  =======  =======  =======  =======  =======  =======  =======
Bundle in the spine        76.0     125.3    169.3    200.4    256.2    300.2    325.0
=========================  =======  =======  =======  =======  =======  =======  =======
Lane pair, west slices     130
Lookup wires, west slices  14
Responses, west slices     64
Payload, east slices                                                               168
Register links             50       50       70       70       30       10       10
Clock                      1        1        1        1        1        1        1
Resets                     2        2        2        2        2        2        2
Test                       16       16       52       2        54       18       18
Packet kinds               8        8        8        8        8        8        8
**Total**                  **285**  **77**   **133**  **83**   **95**   **39**   **207**
=========================  =======  =======  =======  =======  =======  =======  =======

Every cut stays under 300. The west slices' lookup groups (208 wires) are
the largest load, and they end at x = 125.3 um, so the west part of the spine
carries them for 50 um only. The east slices' payload groups (168 wires) take
the last 25 um before the east end. No cut holds both, and between them only
the register links, the clock, the resets, the test wires and the packet
kinds remain. The bundles that take the free bands instead (the east slices'
lookup groups with the lane pair, all events, the west slices' payload groups
and the ingress occupancy) would add 406 wires at the die centre if they ran
in the spine, 489 in all. The worst cut keeps a margin of 15 wires, so
little else can join the spine at its west end.

8.3 Bands
---------

The following table gives the count in each band at the same cuts. The
share is taken of 311 tracks over a slice and of the tracks that the top's
M6 straps leave in the channel (section 5) at x = 200.4 um.

=====================  =========  =========  =========  ===========  =========  =========  =========
Band                   76.0       125.3      169.3      200.4        256.2      300.2      325.0
=====================  =========  =========  =========  ===========  =========  =========  =========
North free band        124 (40%)  124 (40%)  114 (37%)  198 (69.0%)  94 (30%)   84 (27%)   84 (27%)
South free band        134 (43%)  134 (43%)  124 (40%)  208 (69.6%)  104 (33%)  94 (30%)   94 (30%)
North payload band     262 (84%)  262 (84%)  262 (84%)  262 (91.3%)  262 (84%)  262 (84%)  262 (84%)
South payload band     271 (87%)  271 (87%)  271 (87%)  271 (94.4%)  271 (87%)  271 (87%)  271 (87%)
=====================  =========  =========  =========  ===========  =========  =========  =========

The free bands are fullest where both crossing bundles run side by side,
from the west slices' payload groups (x = 169.4 um) to the east slices'
lookup groups (x = 256.2 um). Over the slices there the north free band
holds 198 of 311 tracks (63.7%) and the south one 208 (66.9%). In the
channel the top's M6 straps leave 287 and 299 tracks, and the same wires take
69.0% and 69.6% of them, a margin of two wires and one wire against 70%.
The bands are reached on M7 over the slice where the pins lie. In the east
slices' lookup groups 104 wires drop through 48.7 um of M7 (about 700 free
tracks between the M7 straps), and in the west slices' payload groups 84
rise through 24.2 um (about 350).

The payload bands carry their buses at 84% and 87% of their tracks over the
slices, and at 91% and 94% in the channel, as in the first pass, where the
buses routed. They do not meet the 70% bound, which the free bands meet.

8.4 Open points
---------------

The counts rest on the following assumptions, each to be confirmed by
``make spine-count`` on the globally routed top (to be run):

- the wires between a crossing group's pins and its band leave on M7 over
  the pin's own slice, and do not run along the spine to the channel;
- one lane a row as in section 8.1, not a copy of the lane pair for each
  east slice;
- the scan ports of the chains that run west stand west of the die centre,
  and those that run east stand east of it;
- the top's own M6 straps in the channel, which leave the free bands a margin
  of one or two wires there; leaving them out of the free bands in the channel
  would give those bands 311 tracks there, and would need a new IR check of
  the channel.

9. First pass
=============

The first pass of the top (stepping A before this floorplan) placed slices 1
and 3 mirrored in x (MY and R180), so that all four pin clusters met at the
die centre, and the command arbiter stood there. The following table gives
the spine count of that placed top (run ``top_route_009``, the same
placement as ``top_route_010``) at every twelfth of the spine.

=========  ======  ======  ======  ======  ======  ======
x (um)     75.6    96.6    117.6   138.1   159.1   180.1
Wires      409     441     406     460     595     642
x (um)     200.6   221.6   242.6   263.1   284.1   305.1
Wires      478     928     802     595     563     472
=========  ======  ======  ======  ======  ======  ======

Every cut carried more than 300 wires, and the worst one, 941 at x = 207.1
um, lay where the east slices began, beside their pin clusters: the east
slices' command buses into the arbiter (140 wires), the two request lanes
from the lookup router (115), the arbiter's merged link bus (53) and the
register and response read data crossed it. Global route found room for the
excess over the slices, on M7, the M6 bands and the slices' free M2 to M5
tracks, with one track of overflow. With the abstract closed on M1 to M5 it
overflowed by 1,322 tracks (run ``top_route_006``).

The following table gives that top at SS with 5% OCV, 10% on the SRAMs,
38 ps of setup uncertainty, scan flops and clock gates (run
``top_route_010``, sign-off ``top_signoff_004``). Placement figures use
ideal clocks and placement parasitics, the routed ones the extracted
layout.

=============================  ==========================
Figure                         Value
=============================  ==========================
Cells at synthesis             38,335 of the top's own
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
