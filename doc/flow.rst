==========================================
Kippen-CBC slice floorplan and clocking
==========================================

The slice partition ``cbc_slice`` is hardened once and placed four times by
the top level. It is dominated by its six SRAMs: four ``fakeram_256x64`` tag
ways and two ``fakeram_256x128`` link banks, 5,618 um2 together. The SRAMs
stand in four columns along the far edge, and a logic band runs along the
spine edge, where the pins are. Orientations and edges are those of the
slice at R0 (``u_slice0``), where the spine edge is south and the die centre
lies to the east.

1. Outline
==========

The outline follows from the standard-cell area measured after synthesis.
Start utilization is that area over the core less the SRAMs and their 2 um
halos, and is set to 46%. The four columns stand flush with the north edge,
link bank 0 flush with the west edge, ways 1 and 3 flush with the east edge,
and link bank 1 back to back with ways 0 and 2. The area that the SRAMs and
their halos block is then

    A_blocked = (4 w + 4 h) (84 + h) = 6,440 um2

with the SRAM width w = 16.72 um and the halo h = 2 um, whatever the outline.
The core area is A_cells / 0.46 + A_blocked. The core is square, rounded up
to an even number of rows (0.54 um) in height so that
every orientation keeps the rails on the row grid, and is at least the
column height, a halo and a 14 um logic band. The width is the area over the
height, rounded up to a whole number of 0.432 um steps (8 sites and 9 M5
tracks) plus half a step (0.216 um, 4 sites). A width of an odd number of
half M5 tracks keeps the M5 pins on the top's M5 tracks when the slice is
mirrored in x, which the plan's first floorplan did. Core and die are the
same box.

The outline was frozen at RTL freeze from this derivation at 22,057 cells,
and the floorplan keeps it for every later netlist. Its report gives the
derived outline beside the frozen one, 119.448 x 119.340 um for the current
netlist. The following table gives the outline for the current RTL, with
``IN_FLIGHT_ENTRIES`` = 12, ``SCAN_CHAINS`` = 9 and the register link.

==============================  ===================
Item                            Value
==============================  ===================
Cells, synthesis                22,183
Registers                       8,082
Standard-cell area, synthesis   3,577.7 um2
SRAM area                       5,617.9 um2
Halo area                       821.8 um2
Core and die (frozen)           119.016 x 119.340 um
Rows                            442
Start utilization               46.1%
Cell area over row area         46.2%
==============================  ===================

The synthesized cell area is 48% above the 2,400 um2 that the plan's outline
of 116 x 102 um was sized for, and the outline grows with it until RTL freeze.
The plan's aspect of 116 to 102 left end regions of 55 um at the top, which
did not hold the top's own logic, so that a third of it was placed in the
spine and global route stopped on overflow there. At the same area a square
slice gives ends of 75 um (run ``top_route_002``).

2. SRAM columns
===============

The columns are 84 um high, one link bank or two ways each. Pins of the
SRAMs are all on one edge on M4, so the orientation turns them towards a
channel. Link bank 0 and link bank 1 face the allocator channel, and ways 0
and 2 and ways 1 and 3 face the tag channel, where the four way words meet.
The tag channel takes three fifths of the channel width. The column base lies
on the M4 track grid (0.048 um), so that the SRAM pins sit on tracks.

The following table gives the placement for the current outline.

================  ================  ===========  ===================
SRAM              Master            Orientation  Lower left (um)
================  ================  ===========  ===================
Link bank 0       fakeram_256x128   MY           0.000, 35.328
Link bank 1       fakeram_256x128   R0           37.590, 35.328
Way 0             fakeram_256x64    MY           54.310, 77.328
Way 2             fakeram_256x64    MY           54.310, 35.232
Way 1             fakeram_256x64    R0           102.296, 77.328
Way 3             fakeram_256x64    R0           102.296, 35.232
================  ================  ===========  ===================

The allocator channel is 20.870 um wide and the tag channel 31.266 um. The
logic band below the columns is 35.232 um high. The lower ways stand two M4
tracks below the link banks, so that the lowest pins of the upper ways can
be reached. Every SRAM has a halo of
2 um, rows are cut 2 um around every SRAM, and taps are placed every 24 um
or less.

