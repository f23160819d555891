Slice with the register link, the frozen outline and channel-end straps
=======================================================================

The register link of 10 wires (commit f840387) replaced the slice's
register bus, so the slice was built again from synthesis with
``make BUILD=build/h_slice FLOW_THREADS=4 slice-views slice-gds``. Two
layouts came out of it: run ``slice_route_003`` on commit a9d6a3c and run
``slice_route_004`` on commit 2ddc3af. Each flow took under a minute.

1. Causes and fixes
===================

Outline. Synthesis of the new RTL gave 3,577.7 um2 of cells, 20 um2 more
than before, and the floorplan, which derived the outline from the cell
area, made it 119.448 um wide. The die-area goal holds the frozen
119.016 x 119.340 um, so the floorplan now keeps the frozen outline and
reports the derived one beside it:

.. code-block:: text

   core                          119.016 x 119.340 um
   derived_core                  119.448 x 119.340 um
   start_utilization                46.1 %

Pins. The same pin script placed the new ports without a change. The centre
group shrank to 11 pins round ``core_clk``:

.. code-block:: text

   centre_pins                    58.284 to 61.020 um, 11 pins
   other_pins                     61.164 to 93.660 um, 20 pins
   core_clk_x                     59.484 um

Supply. Sign-off of run ``slice_route_003`` (run ``slice_signoff_008``)
read 1.09% of static drop on VSS at a clock leaf buffer in the allocator
channel, at x = 34.506 um, where the channel's rows end at the halo of link
bank 1. The last VSS strap before that end stood at 31.05 um, 4.5 um away,
while rails in the open rows are never more than 2.7 um from a strap of
their net. Every channel end where a net falls short by more than half the
strap pitch now gets one more strap of that net (run ``slice_route_004``):
VDD at 19.500 and 73.656 um, VSS at 34.668 and 99.420 um. The static drop
then read 0.54% (VDD) and 0.51% (VSS) in ``signoff run --only power,ir``.
The extra straps add 886 rail via arrays to the V1 keep-out of the detailed
route, which still ended with no router violation.

2. Stages
=========

The following table gives the figures of run ``slice_route_004`` after each
stage, at SS in the flow mode with placement or global-route estimates. The
final row is the views session at SS, on extracted parasitics.

==================  ========  =====  ========  ========  =====  ======  ==========
Stage               WNS (ps)  TNS    Hold      Overflow  DRC    Cells   Area (um2)
==================  ========  =====  ========  ========  =====  ======  ==========
Placement (ideal)   +143.8    0      not run                    25,025  4,362.9
Post-tree repair    +157.1    0      -55.3                      25,699  4,497.2
Hold repair         +156.8    0      +19.4                      33,694  5,076.8
Global route        +132.1    0      +35.7     0                33,694  5,076.8
Detailed route      +132.1    0      +35.7              0       33,694  5,076.8
Views, extracted    +172.6    0      +19.8                      33,694  5,076.8
==================  ========  =====  ========  ========  =====  ======  ==========

3. Before and after
===================

The following table compares the two layouts of the new RTL.

=====================================  ===================  ===================
Figure                                 slice_route_003      slice_route_004
=====================================  ===================  ===================
Worst setup, final (flow estimate)     +78.9 ps             +132.1 ps
Worst setup, views at SS (extracted)   +155.1 ps            +172.6 ps
Worst hold, views at FF (extracted)    -3.3 ps              +5.1 ps
ECO 1 class search, SS                 +296.2 ps            +240.1 ps
ECO 1 class update, SS                 +263.3 ps            +305.8 ps
Cells moved off the rail cuts          741                  860
Rail via arrays kept out of V1         5,280                6,166
Static IR drop, sign-off               1.09% (VSS)          0.54% (VDD)
=====================================  ===================  ===================

The hold figures of the views sessions are those of the views' own
constraints, which leave out the port drivers, and their worst paths start
at ``scan_in`` and ``lane_data``. Sign-off times the ports with their
drivers.
