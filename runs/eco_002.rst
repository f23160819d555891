ECO 2 on the routed top
=======================

ECO 2 (eviction QoS) was taken onto a routed stepping A top by the stepping
B stages of ``eco/layout.mk``. The rebuilt top of this session was not
routed yet, so stepping A was the older top of top_route_010 (sign-off
top_signoff_004), read in place, on its own slice. Stepping B's RTL was
that of commit b3da482 with both RTL patches, and stepping B's top was built
on stepping B's slice from the same stages on that slice (22 cells added).
The bench patches were left out, because ``eco/eco1_bench.patch`` does not
apply to b3da482. The stages from stepping B's synthesis to the GDS took
80 s on 4 threads. The sign-off configuration was ``signoff/cbc_top_b.toml``:

::

    make -o stepping-b-sources BUILD=build/h_ecopnr SLICE_A_DIR=<older slice> TOP_A_DIR=<older top> top-b
    signoff run signoff/cbc_top_b.toml -j 4 -D build=build/h_ecopnr --out build/h_ecopnr/so_top_b \
        --only frozen,equiv,rtl,structure,placement,slack,electrical,routing,drc,goals

1. Results
==========

The following table compares the two steppings by sign-off, but for the
bounds, which ``make top-b-bounds`` measured against stepping A's DEF.

===============================  =================  =================
Item                             Stepping A         Stepping B
===============================  =================  =================
Setup at SS (func)               -22.4 ps           -22.4 ps
Hold, worst corner               -19.5 ps (FF)      -2.8 ps (FF)
Cells, area (um2)                61,882, 10,134.3   61,955, 10,141.9
Gates added, flops added         -                  77, 8 (limits 150, 10)
Instances moved or removed       -                  4 of 68,884 (0.01%)
Nets routed again (stage)        -                  129
Router markers (sign-off)        15,385             15,888
DRC markers judged (sampled)     3,245              3,268
Slew pins over the limit at SS   198                217
Longest scan chain               956                964
===============================  =================  =================

The 8 threshold flops came in as ``u_payload_engine.u_registers.qos_threshold``
and were stitched into top chain 11, each after its nearest scan flop on the
same clock gate (1.2 to 3.0 um apart), which took that chain from 956 to 964
flops. The 69 new gates are the threshold write and read, the occupancy
compare, the eviction AWQOS select and the 0x070 decode of the AHB-Lite
slave. The paths through the new cells meet setup by 221.8 ps and hold by
43.0 ps. The setup miss is stepping A's, on the command arbiter's grant, and
the hold miss at FF is on a scan input of the payload dispatch.

2. Causes and fixes
===================

Router markers. Stepping A's top leaves about 14,400 markers by the
router's own count. With stepping A's twelve repair passes the ECO route
reworked their regions and left 18,685, and with one pass 18,565. With no
repair pass, the touched nets are routed once and stepping A's wires are
left as they are, which left 11,863 by the router's count and 13,896 after
the layout tool's mend, against 15,572 for stepping A after the same mend.

Sign-off still counts 503 more markers than on stepping A, most of them
shorts on M3 and M4 (1,696 and 1,732 against 740 and 421), and 33 of them
touch the ECO's own nets, since no repair pass cleans their first route.
In the DRC deck's sampled windows the ECO shows no marker of its own, and
the judged markers rose from 3,245 to 3,268.

Slice GDS. A first sign-off ran after the slice had been rebuilt alone, so
the top's GDS still held the earlier slice, and sign-off's ``gds/cells``
item failed on it. ``make top-b`` rebuilds the top's GDS, whose inputs hold
the slice GDS, and the run above is on matching files.

3. Sign-off
===========

The following lines are from the run.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  frozen       7 of 7 items passed, 193 s
   PASS  rtl          6 of 6 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 285 s
   FAIL  electrical   0 of 13 items passed, 416 s
           fail slew/func/SS: 217 pins over; worst _41013_/B 0.9202 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_slice1/cmd_data[25] 24.33 fF (at most 23.04)
   FAIL  slack        36 of 39 items passed, 417 s
           fail setup/func/SS: -0.022413 ns (at least 0), u_slice1/cmd_valid to u_slice3/cmd_ready
           fail hold/func/FF: -0.002847 ns (at least 0), ... g_queue[1].write_ptr[2]$_SDFFE_PP0P_/QN to ... word[78]$_DFF_P_/SI
   FAIL  routing      4 of 43 items passed, 689 s
   FAIL  drc          3 of 17 items passed, 1717 s
           fail rule/M4.W.3: 1916 of 'M4 vertical width may not be an even integer multiple ...'
           fail rule/M4.S.2: 591 of 'Min. horizontal spacing between M4 : 40nm' ...
   ERROR goals        4 of 7 items passed, 0 s
           error bench_hit_latency_cycles: this run measured no figure bench_hit_latency_cycles

The goal errors are those of a run without the bench, and the ECO's own
goals passed (77 cells added against 150, 0.006% moved or removed against
1%). Every failing item but the ECO's own routing markers is one that
stepping A lists in the pending list under ``cbc_top``. The configuration name of
stepping B is ``cbc_top_b``, so none of those rows covers it, and the run
fails where stepping A's is open.

4. Checks outside sign-off
==========================

``make top-b-equiv`` proved the routed netlist equal to stepping B's RTL,
with the slices and SRAMs compared at their pins (EQUIVALENT). Against
stepping A's RTL the same netlist is NOT-EQUIVALENT at ``ahb_hresp``, the
answer to an access at 0x070. ``make top-b-scan-shift`` passed all 51
chains of the top and its four slices, and ``make top-b-bounds`` passed its
three bounds.

5. Not run
==========

Lock, design, bench, coverage, mutants, gatesim, crossings, macros, grid,
power, IR, LVS, parasitics, clocks, SDC, constraints, exceptions and levels
were not run on stepping B. The ECO's timing was not repaired in the stage,
since stepping A's ECO stage already had, and a repair would add buffers
to the ECO's gate count. Stepping B of the rebuilt top is still to be run,
once that top is routed.

6. Rebuilt top
==============

At the end of the session ECO 2 was run once more on the rebuilt top
(layout of top_route_018, routed without markers), on its own slice copy,
with ECO 1 on that slice first. Sign-off was not run on it. The stage's
own figures and the checks outside sign-off are given in the following
table.

==============================  =============================================
Item                            Stepping B on top_route_018
==============================  =============================================
Gates added, flops added        81, 8 (limits 150, 10)
Instances moved or removed      9 of 67,190 (0.01%)
Nets routed again               161 by the stage, 108 of stepping A changed
Router markers                  0 after the route and after the mend
Setup at SS, hold at FF         +12.7 ps, +8.2 ps (stage estimate, extracted)
Equivalence with stepping B     EQUIVALENT (``make top-b-equiv``)
Scan shift                      53 chains pass, the longest 898 flops
==============================  =============================================

Two faults of the stage met on this top were fixed before the run: the
top's stage setup now sources a routing hook of its own under the name
``ROUTE_HOOK``, which the ECO stage had used for the mend hook, and the new
top's scan output nets are dont_touch, which the netlist without scan
outputs now clears first.