3. Reserved M6 bands
====================

One third of the slice's M6 tracks are reserved for the top's payload buses,
which cross the slice from west to east. They form two horizontal bands of
equal height over the SRAM columns, with equal gaps between the column base,
the bands and the north edge. No slice wire, via or strap uses M6 in a band.
Routing obstructions on M6 keep the router out, and the abstract is written
without them. Outside the bands the slice routes on M6 itself, so the
abstract blocks M6 there between its supply straps.

The following table gives the bands for the current outline.

=========================  =======================
Item                       Value
=========================  =======================
M6 tracks (0.064 um)       1,865
Reserved tracks            622 (311 a band)
Band 1                     50.032 to 69.936 um
Band 2                     84.656 to 104.560 um
=========================  =======================

4. Pins
=======

Signal pins are on M5 along the south edge, which faces the spine in every
copy, because the north slices are placed R0 and the south slices MX. A pin
is 24 nm wide and stands on an M5 track (0.048 um pitch) at least 84 nm
from every M5 strap edge, which keeps the 72 nm that wide M5 needs from a
minimum-width wire. The pins are sorted into groups by name, west to east,
as the following table gives for the current RTL (``reports/pins.rpt``).

=======  ==============================================  =================  ====
Group    Pins                                            x (um)             Pins
=======  ==============================================  =================  ====
Lookup   ``lane_valid``, ``lane_data``, ``queue_used``,  1.020 to 49.644    169
         ``rsp_valid``, ``rsp_data``, ``ready``
Events   ``events``                                      50.172 to 52.428   10
Centre   ``rst_n`` and the register link (``reg_*``)     58.284 to 61.020   11
Test     ``scan_in``, ``scan_out``, ``scan_en``,         61.164 to 93.660   20
         ``test_mode``
Payload  ``cmd_valid``, ``cmd_ready``, ``cmd_data``,     93.804 to 117.948  84
         ``free_ack``, ``evict_ack``
=======  ==============================================  =================  ====

``core_clk`` takes the free track nearest the middle of the edge
(59.484 um), so that the four clock pins stand at the same place on each
spine edge, 130.896 um apart in a row. The middle of the edge is also as far
from the die centre in a west slice as in an east one, which is why the
reset and register link pins, which the die-centre stage drives and takes,
are centred on the clock pin. Any pin that no group names joins the test
group, so the map does not depend on the register interface.

Each group has a region of six tracks a pin. At three tracks a pin the
clusters of the first top floorplan held most of the top's routing
violations (run ``top_route_002``). The lookup and payload groups start 1 um
inside the corners, the events follow the lookup group, the centre group is
centred on the clock pin where the events leave room, and the test pins take
the room between it and the payload group. Neighbouring regions keep two
tracks apart. The pins are first placed by wire length inside their regions,
and each group is then spread evenly over the free tracks of its region in
that order, because the placer alone packed the 84 payload pins into 9 um.
No two pins are closer than three tracks. Supply pins are the M6 straps.

With the parallel register bus of the earlier RTL the centre group held 71
pins, from 52.860 to 73.164 um, and the other groups stood where they stand
now (run ``slice_route_002``).

5. Power grid
=============

The grid is sized for six SRAMs at 2.28 mW each and the logic. The slice is
allowed 1% of the 3% drop budget per rail, which sign-off judges on the routed
slice.

The following table gives the grid.

=====  ===========  ========  ========  ===========================================
Layer  Direction    Width     Pitch     Use
=====  ===========  ========  ========  ===========================================
M1     horizontal   0.018 um  row       Rails along the cell rows
M5     vertical     0.216 um  5.400 um  Straps over the whole slice, SRAMs included
M6     horizontal   0.288 um  5.400 um  Straps outside the reserved bands, supply pins
=====  ===========  ========  ========  ===========================================

