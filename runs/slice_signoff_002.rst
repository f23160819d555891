Slice sign-off after the mutant fix, and the hold margin
========================================================

The slice was signed off in full on the layout built from commit c8460a2
(run ``slice_full2``), whose netlist is the same as that of
``slice_route_001``. The layout flow was then rerun with a hold margin of
20 ps in place of 10 ps, and the slack and electrical checks were run on it
(run ``holdtry``, then commit 321749e).

1. Result of the full run
=========================

The run ended ``SIGNOFF FAIL`` with 26 checks passed and three failed.

===========  ===============================  ======================================
Check        Result                           Note
===========  ===============================  ======================================
gatesim      22 of 22 runs pass               failed before on the bench start
mutants      24 of 30 caught (80%)            control logic passes; six survivors
drc          31 markers of V1.S.3             36 of 143 windows
record       no row in ``runs/signoff.csv``   a release run with ``--record`` is due
===========  ===============================  ======================================

The report lines of the two design misses are::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    fail rule/V1.S.3: 31 of 'Min. corner-to-corner spacing between two V1
         instances—both without a 5 nm M2 end-cap : 30nm' ...; stock blocks have none

2. Hold margin
==============

Hold at FF was +2.9 ps at sign-off, where the flow had read +17.1 ps after
routing. Flat timing of the top reads a few ps worse than the slice alone, so
the margin of hold repair was raised from 10 to 20 ps.

=========================  ============  ============
Figure                     10 ps margin  20 ps margin
=========================  ============  ============
Setup slack, SS (ps)       +211.9        +208.7
Hold slack, FF (ps)        +2.9          +12.7
Flow hold after route      +17.1         +35.1
=========================  ============  ============

3. V1.S.3
=========

The rule asks for 30 nm between the corners of two V1 cuts where neither
has a 5 nm M2 end-cap. The technology rules that the router reads give V1 an
18 nm spacing only. A trial that gave V1 a 30 nm spacing in the router left
9,776 violations after eight rounds, since the rule then also bars aligned
cuts on neighbouring M2 tracks, which the deck allows. The markers remain
open and are listed in ``signoff/pending``.
