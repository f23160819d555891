Mutant draws of both steppings and their survivors
==================================================

Mutant draws were run at both levels of both steppings, with the default
seed and with seed 2, each as ``signoff run CONFIG --only mutants -j 3``
(``-D build=build`` for stepping B) into its own folder of
``build/mut``. Stepping B's sources were made with ``make
stepping-b-sources STEPPING_A_REF=`` from the working tree of the same
commit. Every survivor was given a test, or a reason why none can fail it,
in the verification plan (section 8).

1. Draws
========

The following table gives every draw, the bench it ran on, and the mutants
caught of the 30 drawn over all modules and of the 20 in control logic. The
bars are 26 of 30 and 14 of 20. The first draws ran before the fixes, and
each survivor that they found was then rerun alone on the new bench (section
3). Every draw was then run again on the final bench, commit 749446f, except
stepping B's seed 2 draws, which ran on it first. In those last draws the
sign-off itself reports each fixed survivor as caught by its new run, and
both slice draws at the default seed have no survivor left.

=============  =========  =========  ==========  ==========  =========
Level          Seed       Bench      All         Control     Time
=============  =========  =========  ==========  ==========  =========
cbc_slice      default    bbbbb63    30 of 30    19 of 20    511 s
cbc_top        default    bbbbb63    29 of 30    19 of 20    864 s
cbc_slice_b    default    0418e82    30 of 30    19 of 20    432 s
cbc_top_b      default    0418e82    28 of 30    19 of 20    920 s
cbc_slice      2          0418e82    27 of 30    16 of 20    626 s
cbc_top        2          0418e82    27 of 30    18 of 20    1,032 s
cbc_slice_b    2          749446f    28 of 30    18 of 20    618 s
cbc_top_b      2          749446f    29 of 30    18 of 20    978 s
cbc_slice      2          749446f    28 of 30    18 of 20    604 s
cbc_top        2          749446f    29 of 30    18 of 20    853 s
cbc_top_b      default    749446f    29 of 30    19 of 20    872 s
cbc_slice_b    default    749446f    30 of 30    20 of 20    451 s
cbc_slice      default    749446f    30 of 30    20 of 20    453 s
cbc_top        default    749446f    29 of 30    19 of 20    759 s
=============  =========  =========  ==========  ==========  =========