VDD and VSS straps alternate at half the pitch. The rows of the allocator
and tag channels end at the SRAM halos, and at each of the four channel ends
the last strap of one net stood 3.9 to 4.5 um short of the end, where it is
2.7 um at most in the open rows. A clock buffer cluster at such an end drew
VSS down by 1.09% (run ``slice_signoff_008``). Every channel end where a net
falls short by more than half the pitch therefore gets one more strap of
that net, 0.6 to 0.9 um inside the end, at x = 19.500 (VDD), 34.668 (VSS),
73.656 (VDD) and 99.420 um (VSS). The rails join the M5 straps
through via stacks, the SRAMs' M4 supply bars join the M5 straps over them,
and the M5 straps join the M6 straps. The top lands its M7 straps on the M6
pins. Over the reserved bands the current flows on M5 alone, and straps of
0.120 um left 1.18% of static drop there once the bands grew with the square
outline, so the straps are 0.216 um wide.

The grid's via4-5 arrays on the SRAM bars take the bar's whole height of
96 nm with two cuts. The top's DRC does not draw the pins of the SRAMs
inside a slice copy, so there each such pad stood alone and broke M4.W.3,
which bars M4 heights of an even number of minimum widths (1,900 markers in
run ``top_signoff_005``). The finish stage therefore replaces each of the
2,634 arrays by one cut with M4 and M5 pads 72 nm tall, inside the bar and
the strap, which is legal with the bar or without it (run
``top_signoff_006``). The static drop stays at 0.54%.

6. Clock and scan
=================

The slice has one clock, ``core_clk``, and its registers, clock gates and
SRAM clocks are all on it. The SRAM clocks and the register banks with an
enable are gated by the ICG cells of the clock gate wrapper, whose test
enable is ``scan_en``.

Every flop is a scan flop. Synthesis maps registers to plain DFFHQN flops,
which are replaced after the floorplan by SDFH flops of the same drive and
name. ASAP7 SDFH flops have only an inverted output, so every chain inverts
at each stage. The chains are stitched after a first global placement. The
flops are split into strips of equal count from west to east, one chain a
strip, and each chain runs north through the west half of its strip and back
south through the east half, so both ends lie near the pins. A chain holds at
most 1,000 flops and never ends on the first stage of a synchronizer. The
number of chains is the width of ``scan_in`` and ``scan_out``, so
``SCAN_CHAINS`` must be at least the flop count divided by 1,000. With 8,082
flops and ``SCAN_CHAINS`` = 9 the chains hold 898 flops each.

7. Port budgets
===============

Every slice interface runs between a slice register next to the pins and a
top register in an end region or at the die centre. Each budget is the top's
share of the period, counted from the mean clock arrival at the slice's
registers, and the slice keeps the rest. Because one abstract serves all
four copies, a group takes the share of the copy in which it lies farthest
from its top unit.

The distances follow from the pin map of section 4 and the top floorplan,
in which the west slices span x = 75.600 to 194.616 um, the east slices
206.496 to 325.512 um, and the die centre lies at 200.448 um. The following
table gives the worst copy of each group.

=========  ===========  ============================================  ==========  ==========
Group      Worst copy   Top side                                      Wire (um)   Wire (ps)
=========  ===========  ============================================  ==========  ==========
Lookup     east slices  router and response collection, west end      132 to 181  238 to 325
Events     east slices  statistics counters, west end                 181 to 183  326 to 330
Payload    west slices  command arbiter and acknowledges, east end    132 to 156  238 to 281
Centre     either       register link stage and reset copy at the     64 to 67    115 to 121
                        die centre
=========  ===========  ============================================  ==========  ==========

Buffered wire is taken at 1.8 ps/um at SS, a scan flop's clock to output at
64 ps (2 fF), setup at 36 ps and the skew allowed on interface paths at
30 ps. The budgets are then as follows.

- Launch from the far end (``lane_*``, ``cmd_ready``, ``free_ack``,
  ``evict_ack``). Clock to output, up to 325 ps of wire and the skew make
  419 ps. The budget is 36% of the period.
- Capture at the far end (``queue_used``, ``rsp_*``, ``ready``, ``events``,
  ``cmd_valid``, ``cmd_data``). Up to 330 ps of wire, setup and the skew
  make 396 ps, which leaves about 50 ps for logic ahead of the top's
  register. The budget is 36%.
