Clock phase runs of the release 1.3 bench
=========================================

The bench is run at the released core period of 1.25 ns, and the 900 MHz
grade of stepping B will run it unchanged at 1.111 ns. ``make phase-runs``
builds stepping A's bench and stepping B's (through ``make
stepping-b-sources``) once each and runs every run of each stepping's own
run list at eleven core periods: 1.100, 1.105, 1.108, 1.111, 1.114, 1.117,
1.120, 1.130, 1.150, 1.200 and 1.250 ns. That is 12 runs of stepping A and
13 of stepping B (its sign-off twelve and ``+test=random +seed=2``), 275 in
all, eight at a time, each judged as ``make test`` judges it. The target is
not part of CI.

1. Before the fix
=================

On commit 0c65c5b, 252 of the 275 runs passed. Only the frames and latency
runs failed, at the periods in the following table. Every other run passed
at every period.

=========  ===============  ===============  ===============  ===============
Period     A frames         A latency        B frames         B latency
=========  ===============  ===============  ===============  ===============
1.100 ns   pass             pass             pass             pass
1.105 ns   pass             fail             fail             fail
1.108 ns   pass             pass             fail             fail
1.111 ns   pass             pass             pass             pass
1.114 ns   pass             fail             pass             fail
1.117 ns   fail             fail             fail             fail
1.120 ns   pass             fail             pass             fail
1.130 ns   fail             fail             fail             fail
1.150 ns   pass             pass             fail             fail
1.200 ns   fail             fail             fail             fail
1.250 ns   pass             pass             pass             pass
=========  ===============  ===============  ===============  ===============

Some of the first failure lines were the following::

    A frames 1.117: rebuild: slice 1: READ taken 20 cycles into the transfer, 2 before
      the take by the hold, made the slice refuse the rebuild
    B frames 1.117: rebuild: slice 1: READ taken 22 cycles into the transfer, 1 before
      the take by the hold, let the slice take the rebuild
    B frames 1.150: rebuild: slice 1: READ taken 20 cycles into the transfer, 3 before
      the take by the hold, let the slice take the rebuild
    A latency 1.130: push: slice 0: a push behind a class tail keeps the slice busy
      2 cycles longer than one into an empty class, not 3
    B latency 1.130: push: slice 2: a push behind a class tail keeps the slice busy
      4 cycles longer than one into an empty class, not 3

2. Cause and fix
================

Both checks count core cycles from a fabric clock edge. The rebuild hold
finds the cycle in which the slice takes the REBUILD_s write in a first
transfer and sends the READs of two later transfers against that offset.
The end of a push sweeps the lead of an INVALIDATE against a SLICE_STATUS
read, both timed from a fabric edge, and compares the first busy lead of
two sweeps. A request that crosses from ``fab_clk`` is taken at the next
``core_clk`` edge, so the count from a fabric edge changes by one cycle with
the phase of the core clock at that edge. At 1.25 ns the fabric period is
two core periods and the phase never moves. At other periods it moves by
the fabric period modulo the core period at every edge, and the 1.111 ns
runs passed only because their probes happened to fall at equivalent
phases. The lag from the fabric edge to the first core sample point depends
on the phase as well, so in the B frames line at 1.117 ns the READ meant for
two cycles before the take was accepted a cycle later than the first
transfer's lag gave.

The bench now records the phase of ``core_clk`` (picoseconds since its
rising edge) at the fabric sample point where a check's first probe starts,
and starts every later probe at a sample point with exactly that phase
(commit cc8e09c, verification plan, section 1.5). Free-running clocks bring
a phase back only after the least common multiple of the periods, which is
1,111 fabric cycles at 1.111 ns, so the bench lengthens one low phase of
``core_clk`` instead, while the slice and the bus are idle, and fails the
run with check ``clock phase`` if the phase is not met. At 1.25 ns no cycle
is lengthened. The ECO bench patches needed no change and apply with no
fuzz. The search for other checks that count core cycles across the crossing
found one more, the busy bit read right after an accepted rebuild, which
lands one register transfer into the 258-cycle hold and was left as it is.

3. After the fix
================

On commit 452d068 all 275 runs passed. At 1.25 ns every run printed the
same lines as before, cycle for cycle. At 1.111 ns only the latency and
frames runs changed length, as the following table gives. The workload run
at 1.25 ns keeps its 37,645 cycles (A) and 37,795 (B).

