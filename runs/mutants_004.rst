Mutant draws of release 1.3
===========================

The default and seed-2 draws of both levels of both steppings were run on
the release 1.3 bench (commit aabb845), which holds the rebuild hold and the
end of a push to one clock phase, reads the statistics counters during
traffic and counts ready patterns. The RTL is release 1.2's, so sign-off
drew the same mutants as in release 1.2 and record ``mutants_003``. Each
draw ran in a clean clone with the release 1.2 databases: the default draws
within ``--only design,bench,coverage,mutants,gatesim -j 3`` of each level,
the four side by side, and the seed-2 draws after them as ``--only mutants
--seed 2 -j 3``, also side by side, each into its own folder
(``build/signoff/r13_LEVEL`` and ``r13_LEVEL_s2``).

1. Draws
========

The following table gives the mutants caught of the 30 drawn over all
modules and of the 20 in control logic. The bars are 26 of 30 and 14 of 20.

=============  =======  ==========  ==========  ================  =========
Level          Seed     All         Control     Release 1.2       Time
=============  =======  ==========  ==========  ================  =========
cbc_slice      default  30 of 30    20 of 20    30 and 20         1,153 s
cbc_top        default  29 of 30    19 of 20    29 and 19         1,644 s
cbc_slice_b    default  30 of 30    20 of 20    30 and 20         1,217 s
cbc_top_b      default  29 of 30    19 of 20    29 and 19         1,762 s
cbc_slice      2        28 of 30    20 of 20    28 and 20         603 s
cbc_top        2        29 of 30    20 of 20    29 and 20         806 s
cbc_slice_b    2        28 of 30    20 of 20    28 and 20         602 s
cbc_top_b      2        29 of 30    20 of 20    29 and 20         853 s
=============  =======  ==========  ==========  ================  =========

Every mutant has the verdict that it had on the release 1.2 bench. The
default draws set aside control mutant 106 of the slices and mutants 19 and
30 of the tops, each of which changes only a RAM's idle pins, unused reads
or scan mode, and redrew them.

2. Survivors
============

The survivors are those of release 1.2, and no input that the interface
specification allows reaches any of them. Each has its reason in the
verification plan, section 8.2.

=================  =====================================================================
Draw, mutant       Place and change
=================  =====================================================================
top default, 15    slice 3, ``ready_seen``: the allocator busy term stuck at 1
top default, 93    slice 0, eviction order queue: empty stuck at 0
slice 2, 0         in-flight table, installed flag: the completion term inverted
slice 2, 10        slice registers: bit 25 of the default read data inverted
top 2, 4           NoC master, write response flag: its reset lost
=================  =====================================================================

Each row holds for both steppings. Stepping B's NoC master line is 210 for
the same statement at line 208 in stepping A, because ECO 2 adds two lines
above it.

3. Mutants of the timing checks
===============================

The checks that record ``mutants_003`` added for the last reachable
survivors still catch them on the phase-aligned bench, as the following
table gives. Sign-off names the first run that fails.

=================  =========================================  ================
Draw, mutant       Place and change                           Caught by
=================  =========================================  ================
slice 2, 100       in-flight table: the decide term of the    ``test=latency``
                   head entry stuck at 0
slice 2, 101       frame allocator: the push engine term of   ``test=latency``
                   the pending push flag stuck at 0
top 2, 105         NoC master: the eviction burst term of     ``test=ring``
                   the write burst choice stuck at 0
top 2, 106         slice 3 in-flight table: the decide slot   ``test=latency``
                   compare stuck at 0
=================  =========================================  ================

Mutants 100 and 101 were also run by hand against the release bench at core
periods of 1.25, 1.111 and 1.13 ns, and failed the miss latency and the end
of a push at each (record ``phase_runs_001``, section 5).

4. Not run
==========

The draws ran at the default core period of 1.25 ns only, where the
phase-aligned checks lengthen no clock cycle. Draws with seeds other than
the default and 2 were not run.
