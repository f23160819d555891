Slice sign-off of the pin groups, the closed abstract and the rail cut keep-out
===============================================================================

``signoff run signoff/cbc_slice.toml -j 4 -D build=build/h_slice --out
build/h_slice/signoff`` was run on the layout of run ``slice_route_002``
(commit f0b06b4, the present register bus). It took 14 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 200 s
   PASS  routing      6 of 6 items passed, 421 s
   FAIL  drc          3 of 4 items passed, 679 s
           fail pending/rule/V1.S.3: nothing fails under the pending row
             cbc_slice:drc:rule/V1.S.3: remove the row
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 3.8988, recorded as 4.1784 (within 0.0836)
   SIGNOFF FAIL cbc_slice (not signed off): 27 passed; failed: drc, record

The two V1.S.3 markers are gone from the sampled windows, and the deck finds
no other rule that stock blocks do not break. The pending row for them now
covers nothing, which fails the check until the row is removed from the
pending list. ``--only drc --seed 1`` drew another 36 windows and passed as
well (3 of 3 items). The power of the workload fell by 6.7%, beyond the 2%
that the record check allows, because the pin map moved the interface logic.
The figures are recorded again on the final layout.

The following table compares the sign-off figures with those of run
``slice_signoff_006``.

=========================  ====================  ====================
Figure                     slice_signoff_006     slice_signoff_007
=========================  ====================  ====================
Setup slack, SS            +203.1 ps             +194.6 ps
Hold slack, FF             +10.0 ps              +8.7 ps
Clock latency, skew, SS    236 ps, 18 ps         213 ps, 29 ps
Static IR drop             0.74% VDD, 0.75% VSS  0.74%
Power (workload, TT)       4.18 mW               3.90 mW
Wire length                197,360 um            199,679 um
V1.S.3 markers             2                     0
Mutants, all and control   90% and 90%           96.7% and 95%
Verdict                    OPEN                  FAIL (stale pending
                                                 row, record)
=========================  ====================  ====================

The register link of the new RTL landed on the main line during this run,
so the layout was built again from synthesis (run ``slice_route_003``).
