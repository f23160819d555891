Slice placement with seven chains
=================================

The RTL of slice_001 was copied to the build folder with ``SCAN_CHAINS`` set to 7 (slice_002) and taken through synthesis, floorplan, power grid, pins, scan swap, global placement with stitching, repair and detailed placement, then through the checks, the equivalence check and the views. The flow took 53 s on 4 threads, of which the two placement stages took 30 s.

Results
-------

Timing is at SS in the func mode, with 5% OCV, 10% on the SRAMs, 38 ps of setup uncertainty, scan flops and clock gates, ideal clocks and placement parasitics. The bound is a worst setup slack of -62 ps after placement. The following table gives the figures after each placement stage.

===========================  ==================  ====================
Figure                       Global placement    Detailed placement
===========================  ==================  ====================
Worst setup slack            -178.3 ps           +259.6 ps
Total negative slack         -3,198.5 ps         0 ps
Worst hold slack             -0.1 ps             +2.9 ps
Standard cells               not taken           19,827 (3,448.1 um2)
SLVT share                   not taken           1.1%
Density overflow             0.0997              not taken
===========================  ==================  ====================

The checks passed in the flow, func and shift modes: no unconstrained endpoint, no constraint that matches nothing, six legal SRAMs and every supply pin on its net. The netlist of global placement, stitched, was proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs removed. The seven chains hold 884 to 887 flops each, and ``core_clk`` lies at 75.036 um, next to the median of the other pins.

Paths
-----

After global placement the worst path runs from the in-flight table into the encoded tag write-back of S5, through 15 gates and 11 repeaters. A NOR4xp25 drives 8.4 fF there with a 404 ps slew, which the repairs of the next stage size away:

.. code-block:: text

   Startpoint: u_inflight_table.install_slot[2]$_DFF_P_
   Endpoint: u_tag_pipe.s5_code[64]$_DFF_P_
     1 8.4 404.4 188.1 441.9 ^ _22742_/Y (NOR4xp25_ASAP7_75t_L)
                            1366.0   data arrival time
                            -178.3   slack (VIOLATED)

After detailed placement that path has gone, and the worst path runs from ``u_frame_alloc.clearing`` through 11 cells to the ``req_ready`` port, which it reaches at 502 ps against 800 ps. No RTL change is asked for. The head registers of the frame allocator have 430 ps of slack, above the 150 ps that the first ECO needs, and the S5 registers 285 ps.

Unchecked
---------

Clocks are ideal and parasitics are estimated from placement. Hold is not repaired before the clock tree. The views in ``build/cbc_slice/views`` come from this scratch build and have seven scan ports. IR drop, routing and sign-off's own checks were not run.
