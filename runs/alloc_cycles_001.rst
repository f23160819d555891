Frame allocator cycle figures
=============================

The frame allocator of the slice (``cbc_frame_alloc``) has three cycle
figures in the plan (section 3.5) that sign-off does not measure. A class
pops one frame every two cycles, a split adds one cycle, and a class head
takes its new value in the cycle after the link read of the old head. Run
``alloc_cycles_001`` measures them with a directed unit testbench on the RTL
of commit bbbbb63, which ``rtl/`` has not changed since.

1. Runs
=======

The bench is ``tb/unit/frame_alloc_cycles_tb.sv`` and its targets are in
``tb/unit.mk``, which the top Makefile does not include yet. The following
commands were run, each building into ``build/unit``::

    make -f Makefile -f tb/unit.mk alloc-cycles
    make -f Makefile -f tb/unit.mk alloc-cycles ALLOC_BREAK=1
    make -f Makefile -f tb/unit.mk alloc-cycles-4state
    make -f Makefile -f tb/unit.mk alloc-cycles-4state ALLOC_BREAK=1

``alloc-cycles`` builds the bench with Verilator 5.046 and the warning flags
of the top bench, in two states. ``alloc-cycles-4state`` runs the same files
through the four-state ``simulate`` call of ``tools/tools.mk`` (seed 1),
which also evaluates the allocator's own assertions. A run passes on exit 0
with ``BENCH PASS`` in its log.

2. Method
=========

The bench waits for ``busy`` to fall after reset, then makes the requests
of the following table. Every request holds ``alloc_valid`` until
``alloc_done``, as the in-flight table does.

====  ==========================================  ============================================
Step  Request                                     Measured
====  ==========================================  ============================================
1     16 pops of 8 units, back to back            cycles between ``alloc_done`` pulses, and
                                                  from ``alloc_valid`` to the first pulse
2     one pop of 8 units from idle                latency of a direct pop
3     one unit from idle, class 1 empty           latency of a split, less that of step 2
4     7 units once the remainder is pushed        latency, and the frame against the remainder
====  ==========================================  ============================================

For the head update, the bench watches the class 8 head register
(``gen_class[7].head_frame``) and the pins of both link bank wrappers by
hierarchical reference. A read is an enabled access without write at the
head's bank (``f[3]``) and word (``f[11:4]``). The figure is the number of
clock edges from the edge that clocks that read into the bank to the edge
that loads the new head, taken for each of the 18 pops of class 8,
the split included.

Every frame handed out is checked against a map of units. Its units must
lie within the 4096 units and must not be out already, a class 8 frame must
be a multiple of 8, the split frame must be one end of an 8-unit frame, and
the class 7 frame must be the rest of that frame. At the end ``free_units``
must equal 4096 less the units out, and ``parity_error`` must be clear.

3. Results
==========

Both simulators gave the same lines on the RTL::

    FIGURE link_clear_cycles 256
    FIGURE pop_latency_cycles 1
    FIGURE class_pop_interval_cycles 2
    FIGURE split_latency_cycles 2
    FIGURE split_added_cycles 1
    FIGURE class7_pop_latency_cycles 1
    FIGURE head_update_after_link_read_cycles 1
    NOTE 19 frames, 144 units handed out
    BENCH PASS

The following table gives each figure against its required value. The pop
latency of 1 follows from the plan's pop, whose link read is made in the
cycle of the request and whose head update, with ``alloc_done``, comes in
the next. The link clear of 256 cycles is that of section 2.1.

===================================  ===========  =====  ============
Figure                               Required     RTL    Broken copy
===================================  ===========  =====  ============
class_pop_interval_cycles            2            2      3
split_added_cycles                   1            1      0
head_update_after_link_read_cycles   1            1      1
pop_latency_cycles                   1            1      2
split_latency_cycles                 2            2      2
class7_pop_latency_cycles            1            1      2
link_clear_cycles                    256          256    256
Verdict                              BENCH PASS   pass   BENCH FAIL
===================================  ===========  =====  ============

All 16 intervals of step 1 were 2 cycles, and every one of the 18 class 8
head updates came one edge after its link read. The class 8 frames were
0, 8, 16 and so on, the split gave the first unit of its frame, and the
class 7 pop gave the other seven.

4. Broken copy
==============

With ``ALLOC_BREAK=1`` the target runs on a copy of ``cbc_frame_alloc.sv``
in ``build/unit/break``, in which sed changes the one line of the idle state
so that a direct pop goes through the class search
(``alloc_state <= ALLOC_SEARCH;``). Every pop then takes one more cycle, and
the target stops with an error if the sed left the file unchanged. Both
simulators failed the copy with exit 1 and these lines::

    ERROR cycle 309: pop_latency_cycles is 2, the specification gives 1
    ERROR cycle 309: class_pop_interval_cycles is 3, the specification gives 2
    ERROR cycle 325: split_added_cycles is 0, the specification gives 1
    ERROR cycle 331: class7_pop_latency_cycles is 2, the specification gives 1
    4 check(s) failed
    BENCH FAIL

The head figure stays at 1 on this copy, because the head is still loaded
one edge after the last read of its word. A hand-made copy outside the
project that loaded the head one cycle later, from a registered link,
gave ``head_update_after_link_read_cycles 2`` and handed out frames twice,
and a copy that gave frame 0 for every pop failed on the unit map. Neither
copy is kept as a target.

5. Not covered
==============

The following were not checked by this run:

- pushes from ``push_valid`` and frees that compete with pops for a bank,
  and the rule that a push never links into a class in its head-update
  cycle
- classes 2 to 6, and pops of a class after it has filled from frees
- a split while an earlier remainder still holds the slot, and a request
  that finds no class large enough (``alloc_ok`` low)
- ``rebuild``, parity errors and the random start state of a netlist
- the figures on a synthesized or routed netlist, because the bench reads
  RTL registers by name

The README does not carry these figures yet.
