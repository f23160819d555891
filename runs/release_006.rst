Release 1.5 sign-off
====================

Release 1.5 gives each staging buffer of the top a deferred-beat register,
so that its reader has the bank first and payload moves 32 bytes a cycle
each way whatever the phase of ``stream_in`` and ``stream_out`` (commit
b2b9152, record ``staging_banks_001``). The change is in the top's RTL
alone. The tops of both steppings were laid out again from synthesis with
the same floorplan, pins, macros, grid and settings, and the slices'
databases are byte for byte those of release 1.2 (record ``top_route_022``).
The bench checks the miss streams and the reads after a hold at the end of
``test=latency``.

Each level was signed off by a whole run in the project's build, one at a
time, as ``signoff run signoff/LEVEL.toml -j 8 --record``. The build had
been brought up to date by ``make flow FLOW_THREADS=8`` on b2b9152, each
stage redone only where the content of its inputs had changed. Later commits
change only the bench, documents, records and ``signoff/pending``. The
slices were signed off again because their bench holds the top's RTL.

1. Sign-off
===========

The following table gives the runs. Their figures are in
``runs/signoff.csv``, written by ``--record``.

===================  ===========  =======  ==================================================  ========
Run                  Level        Commit   Verdict                                             Time
===================  ===========  =======  ==================================================  ========
top_signoff_011      cbc_top      d5a074d  SIGNOFF FAIL, 27 checks pass, lvs open (wells),     1,828 s
                                           levels fails: the slice's report predates the RTL
slice_signoff_015    cbc_slice    c71f37c  SIGNOFF PASS, 28 checks                             549 s
top_signoff_012      cbc_top      94780a7  SIGNOFF OPEN, 28 checks pass, lvs open (wells)      1,889 s
slice_b_signoff_005  cbc_slice_b  94780a7  SIGNOFF PASS, 29 checks                             640 s
top_b_signoff_005    cbc_top_b    94780a7  SIGNOFF OPEN, 29 checks pass, lvs open (wells)      1,872 s
===================  ===========  =======  ==================================================  ========

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail cbc_slice: build/signoff/cbc_slice/report.json says PASS, but changed since: rtl/top/cbc_egress_staging.sv, rtl/top/cbc_ingress_staging.sv

   SIGNOFF PASS cbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  lvs          6 of 7 items passed, 427 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record

The first top run found the slice's sign-off of release 1.4 older than the
staging RTL, which the slice's bench simulates, so the slices of both
steppings were signed off again on their unchanged databases before the
tops. The tops' only open item is then the wells row of ``signoff/pending``
(``tool:``), with the same 1,488 n-wells at x = 266.004 um as in every
release since 1.0. Setup at SS is +39.0 ps on stepping A (+23.8 ps in
release 1.4) and +40.7 ps on stepping B, hold at FF +10.7 ps on both, and
the top's static drop 0.888% and 1.176% (A) and 0.887% and 1.175% (B). The
bench's staging figures are 2.00, 2.00, 2.83 and 3.84 cycles a miss for one
to four beats, 32 bytes a cycle of W beats and 32 bytes a cycle out of
``stream_out`` after a hold (``bench_staging_*``), and the workload run
takes 37,595 cycles on stepping A and 37,607 on stepping B. Stepping B's
frozen layout and ECO equivalence items pass. Coverage of the top bench is 99.6% of lines
and 99.3% of branches, and the tops' mutant draws catch 96.7% and 95%
(survivors 15 and 93, as in release 1.2). The slices' figures are those of
release 1.4.

2. Project checks and the drop with SRAM power
==============================================

``make project-checks`` ran on both steppings on commit d5a074d (12 minutes). Every check
passed but the spine counts of both steppings, which failed only because
band ``u_slice3_1`` now passes while it still stood in ``signoff/pending``;
with its row taken out and the other rows given the new figures, ``make
spine-count-final`` and ``spine-count-b`` end with every item passed or open.
Flat timing over both levels gives stepping A SS setup +43.3 ps, shift
+72.0 ps and FF hold +10.4 ps, and stepping B +43.3 ps, +76.7 ps and
+9.9 ps. Stepping B's ECO bounds are 81 gates with 8 flops at the top and 6
of 71,598 instances moved, and 22 gates in the slice. ``make ir-sram`` and
``make ir-sram-b`` gave the drop of both levels together with 1.2 mW a SRAM:
VDD 1.72% and VSS 2.10% on stepping A (slice 0.541% and 0.514%, top 1.182%
and 1.589%, run ``ir_sram_006``) and 1.72% and 2.10% on stepping B (slice
0.541% and 0.512%, top 1.181% and 1.589%, run ``ir_sram_007``), against 3%
a rail.

