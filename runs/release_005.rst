Release 1.4 sign-off
====================

Release 1.4 gives payload dispatch six install entries a slice (commit
20d8871), so that a stream of one-unit misses of one beat to one slice runs
at the two cycles a miss of the interface specification, section 2.5
(record ``install_entries_001``). The change is in the top's RTL alone. The
tops of both steppings were laid out again from synthesis with the same
floorplan, pins, macros, grid and settings, and the slices' databases are
byte for byte those of release 1.2 (record ``top_route_021``). The bench
checks the stream on every slice at the end of ``test=latency``.

Each level was signed off by a whole run in the project's build, one at a
time, as ``signoff run signoff/LEVEL.toml -j 8 --record``: the slices on
commit 8012e5f, whose databases are release 1.2's, and the tops on commit
e4441d4, which holds the last layout change (the top ECO stage that moves the
scan input repeaters into the slices to SLVT). The build had been brought up
to date by ``make flow FLOW_THREADS=8``, each stage redone only where the
content of its inputs had changed. After the merge, ``make signoff`` ran
from a clean checkout with the same verdicts (section 7).

1. Sign-off
===========

The following table gives the four runs. Their figures are in
``runs/signoff.csv``, written by ``--record``.

===================  ===========  =======  ==================================================  ========
Run                  Level        Commit   Verdict                                             Time
===================  ===========  =======  ==================================================  ========
slice_signoff_014    cbc_slice    8012e5f  SIGNOFF PASS, 28 checks                             541 s
top_signoff_010      cbc_top      e4441d4  SIGNOFF OPEN, 28 checks pass, lvs open (wells)      1,688 s
slice_b_signoff_004  cbc_slice_b  8012e5f  SIGNOFF PASS, 29 checks                             593 s
top_b_signoff_004    cbc_top_b    e4441d4  SIGNOFF OPEN, 29 checks pass, lvs open (wells)      1,615 s
===================  ===========  =======  ==================================================  ========

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 422 s
           fail wells: 1488 n-wells reach no tap (fill every row): 266.004,160.65 um, 266.004,137.43 um, ... [open: tool: ...]
   PASS  slack        39 of 39 items passed, 526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... bench_cycles=37649 bench_hit_latency_cycles=10 bench_free_way_miss_cycles=2 synth_cells=41466 ...
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record

The tops' only open item is the wells row of ``signoff/pending`` (``tool:``):
the same 1,488 n-wells at x = 266.004 um as in every release since 1.0.
Setup at SS is +23.8 ps on stepping A and +23.9 ps on stepping B, hold at FF
+10.9 ps on both, the top's static drop 0.760% and 0.995% (A) and 0.759% and
0.994% (B). The bench's free-way stream gives 2.00 cycles a miss on every
slice (``bench_free_way_miss_cycles``), and the workload run takes 37,649
cycles on stepping A and 37,797 on stepping B. Coverage of the top bench is
99.6% of lines and 99.3% of branches, and the tops' mutant draws catch 96.7%
and 95% (survivors 15 and 93, as in release 1.2).

2. Project checks and the drop with SRAM power
==============================================

``make project-checks`` passed on both steppings: flat timing over both
levels (stepping A SS setup +25.0 ps, shift +51.0 ps, FF hold +11.3 ps;
stepping B +25.7 ps, +50.5 ps and +11.3 ps), scan shift of every chain,
floorplan, abstract, spine and well-tap checks (the spine and band rows stay
open in ``signoff/pending``), and stepping B's ECO bounds (slice 22 gates,
top 85 gates and 8 flops, 0.03% of stepping A's instances moved at each
level). ``make ir-sram`` and ``make ir-sram-b`` gave the drop of both levels
together with 1.2 mW a SRAM: VDD 1.41% and VSS 1.91% on stepping A (run
``ir_sram_004``) and 1.41% and 1.90% on stepping B (``ir_sram_005``),
against 3% a rail.

3. Hand-off
===========

``make handoff`` and ``make handoff-b`` wrote and checked the views of both
steppings from the final databases (``FLOW_THREADS=4``, 14 minutes). The
top's own views give SS setup +24.5 ps (A) and +22.0 ps (B) in ``func``, FF
hold +11.3 ps on both; the slice views are release 1.2's. The integration
notes, section 8.3, give the checks.

