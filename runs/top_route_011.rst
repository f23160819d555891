Top floorplan by side with band repeaters
=========================================

Runs ``top_route_011`` took the top through global and detailed route on
the revised slice (pins in a lookup, a middle and a payload group, abstract
closed on M1 to M5 and on M6 outside the bands) and the revised top RTL
(serial register links staged at the die centre, command arbiter with an
input buffer a slice), from commits ce083c9 to 7d679cf, with ``make
BUILD=build/h_top FLOW_THREADS=8 top-route``. The slice was rebuilt in the
same build folder from the sources of the moment, so the first passes ran
on the slice abstract before it was closed. Spine and band counts come from
``make spine-count`` on the global route guides (``6_1_grt.odb``).

1. Floorplan
============

The north slices stand in R0 and the south slices in MX. The register
bridge and statistics joined the west end, the command arbiter the east
end, and the die centre holds only the core reset synchronizer and the
register link stage. Each net of the east slices' lookup groups and events
and of the west slices' payload groups got a pair of fixed repeaters at the
height of a free M6 band, one in the channel and one at the far end, so
that the net between them runs straight over the other column's slice.
With the old abstract the spine guides fell from 526 to 671 nets a cut to
137 to 442.

Three more changes followed from the counts and the placement:

- The bands filled one band at 89 to 99% (the payload bus alone is 257
  wires, 83% of a band) and left the other at 41 to 66%. The payload stage
  regions now span both bands of their side, the crossing nets alternate
  between the bands, and the router keeps 30% of every band's M6 tracks in
  hand. Every band then read 57 to 69%.
- Released for timing-driven placement, 88 registers of the command
  arbiter's buffer for ``u_slice1`` moved into the channel between the south
  slices and drew the NE slice's command bus along the spine (450 wires at
  x = 219.0 um). The units now stay held until legalization.
- The slice chain ports moved from the channel to the die edge over their
  own slices, with their port buffers fixed next to the slice pins, which
  took 72 wires off the spine's middle.

2. Detailed route
=================

The first detailed route left 255 violations, all at the die edges. The
last M5 strap pair stood at x = 400.8 um, on and past the east edge, and
its via stacks shorted the NoC pins there (V3 cut shorts with VDD), and
edge pins on M6 beside the ends of the M6 straps broke the end-of-line rule
(109 ``Lef58EolKeepOut``). The M5 straps now start 2.7 um in, and the
stretches of edge in front of every strap pair are closed to pins. The next
route left 38: 30 between the 1.6 um M8 and M9 straps, which stood 0.4 um
apart where the technology LEF asks for 1.0 um, a few edge pins within
0.2 um of a strap, and two slice chain ports next to an M7 strap. The
straps now keep 1.0 um and pins 0.5 um.

The following table gives the figures of the main steps: the flow's own
figures after the repair at global route, setup at SS and hold at FF, and
the router's violations after detailed route.

=============================  ========  =======  =============  =======  =======  ==========
Step                           WNS (ps)  Hold FF  Worst spine    Centre   Bands    Router
=============================  ========  =======  =============  =======  =======  ==========
top_route_010 (first pass)     -17.4     -2.8     941 (placed)   478      n/a      15,567
Band capacity, stages split    -205.1    +9.1     435 at 77.1    178      58-66%   not run
Spine at 290 of 740 tracks     +23.1     +9.6     380 at 217.5   76       61-72%   not run
Units held                     +12.7     +10.5    421 at 207.6   116      61-67%   not run
Chain ports over their slices  -0.5      +2.5     360 at 75.6    93       60-73%   255
Pins clear of strap ends       +23.5     -6.7     420 at 75.6    102      57-66%   38
=============================  ========  =======  =============  =======  =======  ==========

The setup miss of -205.1 ps was the command arbiter's grant loop of the
RTL before the arbiter's input buffer, which merged during these runs.

3. Open
=======

The nets from the channel repeaters to the slice pins ran along the spine:
366 wires at x = 190 um beside the west slices' payload groups and 351 at
x = 210 um beside the east slices' lookup groups. Run ``top_route_012``
moves those repeaters next to the pins. No sign-off check was run on these
layouts.