3. Hand-off
===========

``make handoff`` and ``make handoff-b`` wrote and checked the views of both
steppings from the final databases (``FLOW_THREADS=4``, 7 minutes each, on
commit c71f37c). The top's own views give SS setup +32.0 ps in ``func`` and
FF hold +10.8 ps on both steppings; the slice views are release 1.2's. The
integration notes, section 8.3, give the checks.

4. Released steppings
=====================

``runs/release_1.5.sha256`` was generated by ``sha256sum`` over the project
build from which the sign-off ran, on the file list of release 1.4's
checksums. Against release 1.4 the 45 files of ``cbc_top`` and the 29 of
``cbc_top_b`` differ, and the slices' files are equal. ``make release-flow
RELEASE=1.5`` rebuilt release 1.5 from b2b9152 in a clone below the build
folder, with 180 of 180 files equal (7 minutes, run ``release_flow_15``).
``make release-flow RELEASE=1.4`` on the release 1.5 tree rebuilt release
1.4 from e4441d4, with 180 of 180 files equal (8 minutes, run
``release_flow_14b``), so the change leaves release 1.4 buildable byte for
byte. The GDS files are not in the lists, since they carry time stamps.

5. CI
=====

``.ci/run`` passed on a clean clone of commit 78bf42e with an empty HOME, 5
of 5 steps in 19 minutes while other runs shared the cores. Later commits
change only documents and records.

6. Checks run after the sign-off
================================

The following checks ran on the release 1.5 databases and bench after the
four sign-off runs, each into its own folder. No database changed.

=======================  ==================================================  ====================================
Run                      Check                                               Result
=======================  ==================================================  ====================================
phase_runs_003           ``make phase-runs PHASE_JOBS=3``                    825 of 825 runs pass (eleven core
                                                                             periods, three starting states);
                                                                             longest run 8.8 s
drc_top_s2_r15, s3       ``--only drc --seed N -j 2``, N = 2 and 3, cbc_top  pass, no judged marker; 56 min each
drc_top_b_s2_r15, s3     the same on cbc_top_b                               pass, no judged marker; 55 min each
mutants_s2_r15           ``--only mutants --seed 2 -j 3`` on both tops       tops 29 of 30 and 20 of 20, survivor
                                                                             4, as on the release 1.4 bench
=======================  ==================================================  ====================================

The seed draws of DRC report 128,454 and 132,575 markers a draw on stepping
A in the rules that stock blocks break too, which sign-off does not judge.
``scripts/drc_windows.py`` counts 373 distinct windows of the 1,066 over the
default draw and seeds 2 and 3 at each stepping, and 693 windows of each
top were not drawn. Stepping B's draws report 128,469 and 132,594 markers
in the same rules.

7. Sign-off from a clean checkout
=================================

Commit 4315c72, whose layout inputs are those of b2b9152 (later commits
change only documents and records), was cloned into an empty folder with an
empty build folder, and ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` ran
in 110 minutes while other runs shared the cores. It built every level of
both steppings from the committed sources, signed them off one at a time,
and ran the project checks of both steppings and the drop with 1.2 mW a
SRAM.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS cbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: lock, antenna, rebuilt, faults
   project-checks: passed
   signoff: every level and project check passed or is open in signoff/pending

The verdicts are those of section 1, with the wells row the only open item,
and each run's ``record`` item passed, so its figures equal those that
section 1's runs wrote to ``runs/signoff.csv``. Every project check passed,
the spine counts included, since ``signoff/pending`` at that commit already
held the new rows. Flat timing gives the same slack (A +43.3 ps and
+10.4 ps, B +43.3 ps and +9.9 ps), and the drop with SRAM power the same
0.541% and 0.514% in the slice and 1.182% and 1.589% at the top. The 180
files of ``runs/release_1.5.sha256`` in the clean build are byte for byte
those of the project build. The ``lock`` item is not applicable in a clone
outside the project's folder, since the locked copies it compares with are
not there; in the project build it passed (section 1).

8. Not run
==========

- ``--release`` runs.
- DRC draws with seeds 4 and 5 on the new tops.
- Timing of stepping B's bench runs on the release 1.5 bench.
- Mutant draws of the slices with seeds other than the default on the
  release 1.5 bench, and of the tops with seeds other than the default and 2.
