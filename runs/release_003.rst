Release 1.2 sign-off from a clean checkout
==========================================

Commit 25ebb3a was cloned into an empty folder and built and signed off with
one command, ``HOME=<empty folder> make signoff FLOW_THREADS=8
SIGNOFF_THREADS=12``, which took 187 minutes. It ran the four
whole sign-offs, the project's checks of both steppings and the drop with
1.2 mW a SRAM of stepping A. Release 1.2 changes no RTL of either stepping
and no floorplan, pin, macro, power grid or clock tree, and no layout stage
ran differently: all 92 databases, netlists, DEF, timing views, abstracts
and SPEF files that were compared for release 1.1 came out byte for byte
equal to release 1.1's, and the four GDS files differ only in the time
stamps of their cell headers, KLayout's layout comparison finding each pair
equal. What changed is the bench, the interface specification and the
records. The four runs are named in the following table.

===================  ===========  =========================================
Run                  Level        Verdict
===================  ===========  =========================================
slice_signoff_013    cbc_slice    SIGNOFF PASS, 28 checks
top_signoff_009      cbc_top      SIGNOFF OPEN, 28 checks pass, lvs open
slice_b_signoff_003  cbc_slice_b  SIGNOFF PASS, 29 checks
top_b_signoff_003    cbc_top_b    SIGNOFF OPEN, 29 checks pass, lvs open
===================  ===========  =========================================

.. code-block:: text

   SIGNOFF PASS cbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: lock, antenna, rebuilt, faults

The project's checks then ran on both steppings (``make project-checks``),
followed by ``make ir-sram`` (run ``ir_sram_003``). The summary of the
checks follows.

.. code-block:: text

   flat-timing          passed    234 s
   scan-shift           passed    332 s
   reset-xcheck         passed      1 s
   alloc-cycles         passed     11 s
   floorplan-check      passed      6 s
   floorplan-check-final passed     13 s
   abstract-check       passed      2 s
   spine-count-final    passed     12 s
   well-taps            passed     39 s
   flat-timing-b        passed    270 s
   slice-b-scan-shift   passed     58 s
   top-b-scan-shift     passed    317 s
   reset-xcheck-b       passed      3 s
   alloc-cycles-b       passed     19 s
   floorplan-check-b    passed     21 s
   abstract-check-b     passed      6 s
   spine-count-b        passed     19 s
   well-taps-b          passed     55 s
   slice-b-bounds       passed     11 s
   top-b-bounds         passed     54 s
   project-checks: passed

The spine and band items stand open inside ``spine-count-final`` and
``spine-count-b`` under their rows of ``signoff/pending`` (388 routed wires
at x = 76.0 um, six bands 70.7 to 76.8%), as in release 1.1.

1. Findings of the release 1.1 review
=====================================

The following table gives each finding and what was done for it.

======  ===========================================================================
ID      Fix
======  ===========================================================================
RV-19   Three of the four survivors now fail a check in the bench of both
        steppings (record ``mutants_003``). The interface specification states
        the miss latency of an idle slice (section 2.5, exactly 13 cycles for a
        WRITE or FILL miss into a free way from a class that holds a frame),
        which the latency run checks on every slice and which kills the late
        frame request (slice draws 100, top draws 106). The latency run also
        times SLICE_STATUS reads against the end of a push behind a class tail
        and into an empty class, whose busy windows must differ by three
        cycles, which kills the pending push flag (101). Section 4 states
        that installs and evictions alternate by burst, with a rule seen at
        the ports, and the NoC memory model checks it in a new case of the
        ring run with slow write responses, which kills 105. The fourth,
        slice draw mutant 10, is not a REBUILD_s bit: it inverts bit 25 of the
        slice registers' default read data, which the synthesized read mux
        shares with the REBUILD_s line that sign-off names, and no access
        reaches that default; it is listed with its reason in the
        verification plan (section 8.2). The register map now gives REBUILD_s
        bits 31:2 and INJECT_GO_s as reading zero, and the bench reads both as
        whole words. The seed-2 draws of all four levels were run again on
        the new bench and the default draws ran within this release's
        sign-off (section 5). To keep the run time, the workload's mixed
        traffic went from 1,200 to 600 requests and each random run from 900
        to 450; no check was removed. Stepping B's twelve sign-off runs take
        35.8 s of CPU time, within the 40 s that sign-off advises, at a load
        of 8 to 9.
RV-20   DRC seeds 4 and 5 ran on stepping B's top (section 4), and ``make
        ir-sram-b`` (new, outside ``make signoff``) on stepping B (run
        ``ir_sram_002``, section 2). No judged marker; both levels together
        drop 1.41% (VDD) and 2.07% (VSS) against 3% a rail.
RV-21   ``make timing-profile`` (``scripts/timing_profile.tcl``,
        ``flow/profile.mk``) times the final databases and records the result
        in ``runs/timing_profile_001.rst`` (section 6).
======  ===========================================================================

