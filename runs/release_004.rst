Release 1.3 bench checks from a clean checkout
==============================================

Release 1.3 fixes the testbench for the 900 MHz grade of stepping B, which
will run it unchanged at a core period of 1.111 ns. It changes no RTL,
constraint, floorplan or layout stage of either stepping. What changed is
the bench (two timing checks held to one clock phase, statistics reads
during traffic, a ready-pattern monitor), the interface specification
(section 6.3, reads of a counter while it counts), the verification plan,
the design review and the records.

Commit aabb845 was cloned into an empty folder. Its build folder was a copy
of release 1.2's (``make signoff`` of commit 25ebb3a), and ``make flow
FLOW_THREADS=8`` with an empty HOME then ran in 16 s: every stage of both
steppings found its stamp up to date by the content of its inputs, and only
stepping B's sources were copied and patched again. The 92 databases,
netlists, DEF, timing views, abstracts, SPEF and GDS files that the release
1.2 record compared are byte for byte release 1.2's (``sha256sum -c``, 92
of 92). A build from an empty folder was not run in this release.

The sign-off's function checks then ran on every level of both steppings,
each into its own folder, as ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants,gatesim -j 3 -D build=build --out
build/signoff/r13_LEVEL``, the four levels side by side, followed by the
seed-2 mutant draws (``--only mutants --seed 2``, record
``mutants_004``). The following table gives the runs.

===================  ===========  ====================================================  ==========
Run                  Level        Result                                                Time
===================  ===========  ====================================================  ==========
slice_bench_r13      cbc_slice    design, bench, coverage, mutants, gatesim pass        1,158 s
top_bench_r13        cbc_top      design, bench, coverage, mutants, gatesim pass        1,649 s
slice_b_bench_r13    cbc_slice_b  design, bench, coverage, mutants, gatesim pass        1,222 s
top_b_bench_r13      cbc_top_b    design, bench, coverage, mutants, gatesim pass        1,767 s
===================  ===========  ====================================================  ==========

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1762 s
           note: survivor 15 (all): ../build/stepping_b/rtl/slice/cbc_slice.sv:117: '!alloc_busy' stuck at 1, in the logic of u_slice3.ready_seen
           note: survivor 93 (control): ../build/stepping_b/rtl/common/cbc_fifo.sv:52: u_slice0.u_inflight_table.u_evict_order.empty stuck at 0
   figures: bench_payload_write_bytes_per_cycle=32 bench_payload_read_bytes_per_cycle=32 bench_slice_lookup_pct=100 bench_cycles=37795 bench_hit_latency_cycles=10
   SIGNOFF PARTIAL cbc_top_b (not signed off): 5 passed; not run: lock, size, equiv, ...

The workload run gives 37,645 cycles on stepping A and 37,795 on stepping B,
as in release 1.2, and its stimulus is unchanged, so its activity and the
power and recorded figures that rest on it stand. Power and record were not
run again, and ``runs/signoff.csv`` is unchanged. The test command of CI (``.ci/run``)
passed on a clean clone of commit bd771c3, which holds the same bench, with
an empty HOME (5 of 5 steps, 30 minutes). ``signoff lock`` passes on
the four locked files, with the two limits files of the grade
(``cbc_slice_900``, ``cbc_top_900``), which no configuration uses yet.

1. Findings of the release 1.2 review
=====================================

The following table gives each finding and what was done for it.

======  ===========================================================================
ID      Fix
======  ===========================================================================
RV-22   The rebuild hold (``test=frames``) and the end of a push
        (``test=latency``) now start every probe at a fabric sample point with
        the core clock at the phase that the check's first probe found,
        lengthening one low phase of ``core_clk`` while the bus and the slice
        are idle (verification plan, section 1.5). At 1.25 ns no cycle is
        lengthened and every run is the same cycle for cycle. The search for
        other checks that count core cycles across the crossing found one
        more, the busy bit read right after an accepted rebuild, which one
        cycle of phase cannot move out of the 258-cycle hold. ``make
        phase-runs`` runs both steppings' run lists at eleven core periods
        from 1.100 to 1.250 ns, from three starting states (section 2). Its
        all-ones starts found two more places where the bench depended on
        the phase: the AHB-Lite master could present a transfer while the
        front end was still in its synchronized fabric reset, and a write
        taken at the edge before a core reset was scored against the cleared
        registers. Both are fixed. Both timing checks still fail on the
        broken copies and mutants 100 and 101 (section 3).