=================  ==============  ==============  ==============  ==============
Run at 1.111 ns    A before        A after         B before        B after
=================  ==============  ==============  ==============  ==============
``test=latency``   35,246          35,024          36,045          35,819
``test=frames``    127,480         127,447         115,448         115,451
=================  ==============  ==============  ==============  ==============

Stepping B's twelve sign-off runs at 1.111 ns were timed by the simulator's
CPU seconds, with the bench of commit 0c65c5b and the fixed one run side by
side, run after run, twice. The following table gives the sums.

======  ============  ==============  ===============
Pass    Load          Bench before    Bench after
======  ============  ==============  ===============
1       about 7       40.7 s          38.6 s
2       about 4       32.6 s          28.5 s
======  ============  ==============  ===============

In the first pass the workload (2.62 to 3.36 s), latency (2.58 to 3.06 s)
and ring (2.67 to 2.89 s) runs took longer with the fixed bench, and in the
second pass every run took less. The workload and ring runs have the same
cycles in both benches, so that spread is the load's, and the change adds no
measurable CPU time.

4. Broken copies and mutants
============================

Each aligned check was run on an RTL copy under the build folder, made from
commit cc8e09c with one line changed, with that copy's own stepping A bench.
The bench of cc8e09c differs from that of 452d068 only in the wording of the
clock phase failure. The following table gives the changes.

===================  ====================================  ==========================================================
Copy                 File                                  Change
===================  ====================================  ==========================================================
Rebuild one cycle    ``rtl/slice/cbc_slice_regs.sv``       ``end else if (rebuild_seen_busy) begin`` split into
early                                                      ``end`` and ``if (rebuild_seen_busy) begin``, so that
                                                           ``rebuilding`` falls while the allocator is still busy
Link clear four      ``rtl/slice/cbc_frame_alloc.sv``      ``busy`` assigned ``clearing && clear_address < 8'hFC``
cycles short                                               in place of ``clearing``
Mutant 100           ``rtl/slice/cbc_inflight_table.sv``   ``alloc_decided <= decided[stay_slot] || stay_decide;``
                                                           made ``... || 1'b0;`` (the head entry's decide term)
Mutant 101           ``rtl/slice/cbc_frame_alloc.sv``      ``push_pending`` with ``push_state != PUSH_IDLE`` made
                                                           ``1'b0`` (the push engine term)
===================  ====================================  ==========================================================

