Mutant draws of release 1.2
===========================

The four reachable survivors of the seed-2 draws that had no test in release
1.1 (verification plan, section 8.3 of that release) are answered by the bench
of commit 1e26de7. The seed-2 draws of both levels of both steppings were then
run on that bench, each as ``signoff run CONFIG --only mutants --seed 2 -j 3
--out build/mut/LEVEL_s2``, with ``-D build=build`` and the configurations of
``make stepping-b-sources STEPPING_A_REF=`` for stepping B, two at a time.

1. Survivors and their checks
=============================

The following table gives each survivor of the release 1.1 list with the check
that now fails on it. "A" and "B" name the stepping.

=================  =============================================  ==========================================
Draw, mutant       Place and change                               Check
=================  =============================================  ==========================================
A, B slice 2, 100  in-flight table: head entry's decide term      ``test=latency``, miss latency of 13
A, B top 2, 106    stuck at 0                                     cycles on every slice
A, B slice 2, 101  frame allocator pending push flag: push        ``test=latency``, end of a push behind a
                   engine term stuck at 0                         class tail against one into an empty class
A, B top 2, 105    NoC write burst choice: eviction term stuck    NoC memory, install bursts between two
                   at 0                                           units of an eviction (``test=ring``)
A, B slice 2, 10   slice read data bit 25 inverted                none, no input reaches it (below)
=================  =============================================  ==========================================

Mutant 10 is not a REBUILD_s bit. The synthesized read mux of the slice
registers shares one zero constant between the REBUILD_s line, which
sign-off names, and the default branch. Only the default (word addresses 3,
5, 6 and 7) changes, and REBUILD_s reads zero in bits 31:2 on the mutant. No
access reaches the default, because the register bridge answers a read of
INJECT_GO_s itself and the AHB-Lite slave ends accesses to 0x094 to 0x09C of
a slice window with ERROR. The bench now reads REBUILD_s and INJECT_GO_s as
whole words. That check was seen to fail on an RTL copy whose REBUILD_s
returns bit 25 set (``REBUILD after reset: 0x090 reads 0x02000000``), and the
copy was not kept.

The interface specification gives the rules that the checks implement. Section
2.5 now states that a WRITE or FILL miss into a free way of an idle slice,
from a class that holds a frame, is answered exactly 13 cycles after its
acceptance (measured on the design). The end of a push is judged against
sections 2.5 and 6.2 as they stood: four push cycles behind a tail, one
into an empty class, and idle only with no queued push. Section 4 now states
that installs and evictions alternate by burst, and that between the bursts
of units j and j + 1 of one eviction at most three install bursts take the
write address channel when the read of unit j + 1 had returned before the
first data beat of unit j. The bound follows from the write data queue of
four bursts. The design kept it to one in the ring run's case.

The end-of-push check compares two sweeps on each slice. A SLICE_STATUS read
is queued 4 fabric cycles after a fabric edge, and the INVALIDATE of the
slice's only one-unit block is sent 7 to 30 cycles after the same edge. The
first lead at which the read finds the slice not idle is 12 for a free onto
an empty class 1 and 9 for one behind its tail on every slice. The mutant
moves the second to 12.

The burst order needs installs and eviction bursts waiting together, which
the random traffic never gave: with the mutant on, the workload, ring and
random runs passed unchanged. The ring run now ends with two 8-unit WRITEs
that evict dirty 8-unit blocks while write responses take 600 cycles, so
that the design's eight outstanding bursts fill and both kinds wait for
room. 24 pairs of eviction units are judged there, with at most one install
burst between two.

2. Failures
===========

