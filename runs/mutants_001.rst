Mutant run on the RTL as the sign-off reader sees it
====================================================

The first mutant run of the top stopped before any mutant was tried, because
the workload run failed on the unmutated design as the sign-off's reader
rebuilds it, while it passed on the RTL itself.

1. Failure
==========

The sign-off report gave the following lines (run ``mut1``, commit 06a88e7
with the working tree)::

    ERROR mutants      0 of 1 items passed, 58 s
          error run: with no mutant on, run test=workload of cbc_tb does not
          pass on the RTL as Yosys reads it: ... slice 2: frame 0 given to
          WRITE id 2194 ... was never free

2. Diagnosis
============

The same bench was built twice with the simulator, once on the RTL and once
on the reader's flattened netlist, with the ports of the top and the frame
allocator of slice 2 traced every cycle. The first difference was at cycle
9158, in the link word merge of the allocator. The RTL wrote a new lane into
the tail's link word at a computed offset
(``merged_word[tail_unit[2:0] * LANE_BITS +: LANE_BITS] = new_lane``). The
reader turned that write into a shift of a 16-bit mask by a negated 34-bit
amount, and the simulator evaluated the mask in 16 bits, so the merge wrote
nothing. A lost link then handed out frame 0 a second time 19,000 cycles
later. The RTL with random initial state (three seeds) passed, so no register
depends on its power-up value.

3. Fix
======

The merge now selects each lane by a compare with its constant position,
which every tool reads alike. The frame allocator's function is unchanged,
and the slice synthesized to the same netlist. With the fix, the mutant run
``mut2`` ran every mutant.

=========================  ===================  ===================
Item                       Before (``mut1``)    After (``mut2``)
=========================  ===================  ===================
Unmutated workload run     fails, cycle 33501   passes
Mutants caught, all        not run              23 of 30 (76.7%)
Mutants, control logic     not run              19 of 20 (95%)
=========================  ===================  ===================

Seven mutants survive against a bar of 85%. They are listed in the
verification plan and get better tests.

4. Bench start
==============

The same work showed that, from a random start, the first clock edge came
before any falling edge of the resets, so an assertion in the payload
dispatch read the random state of the reset synchronizer once. The bench now
lets both resets fall 0.05 ns after time zero and starts the clocks after
that, which is also what a power-on reset looks like at the pins.
