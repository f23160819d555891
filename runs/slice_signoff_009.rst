Slice sign-off of the final layout
==================================

``signoff run signoff/cbc_slice.toml -j 4 --record -D build=build/h_slice
--out build/h_slice/signoff`` was run on the layout of run
``slice_route_004`` (commit 2ddc3af, with the register link and the
channel-end straps). It took 13 minutes and wrote its figures to
``runs/signoff.csv``. The layout was built again after a later commit that
changed a comment of the grid script only, and the DEF, GDS, netlist,
abstract and SS view came out byte for byte the same.

.. code-block:: text

   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  routing      6 of 6 items passed, 337 s
   PASS  ir           2 of 2 items passed, 572 s
   FAIL  drc          3 of 4 items passed, 603 s
           fail pending/rule/V1.S.3: nothing fails under the pending row
             cbc_slice:drc:rule/V1.S.3: remove the row
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
           note: 21153 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cbc_slice (not signed off): 27 passed; failed: drc; not applicable:
     frozen, antenna, rebuilt, levels, faults, record

Every check passes but drc, and drc fails only because the pending list
still holds the row of the two V1.S.3 markers, which are gone. With that
row removed the run has nothing left that fails. ``--only drc`` with
``--seed 1`` and ``--seed 2`` drew other windows of the same GDS and passed
(3 of 3 items each), so at least 64 of the 144 windows were checked in the
three draws. A count on the whole GDS found none of the router's V1 cuts
within 30 nm of a rail cut.

The following table compares the sign-off figures with those of run
``slice_signoff_006``.

=========================  ====================  ====================
Figure                     slice_signoff_006     slice_signoff_009
=========================  ====================  ====================
Register interface         parallel bus          register link
Signal pins                354                   294
Setup slack, SS            +203.1 ps             +183.9 ps
Hold slack, FF             +10.0 ps              +12.6 ps
Clock latency, skew, SS    236 ps, 18 ps         244 ps, 17 ps
Static IR drop             0.74% VDD, 0.75% VSS  0.54% VDD
Power (workload, TT)       4.18 mW               4.26 mW
Cells at synthesis         22,057                22,183
Cells placed               33,520 (5,055.4 um2)  33,694 (5,076.8 um2)
Wire length                197,360 um            202,633 um
V1.S.3 markers             2                     0
Mutants, all and control   90% and 90%           100% and 95%
Outline                    119.016 x 119.340 um  119.016 x 119.340 um
Verdict                    OPEN                  FAIL (stale pending
                                                 row only)
=========================  ====================  ====================

The ECO 1 endpoints keep +240.1 ps (class search) and +305.8 ps (class
update) of setup slack at SS, the flow's own figure on extracted
parasitics. Sign-off gives no figure for them.

The project's own checks were run on the same build. The scan shift of the
routed slice (``make BUILD=build/h_slice scan-shift-slice``) passed all 9
chains of 898 flops, every n-well of the GDS holds a tap
(``scripts/check_well_taps.py``, 380 n-wells), and the floorplan and
abstract checks (``slice-floorplan-check``, ``abstract-check``) passed every
item. The early sign-off of the placed DEF passed its 5 checks, and
equivalence of the placed netlist to the RTL passed.

Not run here: the four-state reset check and flat timing with the top,
which needs a top built on these views.
