Slice from placement to GDS and its first sign-off
==================================================

The slice was taken from its placed database through the clock tree, setup
and hold repair, global and detailed route, filler and the layout checks to
the final database, the GDS and the hand-off views. The RTL was the working
tree on top of commit f5a6c52, with ``IN_FLIGHT_ENTRIES`` = 12 and
``SCAN_CHAINS`` = 8. Each stage ran on 6 threads. The whole flow from
synthesis to the views took about 1.5 minutes, of which detailed routing took
10 s. The full sign-off took 10 minutes.

1. Stages
=========

The following table gives the figures after each stage, at SS in the flow
mode with placement or global-route estimates, and at FF for hold where the
stage loads it. The figures are those of the layout that went to sign-off.

==================  ========  =====  ========  ========  =====  ======  ==========
Stage               WNS (ps)  TNS    Hold      Overflow  DRC    Cells   Area (um2)
==================  ========  =====  ========  ========  =====  ======  ==========
Placement (ideal)   +225.6    0      not run                    22,805  4,031.8
Clock tree          not run                                     23,442
Post-tree repair    +185.9    0      -48.2                      23,463  4,153.5
Hold repair         +185.9    0      +10.0                      28,673  4,488.3
Global route        +169.3    0      +17.5     0                28,673  4,488.3
Detailed route      +169.3    0      +17.5              0       28,673  4,488.3
==================  ========  =====  ========  ========  =====  ======  ==========

The tree has 637 buffers of LVT BUFx4 to BUFx12 and a latency of 249 to
262 ps at the registers (12.4 ps of skew by the builder, 51.7 ps over all
edges with derates). The six SRAM clock pins arrive at 263 to 275 ps, inside
the registers' spread. Sign-off read a clock skew of 16.7 ps, a latency of
243 ps at SS and a port skew of 7.3 ps.

2. Causes and fixes
===================

SRAM clocks. Taking the SRAM clock pins off their clock gates while the tree
was built, and putting them back afterwards, left them 170 to 200 ps behind
the registers (up to 472 ps at an SRAM pin against 235 to 277 ps at the
registers), because each gate then drives its SRAM from a plain leaf. Left
connected, each SRAM clock gate becomes a leaf of the register tree with a
buffer of its own, and the SRAM pins land inside the register spread. The
pins stay connected, and the tree stage prints their arrival.

Port budgets. Inside the tree stage, with the SDC read before the tree, the
ports were timed from an ideal clock and setup read -37.6 ps. Every stage
behind the tree now sets ``::clock_tree_built`` before it reads the SDC, so
the budgets count from the mean arrival, and setup read +200.9 ps on the
same tree.

Hold. Hold repair with SS and FF loaded found 4,988 endpoints under the
10 ps margin and added 5,210 hold buffers, 1,179 of the endpoints being
scan inputs fed straight from the previous flop's QN. With a margin of 5 ps
the worst extracted hold at FF was +4.8 ps, and with 10 ps it was +5.4 ps,
because the routed clock moves the capture flops of short scan hops by up
to 20 ps against the estimate.

Pins and SRAMs. The router left two M4 spacing markers at the foot of the
two upper ways, whose lowest pins lie 48 nm above the lower way's
obstruction where wide M4 needs 72 nm. The lower ways now stand 96 nm
lower. The ``core_clk`` pin was centred on the die edge and reached 96 nm
outside the die. It now stands half its height above the edge.

3. Sign-off
===========

The full run gave SIGNOFF FAIL with six checks failing. The following table
gives each failure and its cause as far as it was found.

===========  ==========================================  ==============================================
Check        Figure                                      Cause
===========  ==========================================  ==============================================
structure    ``test_mode`` unread                        The slice has no reset synchronizer. Now listed
                                                         under ``[[allow]]``, and passes.
electrical   ``scan_out[3]`` to ``[7]`` unbuffered       Stitching removed the port buffers with the tie
                                                         cells. The chain end now drives a buffer of its
                                                         own, and the check passes.
drc          25 markers of V1.S.3 in 36 of 143 windows   Diagonal V1 cuts 28 nm apart where M2 ends at
                                                         the cut. The technology LEF does not give the
                                                         rule to the router. Not fixed.
gatesim      22 of 22 runs fail                          An assertion of the top's payload dispatch
                                                         fails in the first cycle, on the synthesized
                                                         netlist as well. Not a layout fault.
mutants      bench fails with no mutant on               The workload run fails on the RTL as read for
                                                         mutation (frame 0 given twice in slice 2).
record       no row in the sign-off figures file         No run with ``--record`` has been made.
===========  ==========================================  ==============================================

The following table gives the main sign-off figures.

=========================  =========================
Figure                     Value
=========================  =========================
Setup slack, SS            +228.8 ps
Hold slack, FF / SS / TT   +4.5 / +13.1 / +8.1 ps
Clock skew                 16.7 ps
Clock latency, SS          243.4 ps
Placed cells               28,673
Cell area                  4,488.3 um2
Utilization                74.6%
Wire length                194,848 um
Power                      4.20 mW
IR drop                    0.997% (limit 1%)
=========================  =========================

After the two fixes the layout was built again from global placement and
``signoff run --only structure,electrical,drc,routing,slack`` was run on it.
The following table compares the two runs on the checks that both ran.

==========  =====================  =====================
Check       Full run               After the fixes
==========  =====================  =====================
structure   FAIL (``test_mode``)   PASS
electrical  FAIL (5 ports)         PASS
routing     PASS                   PASS
slack       PASS                   PASS
drc         FAIL, 25 V1.S.3        FAIL, 31 V1.S.3
Setup, SS   +228.8 ps              +211.9 ps
Hold, FF    +4.5 ps                +2.9 ps
==========  =====================  =====================

The new placement moved the V1 markers and left hold thinner, which shows
how little the 10 ps repair margin keeps once the clock is routed.

4. Weaknesses
=============

- Hold at FF is +4.5 ps (+2.9 ps after the rebuild). Flat timing of the
  top is expected to read a few ps worse, so this margin may not hold at the
  top. A repair on extracted parasitics after routing would close it.
- IR drop is 0.997% against 1%, with the supply fed over the whole length of
  the M6 pins. The top feeds them only where its M7 straps cross, every
  10.8 um, so the true drop inside the slice is higher.
- 5,210 hold buffers (18% of the cells) serve mostly short scan hops. A chain
  order that keeps each hop on one clock leaf would need far fewer.
- The V1 corner rule is not known to the router, and the deck checks only a
  fifth of the die, so more markers are likely.
- The M1 rails at the top and bottom rows reach half their width beyond the
  die, which global routing reports for VSS.
- Timing of the SRAM paths rests on typical-only views and is an estimate.