- Launch from the die centre (``rst_n`` and the register link inputs).
  Clock to output, up to 121 ps of wire and the skew make 215 ps. The budget
  is 20%.
- Capture at the die centre (register link outputs). Up to 121 ps of wire,
  setup and the skew make 187 ps. The budget is 28%.
- Scan. ``scan_in`` and ``scan_out`` are timed in the shift mode, at 20% and
  28% of its period.

The following table gives the budgets in the func mode. The shift mode uses
the same shares of its 10 ns period. Every minimum delay is 0.

======================================  =========  =====  =======
Ports                                   Direction  Share  Budget
======================================  =========  =====  =======
``lane_valid``, ``lane_data``           in         36%    450 ps
``queue_used``, ``rsp_valid``,          out        36%    450 ps
``rsp_data``, ``ready``
``cmd_valid``, ``cmd_data``             out        36%    450 ps
``cmd_ready``, ``free_ack``,            in         36%    450 ps
``evict_ack``
``events``                              out        36%    450 ps
Register link inputs (``reg_*``),       in         20%    250 ps
``rst_n``
Register link outputs (``reg_*``)       out        28%    350 ps
``scan_in``                             in         20%    250 ps
``scan_out``                            out        28%    350 ps
======================================  =========  =====  =======

Note that the far shares leave the top little room for logic at the far
corner of the lookup group. The four-way response select (about 60 ps) and
the request queue's room test (about 150 ps) do not fit there ahead of a
register, so at the west end they must follow the top's first register on
these pins. Flat timing across both levels checks the split.

The register link is constrained by its prefix and direction
(``reg_*``). In the func mode ``scan_en`` and ``test_mode`` are held at 0 and
in the shift mode at 1. The flow itself times the func clock with both left
free, at 20% of the period, so that placement and repair also see the shift
paths. Inputs are driven by BUFx2 in the flow and sign-off, and outputs
carry 5 fF. The timing views are written without the input drivers, because
the top drives the pins itself. They are written at SS, FF and TT, one
corner a session.

8. Placed results
=================

The following table gives the placed slice at SS in the func mode, with 5%
OCV, 10% on the SRAMs, 38 ps of setup and 8 ps of hold uncertainty, scan
flops and clock gates, ideal clocks and placement parasitics (run
``slice_route_004``). Hold is not repaired before the clock tree.

=========================  ==================  ====================
Figure                     Global placement    Detailed placement
=========================  ==================  ====================
Worst setup slack          +160.4 ps           +143.8 ps
Total negative slack       0 ps                0 ps
Worst hold slack           -11.5 ps            -11.5 ps
Standard cells             not taken           25,025 (4,362.9 um2)
Cell area over row area    not taken           56.3%
SLVT share                 not taken           1.8%
=========================  ==================  ====================

All figures rest on the typical-only SRAM views and are estimates.

9. Clock tree, routing and sign-off
===================================

The tree is built from LVT buffers with its wires estimated on M5, and the
SRAM clock pins are hung on the register tree. Setup is repaired behind the
tree at SS, and hold at SS and FF together with a margin of 20 ps, because a
margin of 10 ps left only +2.9 ps of hold at sign-off.

The rail via stacks under the M5 straps put V1 cuts on the row boundaries.
The kit asks 23 to 30 nm between the corners of two V1 cuts, by their M2
end-caps (V1.S.2 to V1.S.4), while the router knows only the 18 nm of
V1.S.1. Two steps keep other cuts clear of the rail cuts.

- After hold repair, every cell whose own V1 cuts (scan flops and clock
  gates, 27 nm from the boundary) come within 30 nm of a rail cut is
  mirrored, shifted along its row, reordered with its neighbours or pushed
  into the nearest gap. On the current layout the step moves 860 cells.
- For the detailed route, each of the 6,166 rail via arrays is covered by a
  V1 blockage 12 nm wider all round, so that the router's own pin vias stay
  30 nm from the rail cuts. The blockages are removed once the route is
  done. Without them the router put 1,967 pin vias within 30 nm of a rail
  cut, and two of them broke V1.S.3 (run ``slice_signoff_006``).