The last survivor of each draw was reported as, for example::

    note: survivor 90 (control): rtl/slice/cbc_frame_alloc.sv:163: bit 10 of
    'count - 1'b1' stuck at 0 in 'end else if (popped) begin', in the logic of
    u_frame_alloc.gen_class[1].count (Yosys's $mux, pin B, bit 10 of 12)

2. Survivors and answers
========================

The following table lists every survivor. Numbers are those of the draw in
the first column. "A" and "B" name the stepping.

=================  =============================================  ==========================================
Draw, mutant       Place and change                               Answer
=================  =============================================  ==========================================
A slice 0, 90      frame allocator, two-unit class count: bit 10  ``test=frames``, two-unit class phase
                   stuck at 0 on a pop
A, B top 0, 15     slice 3 ``ready_seen``: allocator busy term    no input reaches it (clears end together)
                   stuck at 1
A, B top 0, 93     slice 0 eviction order queue: empty stuck at   no input reaches it (acknowledge only
                   0                                              after the EVICT left)
B slice 0, 96      in-flight table set wait: set compare          ``test=frames``, split rate of stepping B
                   inverted                                       held to 3 cycles
B top 0, 12        slice 2 fallback decision: miss term stuck at  ``test=best_fit``, moved to slice 2
                   0
A, B slice 2, 0    in-flight table installed flag: completion     no input reaches it (INSTALL leaves after
                   term inverted                                  the step completes)
A, B slice 2, 10   REBUILD_s read data bit 25 inverted            no test: the bit is not specified
A slice 2, 20      tag pipe compare stage: way 2 referenced bit   ``test=inflight``, READ hit then FILL
                   from S5 inverted                               miss of its set
A slice 2, 90      in-flight table set wait: set compare stuck    ``test=frames``, split rate within 0.1
                   at 1                                           cycle
A, B slice 2, 100  in-flight table: head entry's decide term      no test: a one-cycle later frame request,
A, B top 2, 106    stuck at 0                                     and no miss latency is specified
A, B slice 2, 101  frame allocator pending push flag: push        no test yet: needs a status read or
                   engine term stuck at 0                         rebuild timed to a push's last cycles
A slice 2, 106     frame allocator search: remainder wait left    ``test=frames``, split rate within 0.1
                   out                                            cycle
A, B top 2, 4      NoC master write response flag: reset lost     no input reaches it (NoC shares the reset)
A top 2, 8         slice 2 blocked install command flag held at   ``test=order``, INSTALL among later READs
                   0                                              on every slice
A top 2, 19        ring slot mask bit 7 inverted                  ``test=ring``, more than 128 evictions
A, B top 2, 105    NoC write burst choice: eviction term stuck    no test yet: the burst order on the write
                   at 0                                           channel is not checked
=================  =============================================  ==========================================

3. Fixes
========

The two-unit class count is 12 bits wide, and bit 10 is used only by a list
of more than 1,024 frames, while a slice has 1,024 ways. The frames run now
starts with a phase on slice 0: every way takes a two-unit WRITE, two of
them first with four units and then rewritten with two, so that the
invalidates put 1,026 frames on the list. Twelve two-unit installs must then
pop it. The phase adds about 74,000 cycles, most of them the 66,560 stream
beats of the installs, and the frames run grows from 51,607 to 125,849
cycles (7.8 s of the 32 s of ``make test``). A register read cannot show the
count, since no register holds it.

The install rates were held only to a quarter cycle above the specified
rate, so the split stream caught one set wait mutant at 5.26 cycles and
missed another at 5.19, and a search that skips the remainder wait, which
runs faster, passed. The rates are now held to 0.1 cycle either way.
Stepping B's split stream runs at 2.94 cycles, because best fit pushes each
remainder onto an empty class in one cycle, and its bench patch holds it to
3 cycles (split alone), which catches the set wait mutant of its draw at
3.36.

Stepping B's bench reaches the fallback reuse only in the best_fit run,
which empties class 8 of one slice by 505 installs of five units. That run
moved from slice 1 to slice 2, where the top draw's survivor was. The other
slices' fallback in stepping B stays without a run, as the verification plan
says.

The other tests are short: a READ hit and a FILL miss of its set zero to
three cycles apart on every slice (inflight run, 34,400 to 40,117 cycles),
the INSTALL among later READs on every slice (order run, 22,400 to 27,457)
and 144 more WRITE misses in the ring run, 128 of them with a dirty victim
(8,500 to 14,575).

``make test`` passes all twelve runs in 32 s and ``make stepping-b-test
STEPPING_A_REF=`` all thirteen of stepping B's run list in 40 s, both timed
while two draws ran on the machine. Stepping B's twelve sign-off runs (the
run list less ``+test=random +seed=2``) took 37 s of that, close to the
40 s that sign-off allows for all runs together, and its frames and
best_fit runs alone took 6.9 and 10.4 s.

Every test was seen to fail on its mutant and to pass without it, with the
draw's own bench rebuilt on the new sources and run as its ``N.log.cmd``
gives:

==================  =============  ==========================================================================
Mutant              Run            Failure
==================  =============  ==========================================================================
A slice 0, 90       frames         a 4-unit frame was split although class 2 holds 1024 frames
B slice 0, 96       frames (B)     one-unit FILLs that split a frame: one every 3.36 cycles, expected 2.90 to
                                   3.10
B top 0, 12         best_fit (B)   slice 2: frame 0 given to WRITE id 528 ... was never free
A slice 2, 20       inflight       READ ... (slice 0 set 222): got MISS, expected HIT
A slice 2, 90       frames         one every 5.19 cycles, expected 4.90 to 5.10
A slice 2, 106      frames         one every 3.00 cycles, expected 4.90 to 5.10
A top 2, 8          order          slice 2: 80 of the 80 READs accepted after the WRITE read ahead of its
                                   install, the limit is 16
A top 2, 19         ring           payload write to slot 128 of a 8-slot ring
==================  =============  ==========================================================================

4. Open
=======

Four survivors have no test: bit 25 of REBUILD_s, which the register map
does not define, the one-cycle later frame request of a head entry, for
which no miss latency is specified, the pending push flag, and the write
burst order of installs and evictions. Gate-level runs and coverage were
not run on the longer runs, which gate-level simulation repeats on every
netlist. Stepping B's sign-off runs take 37 s together, near the 40 s
allowed. Stepping B's run list (thirteen lines, ``+test=random +seed=2``
kept) and its design files (twelve runs, with ``+test=best_fit`` in its
place) differ as the ECO 1 bench patch made them, and were left so.
