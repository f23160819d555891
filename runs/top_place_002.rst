Top placement with 18 own chains and the scan enable budget
===========================================================

The top was placed from commit b06d2c1 with the slice views of the routed
slice. Two misses of the first CI run on record were the cause: a top chain
of 1,034 flops and the spine wire count.

1. Worst paths
==============

The first placement of this netlist ended at -77.8 ps. The worst paths all
ran from the ``scan_en`` port into the slices' ``scan_en`` pins::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
                      500.0  500.0 ^ input external delay
                             611.5   data arrival time
                             533.6   data required time
                             -77.8   slack (VIOLATED)

The layout flow leaves ``scan_en`` free so that shift paths get hold repair,
and the constraints gave it the stream budget of 500 ps. The slices budget
250 ps at their pins. ``scan_en`` comes from a test controller register and
is held by case analysis in both sign-off modes, so the flow now gives it
the resets' 100 ps. The next paths, in the payload dispatch, missed by 10 ps
or less and were repaired.

2. Results
==========

=====================  ===================  ===================
Figure                 Before               After
=====================  ===================  ===================
Setup WNS, SS (ps)     -77.8                +22.3
Top chains             16, up to 1,034      18, up to 912
Worst spine cut        1,099 wires          891 wires
SLVT share             10.6%                5.7%
=====================  ===================  ===================

With the slice views of the later slice (hold margin of 20 ps) the placed
top reads +15.8 ps.

3. Open
=======

The spine count stays open. At the worst cut, near the west end region, the
wires are the lookup router's per-slice request queues and response
collectors. The router has 3,382 cells (1,237 um2), which at half density
would fill about 28% of the spine's rows, so it cannot sit at the die centre
as planned, and its buses run along the spine beside the lookup ports.