The following table gives the routed slice at sign-off (run
``slice_signoff_009``).

===========================  ====================
Figure                       Value
===========================  ====================
Worst setup slack, SS        +183.9 ps
Worst hold slack, FF         +12.6 ps
Clock latency, skew at SS    244 ps, 17 ps
Static IR drop               0.54% (VDD)
Standard cells placed        33,694 (5,076.8 um2)
Power (workload, TT)         4.26 mW
Wire length                  202,633 um
===========================  ====================

Every check passes but drc, whose only fault is the pending row of the two
V1.S.3 markers, which no marker fills any more. The deck also found none
with two other draws of its windows (``--seed 1`` and ``--seed 2``).

ECO 1 puts a best-fit class search into the head-update cycle of the frame
allocator, and its endpoints must keep 150 ps of setup slack at SS. The
views session reports them on extracted parasitics
(``reports/eco1_provision.rpt``) and fails under that margin. The following
table gives the figures of the current layout.

=====================================================  ========  ========================================
Endpoints                                              Slack     Worst endpoint
=====================================================  ========  ========================================
Pop class, popped frame, state and link bank inputs,   +240.1    ``u_link_bank1.u_macro/addr_in[5]``
from the empty flags and the asked class
Class heads, counts and empty flags                    +305.8    ``gen_class[0].count[12]``
=====================================================  ========  ========================================

The SRAM views are typical only, so the figures are estimates.

10. Abstract and views
======================

The top crosses a slice only on M7 and in the two reserved M6 bands, so the
abstract obstructs the following, and the writer's own obstructions on
these layers are replaced.

=====  ===================================================================
Layer  Obstruction
=====  ===================================================================
M1-M4  The whole die
M5     The whole die, less a cut-back round each signal pin from the south
       edge, 72 nm beyond the pin on each side and above it
M6     The die outside the two bands, between the M6 supply straps, which
       stay pins
V1-V4  The rail via stacks of the north and south rows, which reach up to
       17 nm past the die on V1 to V4 and M2 to M5, as drawn
=====  ===================================================================

The cut-back keeps the 72 nm that wide M5 needs from a minimum-width wire,
so the top's router can come in on a pin's own track from the south and end
its wire anywhere on the pin. Where cut-backs of neighbouring pins meet they
are merged. The views script reads the abstract back and fails if an M6
shape lies in a band or if any M1 to M5 area is open beyond the cut-backs.
Two scratch tops showed the access: one with two copies of the abstract,
R0 and MX, across an 11.88 um spine, and one that led every pin of a copy
out sideways below it. All 295 nets of each routed with no violation.

The timing views are written at SS, FF and TT, each in a session of its own
with that corner's libraries alone, from the constraints without the port
drivers. Each session extracts and writes its own SPEF.

11. Top layout stages
=====================

The top is laid out in the stages below, each saving a database that the
next one reads (``make top-floorplan`` to ``make top-gds``). The slices are
the abstract and timing views of section 10.

==============  ==============================================================
Stage           Work
==============  ==============================================================
1_floorplan     Die, slices (north R0, south MX), staging SRAMs, rows, taps
2_pins          Ports by interface and edge, slice chain ports on the south
                edge below their slices, edge stretches in front of the
                strap ends closed
3_pdn           Grid from the rails to M9, M6 kept out of the bands
4_place         Scan swap, port buffers, band repeaters, unit and payload
                regions, placement, scan stitching, repair
5_1 to 5_3      Clock tree, setup repair on the tree, hold repair at SS and FF
6_1_grt         Global route with the spine and band capacities, repair
6_2_route       Detailed route
6_3_eco         Repair on extracted parasitics, touched nets routed again,
                scan input repeaters into the slices moved to SLVT
final, gds      Filler, layout checks, final database, GDS merge
==============  ==============================================================

The repairs of 5_2, 5_3 and 6_1 run with the signal port nets set
dont-touch, and the flag is cleared before each stage is saved. A setup
repair otherwise moves a critical load of an input port in front of its
port buffer, which sign-off's port buffer item refuses.