4. Released steppings
=====================

``make release-flow`` rebuilt release 1.2's databases from its sign-off
commit 25ebb3a in a clone below the build folder, and 180 of the 180 files of
``runs/release_1.2.sha256`` were equal. The GDS files are not in that list,
since they carry time stamps.

5. CI
=====

``.ci/run`` passed on a clean clone of the release's merge commit e5f7e42
with an empty HOME, 5 of 5 steps in 15 minutes.

6. Checks run after the release
===============================

The following checks ran on the release 1.4 databases and bench after the
merge commit e5f7e42, each into its own folder. No database changed.

=======================  ==================================================  ====================================
Run                      Check                                               Result
=======================  ==================================================  ====================================
top_lvs_retry_004        ``--only lvs`` on cbc_top                           wells open as before (1,488 n-wells,
                                                                             x = 266.004 um); 6 of 7 items pass
phase_runs_002           ``make phase-runs PHASE_JOBS=3``                    825 of 825 runs pass (eleven core
                                                                             periods, three starting states)
mutants_s2_r14           ``--only mutants --seed 2 -j 3`` on all four        slices 28 of 30 and 20 of 20, tops
                         levels                                              29 of 30 and 20 of 20; survivors 0,
                                                                             10 and 4, as on the release 1.3
                                                                             bench
drc_top_s2_r14 to s5     ``--only drc --seed N -j 2``, N = 2 to 5, cbc_top   pass, no judged marker; 57 to 58 min
drc_top_b_s2_r14 to s5   the same on cbc_top_b                               pass, no judged marker; 59 to 60 min
release_flow_14          ``make release-flow RELEASE=1.4``                   180 of 180 files equal to
                                                                             ``runs/release_1.4.sha256``
release_slice_b_r14      ``--release -j 8`` on cbc_slice_b                   SIGNOFF PASS, 30 checks
release_top_b_r14        ``--release -j 8`` on cbc_top_b                     SIGNOFF FAIL on the lvs wells item
                                                                             alone; 30 checks pass
=======================  ==================================================  ====================================

The four seed draws of DRC report 124,527 to 128,113 markers a draw in the
17 rules that stock blocks break too, which sign-off does not judge.
``scripts/drc_windows.py`` counts 468 distinct windows of the 1,066 over the
default draw and the four seed draws, at each stepping; 598 windows of each
top were not drawn. ``runs/release_1.4.sha256`` was generated by
``sha256sum`` over the project build from which the sign-off ran, on the
file list of release 1.2's checksums. Under ``--release`` an open row of
``signoff/pending`` fails, so stepping B's top fails on the wells row, as
in release 1.2; every other check passes, the ``record`` item included.

7. Sign-off from a clean checkout
=================================

Commit 84f82d9, whose layout inputs are those of e4441d4 (later commits
change only documents, records and ``signoff/pending``), was cloned into an
empty folder with an empty build folder, and ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8`` ran in 127 minutes. It built every level of both
steppings from the committed sources, signed them off one at a time, and ran
the project checks of both steppings and the drop with 1.2 mW a SRAM.

.. code-block:: text

   SIGNOFF PASS cbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: lock, antenna, rebuilt, faults
   project-checks: passed
   signoff: every level and project check passed or is open in signoff/pending

The verdicts are those of section 1, with the wells row the only open
item. Each run's ``record`` item passed (20 to 22 figures), so its figures
equal those that section 1's runs wrote to ``runs/signoff.csv``. Flat timing
gives the same slack (A +25.0 ps and +11.3 ps, B +25.7 ps and +11.3 ps), and
the drop with SRAM power the same 1.41% and 1.91% on stepping A. The 180
files of ``runs/release_1.4.sha256`` in the clean build are byte for byte
those of the project build. The ``lock`` item is not applicable in a clone
outside the project's folder, since the locked copies it compares with are
not there; in the project build it passed (section 1).

8. Not run
==========

- ``--release`` runs of stepping A.
- Mutant draws with seeds other than the default and 2.