Each check was seen to fail on its mutant and to pass without it, with the
draw's own bench rebuilt on the new sources (``build/mutbench/DRAW``) and
run as its ``N.log.cmd`` gives, pointed at this worktree and run with the
test named below (``build/mutruns/*.log.cmd``). The following table gives
the failure lines.

===================  ==========  ==================================================================================
Mutant               Run         Failure
===================  ==========  ==================================================================================
A slice 2, 100       latency     slice 0: one-unit WRITE miss from a stocked class answered 14 cycles after
                                 acceptance, not 13
A slice 2, 101       latency     slice 0: a push behind a class tail keeps the slice busy 0 cycles longer than one
                                 into an empty class, not 3
A top 2, 105         ring        4 install bursts between units 3 and 4 of the eviction to ring slot 0, whose read
                                 returned at cycle 16269 before unit 3's data at 16458
A top 2, 106         latency     slice 3: one-unit WRITE miss from a stocked class answered 14 cycles after
                                 acceptance, not 13
B slice 2, 100       latency     slice 0: one-unit WRITE miss from a stocked class answered 14 cycles after
                                 acceptance, not 13
B slice 2, 101       latency     slice 0: a push behind a class tail keeps the slice busy 0 cycles longer than one
                                 into an empty class, not 3
B top 2, 105         ring        4 install bursts between units 3 and 4 of the eviction to ring slot 7, whose read
                                 returned at cycle 26383 before unit 3's data at 26572
B top 2, 106         latency     slice 3: one-unit WRITE miss from a stocked class answered 14 cycles after
                                 acceptance, not 13
===================  ==========  ==================================================================================

The same benches pass the named runs with no mutant on (``+signoff_mutant``
left at its default), and mutant 10 passes them, as section 1 explains.

3. Draws
========

The following table gives the seed-2 draws on the bench of commit 1e26de7,
with the mutants caught of the 30 drawn over all modules and of the 20 in
control logic. The bars are 26 of 30 and 14 of 20. The draws ran two at a
time, each slice draw followed by the top draw of its stepping.

=============  =========  =========  ==========  ==========  =========
Level          Seed       Bench      All         Control     Time
=============  =========  =========  ==========  ==========  =========
cbc_slice      2          1e26de7    28 of 30    20 of 20    568 s
cbc_slice_b    2          1e26de7    28 of 30    20 of 20    598 s
cbc_top        2          1e26de7    29 of 30    20 of 20    738 s
cbc_top_b      2          1e26de7    29 of 30    20 of 20    779 s
=============  =========  =========  ==========  ==========  =========

Sign-off reports mutants 100 and 101 of both slice draws caught by
``test=latency``, and 105 and 106 of both top draws by ``test=ring`` and
``test=latency``. The survivors left are those that no input reaches, with
their reasons in the verification plan, section 8.2:

- slice draws, mutant 0: the in-flight table's installed flag, completion
  term inverted;
- slice draws, mutant 10: bit 25 of the slice's default read data
  (section 1);
- top draws, mutant 4: the NoC master's write response flag without its
  reset, reported as::

    note: survivor 4 (all): rtl/top/cbc_noc_master.sv:208:
    u_payload_engine.u_ingress.g_kind[0].u_kinds.rst_n stuck at 1 in
    'if (!rst_n) begin', in the logic of u_payload_engine.u_noc_master.b_valid

4. Run times
============

The following table gives the cycles and times of every run on commit
1e26de7, with ``make test`` and ``make stepping-b-test STEPPING_A_REF=`` one
after the other while two mutant draws ran on the machine (load about 12 on
15 cores). The release 1.1 column is the record ``mutants_002`` (commit
749446f, taken while two draws ran).

========================  ==============  ==============  ==========  ==========  ==================
Run                       A cycles        A cycles, 1.1   A time      B time      Change
========================  ==============  ==============  ==========  ==========  ==================
``test=workload``         37,645          64,859          3.2 s       3.9 s       600 random requests
                                                                                  in place of 1,200
``test=latency``          31,087          21,400          2.8 s       3.5 s       miss latency, end
                                                                                  of a push
``test=order``            27,457          27,457          2.7 s       2.2 s
``test=inflight``         40,117          40,117          4.0 s       3.6 s
``test=frames``           125,849         125,849         10.5 s      11.5 s
``test=ring``             21,137          14,575          1.5 s       2.8 s       burst order case
``test=ecc``              23,803          23,803          1.9 s       2.1 s
``test=core_reset``       13,386          13,386          1.5 s       1.6 s
``test=fab_reset``        8,213           8,213           0.9 s       0.7 s
``test=registers``        18,821          18,821          1.3 s       1.6 s
``test=random +seed=1``   20,261          42,700          1.7 s       1.6 s       450 requests in
                                                                                  place of 900
``test=random +seed=2``   23,947          47,000          1.8 s       2.0 s       as above
``test=best_fit`` (B)     (150,379 in B)                  none        13.5 s
Sign-off runs                                             33.8 s      48.6 s
========================  ==============  ==============  ==========  ==========  ==================

Stepping B's sign-off runs are its run list less ``+test=random +seed=2``.
The runs of stepping A take 415,800 cycles together, 32,400 fewer than on
commit 749446f. Wall times follow the load: the same frames run took 7.8 s
for the release 1.1 record and 9.2 to 13.8 s here. The simulator's own CPU
seconds, measured one run after another at a load of 8 to 9 while the
release sign-off ran, give a steadier figure, in the following table.

=============================  ==========  ====================================
Runs                           CPU time    Longest
=============================  ==========  ====================================
stepping A, all twelve         24.1 s      frames 8.2 s
stepping B, twelve sign-off    35.8 s      best_fit 8.8 s, frames 8.8 s
=============================  ==========  ====================================

Stepping B is within the 40 s that sign-off advises for all runs together,
with 4.2 s to spare at that load, but not under heavier load (48.6 s of
wall time at a load of 12). The shortened runs are the workload's mixed
traffic (1,200 to 600 requests) and both random runs (900 to 450 requests
each). No check was removed. Because the workload run is shorter, the
recorded ``bench_cycles`` and power figures of all four levels were written
again (``runs/signoff.csv``).

5. Open
=======

Stepping B's runs take 35.8 s of CPU time against the 40 s advised, and
more under load (section 4); its best_fit and frames runs, whose lengths
are set by the stream beats of their installs, were not shortened. The
default-seed draws were not run here and come from the release sign-off.
The INJECT_GO_s read check was not seen to fail, because only a changed
register bridge could fail it. The miss latency of 13 cycles and the end of
a push are checked on a one-unit block and class 1 only. The burst order
bound of three was seen held (at one) in the ring run's case only.
