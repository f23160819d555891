Release 1.1 sign-off from a clean checkout
==========================================

Commit 8debcee was cloned into an empty folder and built and signed off with
one command, ``HOME=<empty folder> make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8``, which took 185 minutes while other draws shared the
cores. It ran the four whole sign-offs and then the project's checks of
both steppings. Release 1.1 changes no RTL of either stepping and no
floorplan, pin, macro, power grid or clock tree. Every final database,
netlist, timing view, abstract and SPEF file (88 files) came out byte for
byte equal to those built in the same session from commit 293a848, which
carries release 1.0. The four GDS files differ only in the times that the
GDS writer puts in each cell's header (1,552 bytes in the slice's), and
KLayout's layout comparison finds each pair equal. The four runs are named
in the following table.

===================  ===========  =========================================
Run                  Level        Verdict
===================  ===========  =========================================
slice_signoff_012    cbc_slice    SIGNOFF PASS, 28 checks
top_signoff_008      cbc_top      SIGNOFF OPEN, 28 checks pass, lvs open
slice_b_signoff_002  cbc_slice_b  SIGNOFF PASS, 29 checks
top_b_signoff_002    cbc_top_b    SIGNOFF OPEN, 29 checks pass, lvs open
===================  ===========  =========================================

.. code-block:: text

   SIGNOFF PASS cbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: lock, antenna, rebuilt, faults

The project's checks then ran on both steppings (``make project-checks``),
and the target ended with "signoff: every level and project check passed
or is open in signoff/pending". Its summary follows. The spine and band
items stand open in ``spine-count-final`` and ``spine-count-b`` under their
rows of ``signoff/pending`` (388 routed wires at x = 76.0 um, six bands 70.7
to 76.8%), and ``floorplan-check-b`` gives stepping B's final slice
utilization (65.4%) without a verdict.

.. code-block:: text

   flat-timing          passed    272 s
   scan-shift           passed    329 s
   reset-xcheck         passed      1 s
   alloc-cycles         passed     14 s
   floorplan-check      passed      5 s
   floorplan-check-final passed     13 s
   abstract-check       passed      3 s
   spine-count-final    passed     11 s
   well-taps            passed     42 s
   flat-timing-b        passed    264 s
   slice-b-scan-shift   passed     74 s
   top-b-scan-shift     passed    309 s
   reset-xcheck-b       passed      2 s
   alloc-cycles-b       passed     15 s
   floorplan-check-b    passed     19 s
   abstract-check-b     passed      5 s
   spine-count-b        passed     19 s
   well-taps-b          passed     47 s
   slice-b-bounds       passed     11 s
   top-b-bounds         passed     49 s
   project-checks: passed

1. Findings of the release 1.0 review
=====================================

The following table gives each finding and what was done for it.

======  ===========================================================================
ID      Fix
======  ===========================================================================
RV-10   ``make signoff`` runs ``make project-checks`` after the four sign-offs
        (``flow/signoff_checks.mk``): flat timing at SS and FF in both modes, scan
        shift, the four-state reset check, the allocator's cycle bench, the
        floorplan check on the placed and final databases, the abstract check,
        the spine count on the routed top and the well taps, on both steppings,
        and the ECO bounds. It fails if any check fails; a miss listed in
        ``signoff/pending`` stays open inside its check. Flat timing of stepping
        B ran for the first time. The floorplan check stopped on routed
        databases (a wire was walked with a method that the database lacks), and
        was fixed; at the final stage it gives the slice's start utilization
        without a verdict, since that is a figure of placement.
RV-11   The README's targets table has a row, figure and run for each target the
        finding names. The frame allocator's pop, split and head-update cycles
        are measured by a new unit bench (``make alloc-cycles``, record
        ``alloc_cycles_001``), and flat timing now gives the worst port slack of
        each interface.
RV-12   The README and this record name each release by the commit of its
        ``make signoff`` and by the record's title; the tags are kept.
RV-13   The plan's top size (sections 5.3 and 5.4) is the synthesis of the
        released RTL by unit, computed by ``scripts/unit_cells.tcl`` (record
        ``top_synth_002``): 40,171 cells, 14,433 registers.
RV-14   The bit-10 survivor of the two-unit class count is killed by a new
        first phase of the frames run (1,026 frames on the two-unit list, then
        popped). Every survivor of the draws of both steppings, at the default
        seed and at seed 2, is listed in the verification plan (section 8)
        with the run that now fails it or the reason that no input reaches
        it; four have no test yet and are listed as such. The draws are
        recorded in ``runs/mutants_002.rst``; on the final bench every level
        passes its bars at both seeds (section 5).
