ECO 1 on the routed slice
=========================

ECO 1 (best-fit split) was taken onto the rebuilt stepping A slice, with its
new pins and closed abstract, by the stepping B stages of ``eco/layout.mk``.
Stepping A was read in place from the slice build of this session (33,694
cells, 5,076.8 um2, setup +183.9 ps at its own sign-off), and stepping B's
RTL was the RTL of commit 771c96e with ``eco/eco1_best_fit.patch`` applied.
The stages from stepping B's synthesis to its views and GDS took 22 s on 4
threads. The sign-off configuration was ``signoff/cbc_slice_b.toml``:

::

    make BUILD=build/h_ecopnr/a2 SLICE_A_DIR=<stepping A build>/cbc_slice slice-b
    signoff run signoff/cbc_slice_b.toml -j 4 -D build=build/h_ecopnr/a2 --out build/h_ecopnr/a2/so_slice_b \
        --only frozen,equiv,rtl,structure,placement,slack,electrical,routing,drc,goals

1. Results
==========

The following table compares the two steppings, both by sign-off, but for
the bounds, which ``make slice-b-bounds`` measured against stepping A's DEF.

==============================  ================  ================
Item                            Stepping A        Stepping B
==============================  ================  ================
Setup at SS (func)              +183.9 ps         +183.9 ps
Hold at FF                      +12.6 ps          +12.6 ps
Cells, area (um2)               33,694, 5,076.8   33,705, 5,077.3
Gates added, flops added        -                 22, 0 (limits 150, 10)
Instances moved or removed      -                 11 of 35,632 (0.03%)
Nets rerouted (sign-off)        -                 61
Router violations, DRC          0, 0              0, 0
Longest scan chain              898               898
==============================  ================  ================

The 22 new cells are the class search of stepping B's synthesis (15 gates,
5 inverters and 2 tie cells), and the 11 cells of stepping A that no longer
drove anything were removed. The views' provision report reads 182.4 ps on
the class search and 305.8 ps on the class update, above the 150 ps that the
plan keeps for ECO 1.

2. Causes and fixes
===================

The stage was first built on an older routed slice, the layout of
slice_signoff_006, and three faults were found and fixed there.

Scan and clock tree. Stepping B's synthesized netlist, taken whole onto
the routed database, turned all 8,035 scan flops back into plain flops and
took out 7,619 cells, among them the scan output buffers and the hold
buffers of the chains, since that netlist has no scan. The target netlist
now gives every flop its stepping A scan cell and every scan input and scan
port its stepping A source (``eco/scan_record.tcl``,
``eco/scan_target.tcl``). The same step then brought 22 cells and took out
21, and no register input changed its signal.

Rail cut keep-outs. With the V1 blockages of stepping A's route round every
rail via array, the router found 1,080 cut spacing faults in stepping A's
own wiring, where its patches reach into the blockages, and reworked 1,128
nets to clear them. Each blockage that stepping A's wiring crosses is now
dropped before the route (989 of 5,280 there), and the route changed 65
nets of stepping A. On the rebuilt slice no blockage is crossed.

Cones outside the ECO. On the rebuilt slice, stepping B's whole netlist
brought 69 cells, among them XOR trees in front of ``u_tag_pipe.s5_code``,
and setup fell to +53.8 ps on ``u_inflight_table.install_slot[0]`` to
``u_tag_pipe.s5_code[0]``. Those cones read arrays past their end, which
the RTL leaves free, and the two syntheses chose differently there. Holding
the rest of the design with dont_touch made the netlist step fail
(ECO-0017). The target netlist is now stepping A's own synthesis with
stepping B's fan-in cones of the frame allocator's registers and macros
spliced in (``eco/cone_record.tcl``, ``eco/cone_splice.tcl``), which gave
the 22 cells and the slack of the table.

3. Sign-off
===========

The following lines are from the run.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 18 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  frozen       7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  routing      6 of 6 items passed, 133 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  drc          3 of 3 items passed, 340 s
   PASS  rtl          7 of 7 items passed, 360 s
           note: not a full proof: 851 of 24963 compare points rest on 20000 random cycles
   ERROR goals        4 of 5 items passed, 0 s
           error bench_slice_lookup_pct: this run measured no figure bench_slice_lookup_pct

The goal error is that of a run without the bench, whose figure the locked
limits hold. The ECO's own goals passed: 22 cells added against 150, and
0.03% of stepping A's cells moved or removed against 1%.

4. Checks outside sign-off
==========================

``make slice-b-equiv`` proved the routed netlist equal to stepping B's RTL
(EQUIVALENT). The netlist of the first build on the older slice, set
against stepping A's RTL instead, is NOT-EQUIVALENT at
``u_frame_alloc.u_link_bank0.u_macro.addr_in[6]``, so the check tells the
steppings apart. ``make slice-b-scan-shift`` passed all 9 chains of 898
flops, and ``make slice-b-bounds`` passed its three bounds.

5. Not run
==========

Lock, design, bench, coverage, mutants, gatesim, crossings, macros, grid,
power, IR, LVS, parasitics, clocks, SDC, constraints and exceptions were not
run on stepping B, so this is no sign-off of stepping B. On the older slice,
stepping B kept stepping A's two V1.S.3 markers (its pending row), and a
route that reworked 1,128 nets had cleared them.