2. Figures
==========

The following table gives the main figures of the four runs beside those of
release 1.1 (``runs/release_002.rst``).

==========================  ==============  ==============  ==============  ==============
Figure                      cbc_slice       cbc_top         cbc_slice_b     cbc_top_b
==========================  ==============  ==============  ==============  ==============
Setup at SS, func / shift   +183.9 ps       +4.7 / +86.7    +183.9 ps       +4.7 / +86.7
Hold at FF / TT / SS        +12.6 / +22.4   +10.5 / +15.2   +12.6 / +22.4   +9.3 / +15.2
                            / +38.4 ps      / +26.8 ps      / +38.5 ps      / +26.8 ps
Static IR drop, VDD / VSS   0.541 / 0.514%  0.655 / 1.131%  0.541 / 0.512%  0.653 / 1.127%
Power (workload)            4.31 mW         34.46 mW        4.31 mW         34.41 mW
Bench cycles (workload)     37,645          37,645          37,795          37,795
Bench run time (sign-off)   45 s            43 s            58 s            57 s
Placed cells                33,694          60,188          33,705          60,260
Judged DRC markers          0               0               0               0
Mutants, all / control      100% / 100%     96.7% / 95%     100% / 100%     96.7% / 95%
Line / branch coverage      99.8% / 99.7%   99.6% / 99.3%   99.8% / 99.7%   99.6% / 99.3%
Release 1.1, IR drop        0.541 / 0.510%  0.669 / 1.147%  0.541 / 0.512%  0.667 / 1.144%
Release 1.1, power          4.26 mW         34.70 mW        4.26 mW         34.66 mW
Release 1.1, bench cycles   64,859          64,859          65,109          65,109
==========================  ==============  ==============  ==============  ==============

Sign-off times the bench runs under its own load (twelve jobs here), so its
run times are wall times and read higher than the CPU times of section 1.
The drop of the tops is lower than in release 1.1 because the shorter
workload draws less power.

The timing, drop, cell and DRC figures equal release 1.1's, since the
layouts and the sign-off command are the same. Power and the bench's cycle
count changed because the workload run is shorter: the recorded figures
(``runs/signoff.csv``) were written again for this bench with ``--record``
from runs of bench and power on the same databases, and the top's power row
was written as that run's own power plus four slices, because a partial
slice run is not counted at the top. The record check of each whole run
compared against these rows.

The drop with 1.2 mW a SRAM gives the following figures. Stepping A's comes
from this release's ``make ir-sram`` (run ``ir_sram_003``), stepping B's
from ``make ir-sram-b``'s two runs on the release 1.1 databases, which are
byte for byte these (run ``ir_sram_002``, on the configurations of commit
6b6647e).

============  ===========  ==============  ==============  ==============
Stepping      Run          Slice VDD/VSS   Top VDD/VSS     Both, VDD/VSS
============  ===========  ==============  ==============  ==============
A             ir_sram_003  0.541 / 0.514%  0.871 / 1.543%  1.41 / 2.06%
B             ir_sram_002  0.541 / 0.512%  0.871 / 1.556%  1.41 / 2.07%
============  ===========  ==============  ==============  ==============

The limit is 3% a rail for both levels together. Each top run counts every
slice copy at the power of the slice's own run with 1.2 mW a SRAM as its
configuration states (11.463 and 11.464 mW, from the release 1.1 workload);
this release's slice run gives 11.508 mW, 0.4% more, which was not carried
into the top's configuration.

3. Release bars
===============

``signoff run --release`` was then run on both levels of stepping B, one
after the other and each into a folder of its own
(``build/signoff/release_cbc_slice_b`` and
``build/signoff/release_cbc_top_b``) in the clone, once the four whole runs
had ended, while the project's checks and ``make ir-sram`` ran.

.. code-block:: text

   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 1206 s
           fail wells: 1488 n-wells reach no tap (fill every row): 266.004,160.65 um, ... [open: tool: ...]
   SIGNOFF FAIL cbc_top_b (not signed off): 29 passed; failed: lvs; not applicable: lock, antenna, rebuilt, faults

The slice of stepping B passes the release bars (736 s). The top fails them
only because an open item fails under ``--release``, and its one open item
is the wells row (3,840 s). Release 1.2 goes out from these databases with
the top not signed off, as releases 1.0 and 1.1 did.

4. DRC draws
============

Seeds 4 and 5 of stepping B's top, which were stopped in release 1.1, ran
whole (``signoff run signoff/cbc_top_b.toml --only drc --seed N -j 2``, each
into its own folder, on the release 1.1 databases). Both passed with no
judged marker, in 117 and 116 minutes. Their markers lie in the sixteen
rules that stock blocks break too (126,609 and 127,245), as in the other
draws. ``scripts/drc_windows.py`` counts the distinct windows of the
default draw and seeds 2 to 5 as 469 of the die's 1,066 (44%), as at
stepping A. The following table gives the coverage of every level.