RV-23   The interface specification (section 6.3) states that a read of a
        counter returns the exact count of its events up to one core cycle
        inside the access, and that successive reads never decrease but at
        the wrap. The random runs and two steps of the frames run read every
        counter of every slice during traffic, each read held between the
        counts that the ports prove at the address phase and allow at the end
        of the data phase, and never below the previous read (verification
        plan, section 1.3). The check failed on a copy of the RTL whose
        counters take a registered carry into a high part above a 5-bit low
        part and leave the pending carry out of a read (section 3).
RV-24   A monitor counts one-cycle drops, toggling and long lows of
        ``lookup0_rsp_ready``, ``lookup1_rsp_ready``, ``stream_out_tready``
        and ``noc_wready`` while the valid is high, and every run prints the
        counts. Every pattern is driven on every ready by the existing runs
        of both steppings, at 1.25 and 1.111 ns, so no run was added. The
        verification plan, section 2.2, gives the runs and counts.
RV-25   The whole-word read of INJECT_GO_s failed in the latency run on a copy
        of the register bridge that answers it with 0x0000_0001 (section 3).
======  ===========================================================================

2. Clock phase runs
===================

Record ``phase_runs_001`` gives the target and its runs. On the release 1.2
bench, with the target added (commit 0c65c5b), 23 of the 275 runs failed,
all of them frames and latency runs, at 1.105 to 1.200 ns. The following
table gives the failing runs by period, before the fix.

=========  ===============  ===============  ===============  ===============
Period     A frames         A latency        B frames         B latency
=========  ===============  ===============  ===============  ===============
1.105 ns   pass             fail             fail             fail
1.108 ns   pass             pass             fail             fail
1.114 ns   pass             fail             pass             fail
1.117 ns   fail             fail             fail             fail
1.120 ns   pass             fail             pass             fail
1.130 ns   fail             fail             fail             fail
1.150 ns   pass             pass             fail             fail
1.200 ns   fail             fail             fail             fail
=========  ===============  ===============  ===============  ===============

The periods 1.100, 1.111 and 1.250 ns passed every run. On commit 423a53c,
with the statistics reads and the ready monitor, all 275 runs passed.

