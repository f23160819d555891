Top sign-off on the slice's single-cut SRAM vias
================================================

Run ``top_signoff_006`` repeated the top's whole sign-off with ``-j 8 -D
build=build/final`` on the layout of run ``top_route_018`` and the slice of
commit 5c34615, whose finish stage replaces the two-cut via4-5 arrays on the
SRAM supply bars by single cuts with 72 nm pads. The slice was signed off
first on its new GDS (SIGNOFF PASS, 29 checks, the figures of
``slice_signoff_010``). The slice's views came out unchanged, so the top's
layout stages did not run again and only the top GDS was merged anew. The
run took 24 minutes.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 414 s
   PASS  slack        39 of 39 items passed, 299 s
   PASS  routing      6 of 6 items passed, 772 s
   PASS  ir           2 of 2 items passed, 864 s
   FAIL  drc          ... nothing fails under the pending row cbc_top:drc: remove the row
   SIGNOFF FAIL cbc_top (not signed off): 28 passed; failed: drc; open: lvs

1. DRC
======

The 1,900 M4.W.3 markers of run ``top_signoff_005`` are gone, and no rule
outside those that stock blocks break has a marker (214 of 1,066 windows).
The cause was that the top's DRC takes the SRAMs of the top itself as their
LEF pins, but not the SRAMs inside a slice copy, so each 96 nm pad of the
slice grid stood alone there. The remaining failure is the stale pending row,
which was removed in the next commit.

2. Wells
========

The wells item named the same 1,488 n-wells at x = 266.004 um as before,
the centre of the east copies' full-width rows. It stays a ``tool:`` row,
which now covers both steppings. ``make well-taps`` passes on the merged
GDS of this run (2,872 n-wells, each with a tap).

3. Figures
==========

The following table compares the figures with run ``top_signoff_005``.

==============================  ==================  ==================
Figure                          top_signoff_005     top_signoff_006
==============================  ==================  ==================
Setup, SS func / shift          +4.7 ps / +86.7 ps  +4.7 ps / +86.7 ps
Hold, FF / TT / SS              +10.5 / +15.2 /     +10.5 / +15.2 /
                                +26.8 ps            +26.8 ps
Judged DRC markers              1,900               0
LVS wells                       1,488 (tool row)    1,488 (tool row)
Static IR drop                  1.15%               1.15%
Power (workload, slices in)     34.7 mW             34.7 mW
Verdict                         FAIL on record      FAIL on a stale row
==============================  ==================  ==================

With the row removed, the open wells row is the only item left, so the
verdict expected from the same inputs is OPEN. That is confirmed by the
clean-checkout run of the release (``runs/release_001.rst``).
