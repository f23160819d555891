Slice on the full-size RTL
==========================

The slice was taken through ``make ci-slice``, placement and views on the
RTL of commit 9fb6021 (``IN_FLIGHT_ENTRIES`` = 12, ``SCAN_CHAINS`` = 8), with
the frame allocator as it then stood in the working tree. The trial runs
slice_001 to slice_004 ran a scratch copy at 8 entries and are superseded by
this one. Synthesis took 12 s, and the stages up to the views 70 s, on 8
threads.

Synthesis
---------

The following table compares the synthesis of the trial and of the current
RTL.

=========================  ====================  =======================
Figure                     Trial, 8 entries      Current RTL, 12 entries
=========================  ====================  =======================
Cells                      17,996                20,303
Registers                  6,206                 7,498
Standard-cell area         2,830.5 um2           3,297.5 um2
Outline                    119.664 x 105.300 um  124.200 x 109.620 um
Start utilization          45.9%                 46.0%
=========================  ====================  =======================

At commit 9fb6021 itself synthesis gave 20,225 cells and 3,296.9 um2, and
the later change to ``rtl/slice/cbc_frame_alloc.sv`` added 78 cells. The
synthesis estimate of the worst path (-117.6 ps, wires by fan-out alone) is
mended by placement.

Changes to the flow
-------------------

- The top check found 568 of 1,136 slice pin shapes off the top's M5 tracks,
  all in the mirrored slices. The width is now a whole number of 0.432 um
  steps plus 0.216 um, so that a mirrored pin lands on a track too.
- The abstract blocked M6 only under the supply straps, so the top saw 27
  free spans instead of the two bands. The views stage now blocks M6 outside
  the bands between the straps.
- The pin cluster now takes three tracks a pin at the east end of the edge
  (82.272 to 123.168 um), instead of the whole east half.
- The SRAMs carry a 2 um halo in the database, which the floorplan check
  reads, and timing views are written at TT as well as SS and FF.

Placement
---------

Timing is at SS in the func mode with 5% OCV, 10% on the SRAMs, 38 ps of
setup uncertainty, scan flops and clock gates, ideal clocks and placement
parasitics.

=====================  ==================  ====================
Figure                 Global placement    Detailed placement
=====================  ==================  ====================
Worst setup slack      +67.5 ps            +255.5 ps
Total negative slack   0 ps                0 ps
Worst hold slack       -4.9 ps             -4.6 ps
Standard cells         not taken           22,189 (4,021.9 um2)
SLVT share             not taken           1.0%
=====================  ==================  ====================

The checks passed in the flow, func and shift modes. The eight chains hold
932 to 938 flops. The stitched netlist of global placement was proved
equal to the RTL with ``scan_en`` held at 0, the six SRAMs compared at
their pins (the verdict is kept with the tool notes).

The floorplan check passed every item, with 56.1% placed utilization.

Unchecked
---------

The proof lets an x of the RTL take any value, because the reference finds x
values in ``u_inflight_table`` and elsewhere. Hold
is not repaired before the clock tree. Routing, IR drop and the whole
sign-off were not run.