Sign-off runs the bench on netlists from three random starting states and
from all ones, so the target now runs every run from the simulator's
default start, from all ones and from one random start. From all ones, the
latency run of commit 423a53c failed at 1.100 to 1.130 ns ("every slice
ready: 0x004 reads 0x00000000"), because its first STATUS poll was taken
while the AHB-Lite front end was still in its synchronized reset and ended
OKAY with stale data. With the master held to the third cycle after the
reset, the core reset run failed at 1.117 ns from every start, on a write
scored after a core reset against the cleared registers. On the release
bench (commit aabb845) all 825 runs passed, and at 1.25 ns every run from
the default start has the cycles and lines of commit 423a53c (record
``phase_runs_001``, section 6).

Stepping B's twelve sign-off runs at 1.111 ns took 30.2 s and 29.5 s of the
simulator's CPU time one after the other at a load below 1, 39.7 s at a
load of 6 and 40.9 s eight at a time, on commit 423a53c. The two bench
fixes that followed add no cycle at 1.25 ns and at most a fabric cycle after
each fabric reset at other periods. No run was shortened, because the
release changes add about 1% to the instruction counts of the runs that read
counters and nothing measurable to the others (verification plan,
section 2).

3. Checks seen failing
======================

Each check that this release adds or changes was run on a copy of the RTL
broken for it, made from commit aabb845 with one change and run with its
own build of stepping A's bench at 1.25, 1.111 and 1.13 ns. Every copy failed
at all three periods, and the unchanged RTL passes the same runs. The
following table gives the failures at 1.25 ns.

=======================  =======  ============================================================================
Copy                     Run      Failure
=======================  =======  ============================================================================
Rebuild one cycle early  frames   rebuild: slice 1: READ taken 19 cycles into the transfer, 2 before the take
                                  by the hold, made the slice refuse the rebuild
Link clear four cycles   frames   rebuild: slice 1: READ taken 16 cycles into the transfer, 2 before the take
short                             by the hold, made the slice refuse the rebuild
Mutant 100 (seed-2       latency  latency: slice 0: one-unit WRITE miss from a stocked class answered 14
slice draw)                       cycles after acceptance, not 13
Mutant 101 (seed-2       latency  push: slice 0: a push behind a class tail keeps the slice busy 0 cycles
slice draw)                       longer than one into an empty class, not 3
Counter carry left out   frames   statistics: slice 0 WAIT_CYCLES reads 7412 from cycle 8493 to 8509,
of a read                         expected 7360 to 7396
INJECT_GO_s reads        latency  register: INJECT_GO read: 0x08c reads 0x00000001, expected 0x00000000
0x0000_0001                       under mask 0xffffffff
=======================  =======  ============================================================================

The same counter split with a 4-bit low part failed only at 1.111 ns
(``LOOKUPS reads 560 ..., after 575``), and copies that fold the carry in
and register every event once or twice more passed the random and frames
runs at 1.25 and 1.111 ns, as the specification allows.

4. Figures
==========

The following table gives the figures that this release measured beside
those of release 1.2 (``runs/release_003.rst``). Timing, drop, power, cell,
DRC and LVS figures come from release 1.2's sign-off of the same databases.

============================  ==============  ==============  ==============  ==============
Figure                        cbc_slice       cbc_top         cbc_slice_b     cbc_top_b
============================  ==============  ==============  ==============  ==============
Bench cycles (workload)       37,645          37,645          37,795          37,795
Release 1.2                   37,645          37,645          37,795          37,795
Bench run time (sign-off)     58 s            56 s            82 s            78 s
Release 1.2                   45 s            43 s            58 s            57 s
Line / branch coverage        99.8% / 99.7%   99.6% / 99.3%   99.8% / 99.7%   99.6% / 99.3%
Release 1.2                   99.8% / 99.7%   99.6% / 99.3%   99.8% / 99.7%   99.6% / 99.3%
Mutants, all / control        100% / 100%     96.7% / 95%     100% / 100%     96.7% / 95%
Release 1.2                   100% / 100%     96.7% / 95%     100% / 100%     96.7% / 95%
Gate simulation               24 of 24        24 of 24        24 of 24        24 of 24
============================  ==============  ==============  ==============  ==============

Sign-off times the bench runs as wall time under its own load. The four
levels ran side by side here, three threads each, so the run times read
higher than in release 1.2, whose levels ran one at a time with twelve.

5. Wells row
============

The lvs wells item was run again as the notes of the sign-off command ask
(``signoff run signoff/cbc_top.toml --only lvs`` on the release 1.2
databases, run ``top_lvs_retry_003``, 512 s). It fails the same way with
signoff 1.6d: 1,488 n-wells reach no tap, the five named at x = 266.004 um.
The row stays a ``tool:`` row, and ``make well-taps`` passed on both
steppings' merged GDS in release 1.2, on the same files.

6. Not run and weaknesses
=========================

The following were not run, or stay open:

- No whole sign-off ran, because no database changed. Timing, parasitics,
  power, drop, DRC, LVS, equivalence, the levels check, the project's checks
  and ``make ir-sram`` stand from release 1.2 (``runs/release_003.rst``),
  on byte-for-byte the same files, and the verdicts stand with them: slices
  SIGNOFF PASS, tops SIGNOFF OPEN on the wells row.
- Each phase-aligned check runs at the one phase that its first probe finds
  at a given period. A fault that shows only at another phase of the same
  period would pass, and periods outside the eleven of ``make phase-runs``
  were not run.
- The bench lengthens one low phase of ``core_clk`` before each aligned
  probe at periods other than 1.25 ns. Sign-off's clock item passed on it at
  1.117 ns (``core_clk`` applied at 1.118 ns).
- A counter read catches a missed carry only when it falls in the cycle
  after the low part wraps. The runs caught a 5-bit low part at every period
  tried and a 4-bit one at 1.111 ns only, and a low part of 8 bits or more
  is not likely to be caught. The grade's split counter needs a test of its
  own around the wrap.
- The ECC counters are read during traffic only at zero, since the runs with
  reads inject no tag errors, and the EVICTIONS lower bound trails the
  descriptor write.
- The ready-pattern counts are printed and not judged. On
  ``lookup0_rsp_ready`` toggling rests on the inflight run (14 stretches in
  stepping A at 1.111 ns), and ``noc_wready`` patterns come only from
  random back-pressure.
- Stepping B's sign-off runs are within the 40 s that sign-off advises at a
  light or moderate load only (section 2).
- The four-state simulator ran stepping A's twelve runs (``make
  sim-4state``) and stepping B's twelve sign-off runs (the same call on
  stepping B's sources, by hand) on the release bench at 1.25 and 1.111 ns,
  one run at a time and from its seed 1 only, and every run passed.
- The default DRC draws, spine and band rows, ECO approvals and hand-off
  views are as release 1.2 left them.
