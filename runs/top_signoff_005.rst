Top sign-off of the floorplan by side
=====================================

``signoff run signoff/cbc_slice.toml`` and then ``signoff/cbc_top.toml`` were
run with ``-j 8 -D build=build/final`` on a build made by ``make
BUILD=build/final signoff`` from commit 4696ee7 (its flow stages gave the
layout of run ``top_route_018`` byte for byte; the make then stopped in the
stepping B stages, see below, so both sign-offs were started by hand with
the commands of the Makefile). The pending list was that of commit
559fc28. The slice run gave SIGNOFF PASS (29 checks, the figures of
``slice_signoff_010``), and its report is the one that the top's ``levels``
check reads. The top run took 24 minutes.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 343 s
           fail wells: 1488 n-wells reach no tap (fill every row): 266.004,160.65 um, ...
   PASS  slack        39 of 39 items passed, 360 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  ir           2 of 2 items passed, 718 s
   OPEN  drc          3 of 4 items passed, 1420 s
           fail rule/M4.W.3: 1900 of 'M4 vertical width may not be an even integer
             multiple of its minimum width' at (213.35, 62.84) in cbc_top, ...
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       11 of 20 items passed, 0 s
   SIGNOFF FAIL cbc_top (not signed off): 27 passed; failed: record; open: drc, lvs

The record check compared the run's figures with those of the first
floorplan's layout in ``runs/signoff.csv`` (setup -22.4 ps, power without
the slices). The new figures were written there afterwards, from this run's
report, so the verdict of this layout is OPEN on drc and lvs; that was not
confirmed by a second run. The drc check ran on 214 of the die's 1,066
windows. Every M4.W.3 marker lies on the M4 pad of a via4-5 array of the
slice's own grid, in all four copies; the cause is in the slice
grid and is listed in ``signoff/pending``. The wells item is listed as a
fault of the sign-off command, and ``make well-taps`` passes on this GDS
(2,872 n-wells, each with a tap).

The following table compares the figures with run ``top_signoff_004``.

==============================  ==================  ==================
Figure                          top_signoff_004     top_signoff_005
==============================  ==================  ==================
Setup, SS func / shift          -22.4 ps / -        +4.7 ps / +86.7 ps
Hold, FF / TT / SS              -19.5 / - / -15.2   +10.5 / +15.2 / +26.8 ps
Router markers, opens           15,567, 20          0, 0
LVS shorts, opens               65, 12              0, 0
Slew and capacitance pins       198 and 1           0 and 0
Static IR drop                  0.99%               1.15%
Clock latency, skew             -                   481 ps, 40 ps
Cells at synthesis, placed      38,335, 61,882      40,171, 60,188
Power (workload, slices in)     17.9 mW (without)   34.7 mW
levels                          N/A                 PASS
Verdict                         OPEN                FAIL on record only
==============================  ==================  ==================