A slice's timing model gives each pin its setup against the slice clock
pin, so a path into a slice under the crossing bound, which ignores clock
latency, gets the slice's clock tree latency as credit that flat timing
does not give. The scan inputs of the slice chains, from the scan_in ports
timed on fab_clk, are the only such paths, and 6_3_eco moves their
repeaters to SLVT once its repairs are done. Flat timing (``make
flat-timing``) judges them.

12. Crossing groups
===================

The east slices' lookup groups and events talk to the west end, and the
west slices' payload groups to the east end. Their nets cross the column
gap over the other column's slice, in a band, and never along the spine.
Each such net gets three repeaters, fixed before the first placement:

- one in the spine row beside its slice pins, so that the net leaves the
  pins upwards on M7,
- one in the channel between the columns, at the height of the net's band,
- one at the far end, at the same height, just outside the macro of that
  end that stands nearest the slices.

A request lane reaches both east slices, whose pins face each other across
the spine, so it crosses once, and its first repeater drives the pins of
both. The nets alternate between the two bands of a row and, for the lanes,
between the rows, so that each band carries its share of the crossing nets
and half of its row's payload bus. The two runs of a net (spine to channel
and channel to far end) are kept from buffering, and the run from the
channel keeps to M6 and M7, so that it can only cross the slice. The leg
from the spine to the channel may take the spine or the band, as the router
finds room. BUFx12f drives both, because a run of up to 150 um with no room
for a repeater is within the 320 ps slew limit only with a strong driver.

The following table gives the router's capacities, which the global route
stage sets so that a count over its budget shows as overflow.

=====================  ====================  ==========================================
Region                 Layers                Capacity left to the router
=====================  ====================  ==========================================
Spine, west to east    M2, M4                290 of their 554 tracks (52%)
Spine, west to east    M6                    none, so that no run from the channel can
                                             take the spine
Each band of a slice   M6                    70% of its tracks
=====================  ====================  ==========================================

The spine's share gives 290 wires at a cut against the budget of 300, and
the band share is the budget itself.

13. Edge pins and straps
========================

The grid is built after the ports are placed, and its straps run to the die
edges: M6 to the west and east edges, M5 and M7 to the north and south
edges. A port within 0.5 um of a strap end breaks the end-of-line and
spacing rules with it, so the stretch of edge in front of every strap pair,
with 0.5 um on each side, is closed to ports. The M5 straps start 2.7 um
from the west edge, so that no pair stands on the east edge, and the 1.6 um
M8 and M9 straps keep 1.0 um between them, as their width asks beside a
parallel run of 1.8 um or more.

14. Hold margin of the ECO stage
================================

The ECO stage repairs hold on the flow's own extraction, which must not
read hold better than sign-off by more than the margin it aims at.
``make top-hold-spread HOLD_SIGNOFF=FOLDER`` times the worst hold paths of
a sign-off run (five for each clock group at SS and at FF, in both modes)
again on the final database with the flow's extraction and two-corner
session. The following table gives the spread, the flow's slack less
sign-off's.

================  ===========  ===========  ===========
Run               Paths        Mean         Largest
================  ===========  ===========  ===========
top_route_012     40           +2.4 ps      +4.9 ps
top_route_015     40           +0.9 ps      +3.2 ps
top_route_018     40           +0.1 ps      +1.1 ps
================  ===========  ===========  ===========

The flow is never pessimistic by more than 0.5 ps on these paths. The
largest spreads lie on AHB-Lite paths of ``fab_clk`` and on NoC and payload
registers in the east end, and the two modes share their worst paths. The margin is the largest spread seen, rounded
up to a whole picosecond: 5 ps, so that a path the ECO stage leaves at its
margin keeps 0.1 ps or more at sign-off. On run ``top_route_015`` the
flow's worst hold at FF was +6.1 ps and sign-off's +5.0 ps, and on run
``top_route_018`` +10.3 ps and +10.5 ps. The hold stage
behind the tree aims at 10 ps and the repair at global route at 5 ps, on
placement and global route estimates, which this measure does not cover.