A first copy with the link clear made short by its end address
(``clear_address != 8'hFB``) also left four link words uncleared after
reset, and its frames run failed earlier, at the two-unit class case. It was
replaced by the copy above, which clears every word.

Every copy failed its check at 1.25, 1.111 and 1.13 ns, with the lines in the
following table (step and cycle left out).

===================  ======  ===================================================================================
Copy                 Period  Failure
===================  ======  ===================================================================================
Rebuild one cycle    1.25    rebuild: slice 1: READ taken 19 cycles into the transfer, 2 before the take by the
early                        hold, made the slice refuse the rebuild
                     1.111   the same, READ taken 20 cycles into the transfer
                     1.13    the same, READ taken 19 cycles into the transfer
Link clear four      1.25    rebuild: slice 1: READ taken 16 cycles into the transfer, 2 before the take by the
cycles short                 hold, made the slice refuse the rebuild
                     1.111   the same, READ taken 16 cycles into the transfer
                     1.13    the same, READ taken 17 cycles into the transfer
Mutant 100           1.25    latency: slice 0: one-unit WRITE miss from a stocked class answered 14 cycles
                             after acceptance, not 13
                     1.111   the same
                     1.13    the same
Mutant 101           1.25    push: slice 0: a push behind a class tail keeps the slice busy 0 cycles longer
                             than one into an empty class, not 3
                     1.111   the same
                     1.13    the same
===================  ======  ===================================================================================

The ``clock phase`` check itself failed on a bench copy whose clock
generator ignores the lengthened low phase, at 1.111 ns in the latency run
(``core clock 875 ps past its edge ..., not 857 ps``, slice 0's second
probe) and the frames run (286 ps, not 526 ps, at the rebuild hold's second
transfer). That run printed an older wording of the same line.

5. Release bench
================

The release 1.3 bench adds the statistics reads during traffic and the
ready-pattern monitor (verification plan, sections 1.3 and 2.2) to the bench
above, and the fixes of section 6. ``make phase-runs`` passed all 275 runs
on commit 423a53c, before those fixes. The four copies of section 4 were
made again on commit aabb845, together with the
copy whose counters miss a carry and the copy of the register bridge whose
INJECT_GO_s reads return 0x0000_0001, and each failed at 1.25, 1.111 and
1.13 ns as the following table gives (step and cycle left out).

===================  =======  ===================================================================================
Copy                 Run      Failure at 1.25 ns (the same check at 1.111 and 1.13 ns)
===================  =======  ===================================================================================
Rebuild one cycle    frames   rebuild: slice 1: READ taken 19 cycles into the transfer, 2 before the take by the
early                         hold, made the slice refuse
Link clear four      frames   rebuild: slice 1: READ taken 16 cycles into the transfer, 2 before the take by the
cycles short                  hold, made the slice refuse
Mutant 100           latency  latency: slice 0: one-unit WRITE miss from a stocked class answered 14 cycles
                              after acceptance, not 13
Mutant 101           latency  push: slice 0: a push behind a class tail keeps the slice busy 0 cycles longer
                              than one into an empty class, not 3
Counter carry        frames   statistics: slice 0 WAIT_CYCLES reads 7412 from cycle 8493 to 8509, expected 7360
missed                        to 7396
INJECT_GO_s read     latency  register: INJECT_GO read: 0x08c reads 0x00000001, expected 0x00000000 under mask
nonzero                       0xffffffff
===================  =======  ===================================================================================

6. Starting states
==================

Sign-off runs the bench on netlists from three random starting states of the
registers and from all ones, and the grade will do so at 1.111 ns. Every run
of stepping A's list was therefore run from all ones at the eleven periods
on commit 423a53c. The latency run failed at 1.100 to 1.130 ns::

    A latency 1.111: register: every slice ready: 0x004 reads 0x00000000,
      expected 0x0000000f under mask 0x0000000f

The first STATUS poll after the power-on reset ended OKAY with HRDATA all
ones, so the poll took every slice as ready. Its address phase had been
taken at the second rising edge of ``fab_clk`` after ``fab_rst_n`` rose,
while the AHB-Lite front end was still in its synchronized reset, in which
it answers OKAY with whatever its read data register holds. The interface
specification (section 1.2) allows the first transfer from the third cycle.
At 1.25 ns the poll falls a cycle later and is taken, and from a zero or
random start the stale word rarely reads as every slice ready. The bench's
AHB-Lite master now presents no address phase before the second rising
edge after ``fab_rst_n`` rises, as a master released by its own reset
synchronizer would, and an access that would have come later is not moved.

With that fix the core reset run failed at 1.117 ns, from every start::

    A core_reset 1.117: noc: write of 7 beats to 0xe1e180c000, outside every
      region and the ring

The write response of that burst was taken at the last edge before
``core_rst_n`` fell, and the reset fell while ``core_clk`` was high, after
that edge and before the falling edge at which the bench scores the
transfers of the cycle. The bench cleared its register copy at the reset,
kept the logged write, and scored it after the reset against region bases
of zero. The reset that waits on an AHB-Lite read is timed from a fabric
edge, so at 1.25 ns it never falls in that half cycle. The bench now scores
the transfers taken at the last edge before it clears its model at a core
reset.

``make phase-runs`` now runs every run from the simulator's default start,
from all ones and from one random start (seed 5). On commit aabb845 all 825
runs passed, and at 1.25 ns every run from the default start printed the
same lines and cycles as on commit 423a53c.

7. Not run
==========

The broken copies and mutants were run on stepping A's bench only. The
sign-off's bench, gatesim and mutant checks of the release bench are in the
record of release 1.3. The all-ones runs before the fixes of section 6 were
made on stepping A only, and the netlists were simulated at 1.25 ns only,
within sign-off. Periods outside the eleven above were not run, and a core period above 2.5 ns, for which the
alignment aims several fabric cycles ahead, was not tried. Each aligned
check now runs at the single phase that its first probe finds, so a
failure that shows only at another phase of the same period would pass.
Stepping B's sign-off runs at 1.111 ns took 40.7 s with the earlier bench
at a load of about 7, over the 40 s advised, and 38.6 s with the new one.
