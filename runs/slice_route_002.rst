Slice with pin groups, a closed abstract and the rail cut keep-out
==================================================================

The slice was built from synthesis to GDS and its views with
``make BUILD=build/h_slice FLOW_THREADS=4 slice-views slice-gds`` on the
sources of commit f0b06b4, which hold the present register bus of the slice.
The whole flow took 42 s. The layout before the changes is that of run
``slice_signoff_006``, rebuilt from the same sources in the same folder, and
gave the same figures.

1. Causes and fixes
===================

Pin map. The pins stood in one cluster from 15.8 to 107.7 um, with
``core_clk`` at 76.092 um, and mixed the lookup, payload and register pins,
so every interface ran along the spine to the die centre. They are now
sorted into groups by name (``flow/slice_pins.tcl``). Left to itself, the pin
placer packed the 84 payload pins into 9 um, at two tracks a pin, so each
group is spread evenly over its region of six tracks a pin, in the order that
the placer found. The report of the pin stage reads:

.. code-block:: text

   lookup_pins                     1.020 to 49.644 um, 169 pins
   event_pins                     50.172 to 52.428 um, 10 pins
   centre_pins                    52.860 to 73.164 um, 71 pins
   other_pins                     73.308 to 93.660 um, 20 pins
   payload_pins                   93.804 to 117.948 um, 84 pins
   core_clk_x                     59.484 um

Abstract. The writer's abstract left M1 to M5 open in a band along every
edge and in the gaps between the slice's wires, where the top routed
(run ``top_route_006``). Its obstructions on M1 to M6 are now replaced: the
die on M1 to M4, the die on M5 less a cut-back of 72 nm round each pin up
from the south edge, M6 between the straps outside the two bands, and the
rail via stacks that reach 17 nm past the die. Read back, the abstract has
no open M1 to M5 area beyond the cut-backs and no M6 shape in a band. A copy
of the views script that left M3 open and put an M6 shape into band 1 failed
with 57 faults, which shows the read-back at work. To check the pin access,
a scratch top with two copies of the abstract (R0 and MX, an 11.88 um spine
between them) routed all 355 nets between facing pins, and a second one led
the 355 pins of one copy out sideways below the slice. Both ended with 0
router violations and 0 wiring faults.

V1 corner spacing. The two V1.S.3 markers of run ``slice_signoff_006`` lie
between a pin via of a full adder (FAx1) and the end cut of a rail via array
under an M5 strap:

.. code-block:: text

   V1 (95.958,39.906;95.976,39.924) VIA_VIA12
   V1 (95.931,39.951;95.949,39.969) VIA_via1_2_216_18_1_6_36_36
   V1.S.3 95.949 39.9225 95.958 39.9525

The cuts are 9 nm apart in x and 27 nm in y, 28.5 nm at the corners. The
router knows only the 18 nm of V1.S.1, and the rail via step of the hold
stage moves only cells whose own V1 cuts come close. A count on the GDS made
for this record found 1,967 of the router's V1 cuts within 30 nm of a rail
cut, most of them legal by their end-caps. The detailed route stage now puts
a V1 blockage, 12 nm wider all round, over each of the 5,280 rail via arrays
for the route and removes it afterwards, so the router's cuts keep 18 nm
from the blockage and 30 nm from the rail cuts. The same count then found
none, and the router ended with 0 violations.

2. Stages
=========

The following table gives the figures after each stage, at SS in the flow
mode with placement or global-route estimates. The final row is the views
session at SS, on extracted parasitics.

==================  ========  =====  ========  ========  =====  ======  ==========
Stage               WNS (ps)  TNS    Hold      Overflow  DRC    Cells   Area (um2)
==================  ========  =====  ========  ========  =====  ======  ==========
Placement (ideal)   +217.4    0      not run                    24,721  4,338.4
Post-tree repair    +170.0    0      -61.7                      25,266  4,425.0
Hold repair         +169.9    0      +19.0                      33,413  5,013.2
Global route        +149.3    0      +39.7     0                33,413  5,013.2
Detailed route      +149.3    0      +39.7              0       33,413  5,013.2
Views, extracted    +184.3    0      +20.7                      33,413  5,013.2
==================  ========  =====  ========  ========  =====  ======  ==========

The ECO 1 endpoints keep the following setup slack at SS on extracted
parasitics (``reports/eco1_provision.rpt``, the flow's own figure), against
the 150 ps that the best-fit search needs.

.. code-block:: text

   class_search                343.9 ps  u_frame_alloc.u_link_bank0.u_macro/addr_in[4]
   class_update                302.7 ps  u_frame_alloc.gen_class[3].count[10]$_SDFFE_PP0P_/D

3. Before and after
===================

The following table compares the layout of run ``slice_signoff_006`` with
this one.

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
Signal pins                            15.804 to 107.676 um  1.020 to 117.948 um
``core_clk``                           76.092 um             59.484 um
Worst setup, final (flow estimate)     +165.2 ps             +149.3 ps
Worst setup, views at SS (extracted)   +196.4 ps             +184.3 ps
Worst hold, views at SS (extracted)    +14.2 ps              +20.7 ps
Cells moved off the rail cuts          773                   729
Router V1 cuts within 30 nm of a rail  1,967                 0
V1.S.3 markers, sign-off's windows     2                     0
=====================================  ====================  ====================

4. Not checked
==============

The count of V1 cuts near the rail cuts and the two access tops are scratch
scripts of the build folder and not part of the flow. The abstract's pin
access is shown for straight and sideways wires on M4 to M7 only, not
against the top's own floorplan. The register link of the new RTL was not
yet in the sources, so the centre group still holds 71 pins.