============  =====================  ==============  ====================
Level         Draws                  Judged markers  Distinct windows
============  =====================  ==============  ====================
cbc_slice     default, seeds 2 to 5  0               80 of 144
cbc_top       default, seeds 2 to 5  0               469 of 1,066
cbc_slice_b   default, seeds 2 to 5  0               80 of 144
cbc_top_b     default, seeds 2 to 5  0               469 of 1,066
============  =====================  ==============  ====================

This release's own default draws ran with the same seed on the same
layouts as release 1.1's, and were not counted again.

5. Mutant draws
===============

The draws at seed 2 are recorded in ``runs/mutants_003.rst`` (bench of
commit 1e26de7, which is this release's). The default draws are those of
this release's sign-off. The following table gives the mutants caught.

===========  ==================  ==================
Level        Default draw        Seed 2
===========  ==================  ==================
cbc_slice    30 of 30, 20 of 20  28 of 30, 20 of 20
cbc_top      29 of 30, 19 of 20  29 of 30, 20 of 20
cbc_slice_b  30 of 30, 20 of 20  28 of 30, 20 of 20
cbc_top_b    29 of 30, 19 of 20  29 of 30, 20 of 20
===========  ==================  ==================

The top's default draws keep survivors 15 and 93 and the seed-2 draws
survivor 4; the slices' seed-2 draws keep survivors 0 and 10.

The bars are 26 of 30 and 14 of 20. The survivors left are those that no
input reaches, each with its reason in the verification plan (section 8.2).

6. Timing profile
=================

Run ``timing_profile_001`` timed the release 1.1 databases, which are
byte for byte this release's. At 1.25 ns the top's setup margin (+4.7 ps
at sign-off) is on ``stream_out_tready`` to the stream receiver's buffer
count, 14 levels after the 500 ps port budget, and stepping B's hold margin
(+9.3 ps) on ``ahb_haddr[4]`` to the AHB-Lite slave's request address. The
slice's worst setup path runs from the free queue's read pointer to the
frame allocator's free unit count (26 levels, +183.9 ps). With the core
clock at 1.111 ns both slices keep +44.9 ps and the class head update
+177.0 ps, while the top misses by 133.6 ps (stepping A, 970 endpoints) and
the flat top by 115.2 ps. Eight top groups miss by more than 20 ps, four of
them port interfaces whose absolute budgets take a larger share of the
shorter period and four logic depth in end units; none is a wire across a
slice or along the spine, an SRAM's clock to output or the class head
update. The power figures of that record are release 1.1's (34.70 mW at the
top); the shorter workload of this release gives 34.46 mW.

7. Wells row
============

The lvs wells item was run again as the notes of the sign-off command ask
(``--only lvs`` on the release 1.1 databases, run ``top_lvs_retry_002``, and
within each top's whole run here). It fails the same way: 1,488 n-wells
reach no tap, and the five that it names lie at x = 266.004 um. The row
stays a ``tool:`` row, and ``make well-taps`` passes on both steppings'
merged GDS.

8. Not run and weaknesses
=========================

The following were not run, or stay open:

- The tops are not signed off (section 7), and the spine and band rows
  stay open in ``signoff/pending``; they need a change of the plan.
- DRC covers only the drawn windows of section 4 (64 of 144 slice windows
  and 597 of 1,066 top windows never drawn), and the top's DRC does not
  draw the pins of the SRAMs inside a slice copy. The eight LIG.LISD.S.7
  markers beside ECO 1's tie cells in stepping B's slice are in a rule that
  sign-off does not judge and were left.
- ``make ir-sram-b`` is not part of ``make signoff`` (it would add about 40
  minutes) and ran on the release 1.1 databases; the configurations of the
  tops' 1.2 mW runs carry the slice power of the earlier workload (11.463
  and 11.464 mW), which the shorter workload changes by about 0.4%.
- Stepping B's bench runs are within the 40 s that sign-off advises only at
  moderate load (35.8 s of CPU time at a load of 8 to 9); the frames and
  best_fit runs were not shortened. Sign-off's own timing of the runs in
  this release is given in section 2.
- The miss latency and end-of-push checks use one-unit blocks of class 1
  only, the burst-order bound was seen only in the ring run's case, and the
  INJECT_GO_s whole-word check was never seen to fail.
- The timing profile's cycle counts of its fixes are read from the plan and
  were neither simulated nor laid out; hold at 1.111 ns, shift mode and TT
  were not profiled.
- ``scripts/unit_cells.tcl`` and the profile read the unit list of
  ``scripts/top_units.tcl``, but the top's placement script keeps its own
  labelling vote, so a change of one is not carried to the other.
- The hand-off views were not written again, since the databases they come
  from are unchanged; those of release 1.0 stand.
- The ``lock`` check reads N/A in a clone outside the project's folder.
- Both ECOs await their approvals; best fit ends with 507 allocation
  failures against stepping A's 502 on the fragmentation workload.