RV-15   Four other DRC draws (``--seed`` 2 to 5) ran at both levels of
        stepping A and at stepping B's slice, and two (seeds 2 and 3) at
        stepping B's top (section 4). No draw found a judged marker, so no
        database was rebuilt.
RV-16   The run list moved to ``tests/cases/runs.txt``; the bench make file,
        stepping B's copy and ECO 1's bench patch follow it.
RV-17   ``runs/top_route_020.rst`` describes the band change fully enough to
        remake it, with its values, and says that the shares and leg counts were
        tried in turn, not derived. The spine and band rows stay pending.
RV-18   The stamps hash paths inside the project relative to its root, and text
        fields with them. A second clone of the release commit in another
        folder, given a copy of the release build, ran ``make flow`` in 13 s
        and redid no stage.
======  ===========================================================================

2. Figures
==========

The following table gives the main figures of the four runs beside those of
release 1.0 (``runs/release_001.rst``).

==========================  ==============  ==============  ==============  ==============
Figure                      cbc_slice       cbc_top         cbc_slice_b     cbc_top_b
==========================  ==============  ==============  ==============  ==============
Setup at SS, func / shift   +183.9 ps       +4.7 / +86.7    +183.9 ps       +4.7 / +86.7
Hold at FF / TT / SS        +12.6 / +22.4   +10.5 / +15.2   +12.6 / +22.4   +9.3 / +15.2
                            / +38.4 ps      / +26.8 ps      / +38.5 ps      / +26.8 ps
Static IR drop, VDD / VSS   0.541 / 0.510%  0.669 / 1.147%  0.541 / 0.512%  0.667 / 1.144%
Power (workload)            4.26 mW         34.70 mW        4.26 mW         34.66 mW
Placed cells                33,694          60,188          33,705          60,260
Judged DRC markers          0               0               0               0
Mutants, all / control      100% / 100%     96.7% / 95%     100% / 100%     96.7% / 95%
Line / branch coverage      99.8% / 99.7%   99.6% / 99.3%   99.8% / 99.7%   99.6% / 99.3%
Release 1.0, mutants        100% / 95%      96.7% / 95%     100% / 90%      93.3% / 95%
==========================  ==============  ==============  ==============  ==============

Every figure but the mutants equals release 1.0's, whose layouts and
sign-off command were the same. The mutants differ because the bench
grew (section 5). The drop with 1.2 mW a SRAM, which the specification
sets, was run afterwards on the same databases (``make ir-sram``, run
``ir_sram_001``, commit 38527f9): slice VDD 0.541% and VSS 0.510%, top VDD
0.871% and VSS 1.560%, so both levels together drop 1.41% and 2.07%
against 3% a rail. The workload gives the SRAMs their Liberty power only
(0.88 mW for the slice's six).

3. Release bars
===============

``signoff run --release`` was then run on both levels of stepping B, one
after the other and each into a folder of its own
(``build/signoff/release_cbc_slice_b`` and
``build/signoff/release_cbc_top_b``), in a copy of the clone's folder with
its build, while the project's checks ran in the clone itself.

.. code-block:: text

   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 947 s
           fail wells: 1488 n-wells reach no tap (fill every row): 266.004,160.65 um, ... [open: tool: ...]
   SIGNOFF FAIL cbc_top_b (not signed off): 29 passed; failed: lvs; not applicable: lock, antenna, rebuilt, faults

The slice of stepping B passes the release bars (1,115 s). The top fails
them only because an open item fails under ``--release``, and its one open
item is the wells row (3,801 s). Release 1.1 goes out from these databases
with the top not signed off, as release 1.0 did.

4. DRC draws
============

Sign-off's DRC runs its deck on a drawn sample of windows: 36 of the slice's
144 and 214 of the top's 1,066. Four other draws (``--seed`` 2 to 5) were
run with ``--only drc`` on the databases of release 1.0, which are byte for
byte those of this release, each into its own folder and side by side (``-j
2`` each). ``scripts/drc_windows.py`` counts the distinct windows of several
draws by their drawn content. The following table gives the draws.

============  =====================  ==============  ====================  ===============
Level         Draws                  Judged markers  Distinct windows      Time a draw
============  =====================  ==============  ====================  ===============
cbc_slice     default, seeds 2 to 5  0               80 of 144             17 to 19 min
cbc_top       default, seeds 2 to 5  0               469 of 1,066          106 to 109 min
cbc_slice_b   default, seeds 2 to 5  0               80 of 144             39 to 43 min (-j 1)
cbc_top_b     default, seeds 2, 3    0               375 of 1,066          109 to 110 min
============  =====================  ==============  ====================  ===============

No draw found a judged marker. Every draw reports markers in the rules that
stock blocks break too, which sign-off does not judge (the specification
allows no class of error beyond a stock block's). In the slice's seed
draws they fall in nine rules (LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V2.M3.AUX.2, V5.M6.AUX.2; 19,935 to 22,790 a draw), and at
the top in sixteen (123,654 to 127,463 a draw, most of them V*.AUX.2 via
rules over the grid and M1.S.2 and LIG.S.4-5 in the cells). Stepping B's
slice adds one rule in two draws: eight LIG.LISD.S.7 markers, four beside
each of the two TIEHIx1 tie cells that ECO 1 adds (``eco12330`` at x =
28.5 um, y = 82.4 um and ``eco12331`` at 28.7, 83.7 um). That rule is among
those that stock blocks break (the top's draws find 12 to 24 of them in
stepping A), so the markers are not judged and were not changed; they are
listed as a weakness. The rest of each die, 64 of the slice's 144 windows
and 597 of the top's 1,066 at stepping A, 64 and 691 at stepping B, was not
drawn. Stepping B's top ran two seed draws, not four: its draws at seeds 4
and 5 were stopped at 14 of 214 windows to leave the cores to the release's
sign-off.

5. Mutant draws
===============

The draws are recorded in ``runs/mutants_002.rst``. On the final bench
(commit 749446f, whose bench is the one of this release) the caught
mutants are the following.

===========  ==================  ==================
Level        Default draw        Seed 2
===========  ==================  ==================
cbc_slice    30 of 30, 20 of 20  28 of 30, 18 of 20
cbc_top      29 of 30, 19 of 20  29 of 30, 18 of 20
cbc_slice_b  30 of 30, 20 of 20  28 of 30, 18 of 20
cbc_top_b    29 of 30, 19 of 20  29 of 30, 18 of 20
===========  ==================  ==================

The bars are 26 of 30 and 14 of 20. The bench grew: the frames run now
takes 125,849 cycles (51,607 before), and stepping B's twelve sign-off runs
together take about 37 s of the 40 s that sign-off allows.

6. Wells row
============

The lvs wells item was run again with this release's sign-off command
(``--only lvs`` on the release databases, and within each top's whole run).
It fails the same way: 1,488 n-wells reach no tap, and the five that it
names lie at x = 266.004 um (y = 160.65, 137.43, 150.93, 152.01 and
133.11 um), the places that release 1.0 named. The row stays a ``tool:``
row, and ``make well-taps`` passes on both steppings' merged GDS.

7. Not run and weaknesses
=========================

The following were not run, or stay open:

- DRC covers only the drawn windows of section 4; the rest of each die was
  never drawn, and the top's DRC does not draw the pins of the SRAMs inside
  a slice copy, which the slice's own DRC checks. Stepping B's top ran two
  seed draws, not four (section 4).
- Eight LIG.LISD.S.7 markers beside ECO 1's tie cells in stepping B's slice
  (section 4) are in a rule that sign-off does not judge and were left.
- Four mutant survivors have no test (verification plan, section 8.3): the
  undefined bits of REBUILD_s, a frame request one cycle later, the pending
  push flag, and the burst order between installs and evictions on the NoC
  write channel.
- Stepping B's twelve sign-off runs take about 37 s of the 40 s that
  sign-off allows, so a longer run needs another shortened.
- The allocator cycle bench reads registers inside the unit and runs on RTL
  only.
- The hand-off views were not written again (``make handoff``), since the
  databases they come from are unchanged; those of release 1.0 stand.
- ``scripts/unit_cells.tcl`` repeats the labelling vote of the top's
  placement script, so that the count can run on a netlist without the
  flow; a change of one is not carried to the other.
- The ``lock`` check reads N/A in a clone outside the project's folder;
  ``signoff lock`` passes in the project's folder on the same commit.
- The spine limit at the west end and six band limits stay open, as in
  release 1.0 (``signoff/pending``).

