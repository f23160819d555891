==========================
Kippen-CBC protocol models
==========================

Two Murphi models check the slice and payload protocol before the slice and
payload-engine RTL is written. The message model (``model/cbc_protocol.m``)
follows requests, commands, acknowledgements and payload between the host, one
slice, the payload engine, the NoC memory and the writeback ring. The pipeline
model (``model/cbc_pipeline.m``) follows one slice cycle by cycle from S0 to
S5 with its in-flight entries and frame allocator. Both run under ``make
model`` with the Rumur model checker. Section 5 lists every counterexample
found, and each one is a case that the testbench must replay.

1. Message model
================

1.1 Contents
------------

The model holds one set of one slice with a single way, so that the two blocks
A and B collide on it. Every message travels on a FIFO channel, and a message
that the receiver does not expect in its state is an error. The following
table lists the agents and what each one holds.

==============  =====================================================================
Agent           State
==============  =====================================================================
Host            issued requests in order, a data version per block, a storage copy
                of each block, a fetched copy for a FILL after a READ miss
Slice           tag way (valid, block, frame, units, dirty), free lists of classes
                1 and 2, push queue, count of unacknowledged FREEs, the in-flight
                entry waiting for ``evict_ack``
Payload engine  outstanding transfers of the slice in command order (READ,
                INSTALL, DROP, EVICT, FREE), ordering by unit range
NoC memory      block and version written to each unit
Writeback ring  two slots between ``RING_TAIL`` and ``RING_HEAD``
==============  =====================================================================

The channels are: requests from the host to the slice, packets on
``stream_in``, responses to the host, commands from the slice to the payload
engine, and ``free_ack`` and ``evict_ack`` back to the slice. A lookup is one
atomic step, because the pipeline model covers the cycles inside it.

1.2 Size
--------

The following table gives the sizes of the message model.

======================  =====  ==============================================
Constant                Value  Reason
======================  =====  ==============================================
``UNITS``               4      two class-2 frames at reset, so that a split,
                               a grow, a shrink and an exhausted class all occur
``MAX_CLASS``           2      sizes 1 and 2 units
``WAYS``                1      the smallest set in which two blocks collide
``RING_SLOTS``          2      a full ring is reached
``MAX_REQUESTS``        4      host requests per run, besides one rebuild
``HOST_WINDOW``         3      requests issued and not yet answered
``TRANSFER_SLOTS``      6      outstanding payload-engine transfers
``PUSH_SLOTS``          3      push queue, with the credit of section 5.5
======================  =====  ==============================================

1.3 Properties
--------------

The model checks the following properties.

===========  ==============================================================================
Property     Check
===========  ==============================================================================
Ownership    Every unit has exactly one owner at all times: a valid way, a free list,
             the push queue, an unacknowledged FREE, or a ``free_ack`` in flight.
Data         A READ hit streams the version of the block's newest WRITE (or FILL).
             After a READ MISS, the copy the host finds (ring, then storage) is not
             older than that version. A FILL never installs an older version. An
             eviction never reads a torn frame.
Order        Responses return in request order. Each packet pairs with the INSTALL
             or DROP of its own request, of the same block and size.
Messages     ``free_ack`` without an unacknowledged FREE, ``evict_ack`` without a
             waiting entry, and any channel overflow are errors.
Deadlock     Every state other than the finished run has a move that changes it.
===========  ==============================================================================

Cover points confirm that each of the following occurs: split, replaced
victim, ALLOC_FAIL on a miss and on a growing rewrite, victim frame reused in
place (with and without freed units beyond the asked class), shrinking and
growing rewrite, FILL hit, free-list rebuild, a lookup waiting for
``evict_ack``, a full ring, an INSTALL waiting for an earlier read, a READ
waiting for an earlier INSTALL, and a FREE waiting for an earlier transfer.

2. Pipeline model
=================

2.1 Contents
------------

The model holds two sets of a slice with two ways each. Blocks A, B and C
share set 0, and block D is in set 1. One rule advances the whole slice by one
``core_clk`` cycle, and other rules let a request arrive at the slice input and
let the top acknowledge a FREE or an EVICT at any time. The following table
lists what each cycle does.

=========  =====================================================================
Stage      Action in the model
=========  =====================================================================
S0         Waits while a tag write uses the SRAM port this cycle, while an entry
           of its set is valid, and (WRITE or FILL) while every entry is taken.
           Otherwise reads the set and reserves an entry for a WRITE or FILL.
S1 to S3   Carry the way words. Each S5 tag write of the same set replaces the
           word of its way.
S4         Compares, picks the hit way and the victim. Checks that every word
           equals the SRAM word after this cycle's write.
S5         Answers, writes the tag (referenced bit, invalidate, rewrite in place,
           set aging) and claims the reserved entry for a miss or a grow.
Entry      Asks the allocator in order, writes the installed tag when S5 leaves
           the port free, issues its FREE and answers, then waits for
           ``evict_ack`` if it evicted a dirty victim.
Allocator  Link read of the class head, then head update and empty test in the
           next cycle, one more cycle for a split. Pushes go from the queue when
           the bank of the class tail is idle.
=========  =====================================================================

2.2 Size
--------

The following table gives the sizes of the pipeline model.

==================  =====  ====================================================
Constant            Value  Reason
==================  =====  ====================================================
``WAYS``            2      victim by referenced bit and set aging occur
``ENTRIES``         2      one entry in each set fills the table
``UNITS``           4      two class-2 frames at reset, bank is the unit's low bit
``MAX_CLASS``       2      sizes 1 and 2 units
``MAX_REQUESTS``    4      requests per run
==================  =====  ====================================================

Block D only reads and writes one unit, to keep the run under five minutes.

2.3 Properties
--------------

The model checks the following properties.

==============  ======================================================================
Property        Check
==============  ======================================================================
Compare         At S4 every way word equals the SRAM word after this cycle's write,
                and no older entry of the set still has a tag write to do.
Entry claim     At S5 a WRITE or FILL finds the entry it reserved at S0.
Responses       Every request is answered exactly once before the slice drains.
Port            At most one tag write per cycle.
Ownership       Every unit is held exactly once: by a valid tag, by a free list
                (walked through its links), by the push queue, by a deferred FREE,
                or by an entry or split between allocation and tag write.
Deadlock        Every state other than the drained slice has a move that changes it.
==============  ======================================================================

Cover points confirm a READ compare fed by an S5 write of the same set, the
full-entry stall, a split, a push waiting in the head-update cycle of its
class, an eviction holding an entry, set aging, a failed allocation and a
response that overtakes an older request.

3. Decisions taken in the models
================================

The specification leaves the following points open. Each model takes the
choice in the following table, and the specification should state it.

====  ==========================================================================
No.   Decision
====  ==========================================================================
M1    After ALLOC_FAIL of a WRITE, the host writes the block to storage itself.
M2    The host issues a FILL only with data that it fetched after a READ MISS of
      that block. The host looks in the ring before storage and takes the slot
      nearest ``RING_HEAD`` when several hold the block. Two slots of one
      block need three ring slots, so the models do not show what a search
      from ``RING_TAIL`` that stops at the first match would do.
M3    INVALIDATE ends the block's data. No data check applies to the block until
      its next WRITE or FILL.
M4    An EVICT counts as an outstanding transfer on its frame until its last
      read beat. Its ring writes do not hold back a FREE or an INSTALL.
M5    INSTALL and DROP commands pair with packets and are issued to the NoC in
      command order, so a waiting INSTALL also holds back later ones.
M6    A refused rebuild command changes nothing, so only accepted rebuilds are
      modelled.
M7    An entry blocks its set from its reservation at S0. A WRITE or FILL
      therefore keeps every later request of its set waiting at S0 until its
      INSTALL or DROP has left, and S5 forwarding serves READ hits, INVALIDATE
      and set aging only.
M8    A WRITE or FILL miss and a growing rewrite answer when the entry has its
      frame and has written its tag, because the response carries the frame.
M9    When an S5 tag write and an entry tag write fall in one cycle, S5 goes
      first and the entry waits one cycle.
M10   The link read of the last frame of a class returns nothing usable, and
      the head becomes undefined when the count reaches zero.
M11   A split queues its remainder for a push in the head-update cycle.
M12   A growing rewrite that gets no frame removes the block (section 5.1).
M13   An entry starts no pop while an older entry holds a frame whose tag it
      has not yet written, which keeps the tag writes in order.
====  ==========================================================================

4. Results
==========

Both models were run by ``make model`` with Rumur 2025.02.02, compiled with
``cc -O2 -mcx16 -pthread`` and run on 2 threads. The following table gives the
result lines.

=================  ======  ==========  =============  ========  ===========
Model              Result  States      Rules fired    Run time  Cover points
=================  ======  ==========  =============  ========  ===========
``cbc_protocol``   PASS    2,592,300   9,605,965      113 s     15 of 15
``cbc_pipeline``   PASS    3,816,792   6,049,920      90 s      8 of 8
=================  ======  ==========  =============  ========  ===========

The run lines are::

   cbc_protocol: PASS, 2592300 states, 9605965 rules fired in 113s, 113 s wall
   cbc_pipeline: PASS, 3816792 states, 6049920 rules fired in 90s, 90 s wall

An earlier run of the same models took 117 s and 83 s, so the times vary by
about 10% with the load on the machine.

Each model has switches, constants at its head, that select the rule first
decided in place of the fix of section 5. Each counterexample below was found
with one switch turned back in a copy of the model, all else unchanged.

The counterexample of section 5.4 needs five requests, which the default
message model does not run. At two units the state count grew about tenfold
from four to five requests, so five requests at four units were not tried. It
was found with ``UNITS`` at 2 and ``MAX_REQUESTS`` at
5, 2,703,123 states in 51 s. At four requests the default run does not reach
that case, so its fix rests on that one run. With ``UNITS`` at 2, five
requests and every fix in place, the model passed with 9,878,711 states in
187 s in an earlier revision that had no push credit and no cover points.
That configuration was not run again.

5. Counterexamples and testbench cases
======================================

Each case below gives the sequence that failed, the fix now taken, and the
outcome the testbench must check. The traces are from the last run of each
switched model. With two threads, the first counterexample found can differ
from one run to the next, and earlier runs found variants of the same faults.
Frames are given as unit ranges. Versions count the WRITEs of a block from 1,
and version 0 is the storage copy at reset. In the message model all requests
go to one set of one slice, and at reset class 2 holds frames 0-1 and 2-3.

5.1 Growing rewrite that fails keeps a stale copy
-------------------------------------------------

Switch ``GROW_FAIL_REMOVES``, message model, trace of 17 rules. The model
failed with ``READ hit streams a stale version``. The following table gives the
sequence.

====  =====================  ======================================================
Step  Request                Outcome as first decided
====  =====================  ======================================================
1     WRITE A, 2 units       miss, A in frame 0-1
2     WRITE B, 1 unit        miss, A evicted to the ring, FREE of 0-1 not yet
                             acknowledged, frame 2-3 split, B in unit 2
3     WRITE B v2, 2 units    hit, grows, no class of 2 units: ALLOC_FAIL, B v1 kept
4     READ B                 HIT, streams B v1
====  =====================  ======================================================

The host holds B v2 after the ALLOC_FAIL (decision M1), so the cache answers a
READ with data older than the host's last WRITE. B v1 is dirty, so a later
eviction also puts the old data in the ring.

Fix: a growing rewrite that gets no frame clears the way and frees the old
frame, as an INVALIDATE does. The response is ALLOC_FAIL and the packet is
dropped. The interface specification, section 2.4, must change its row for
WRITE ALLOC_FAIL.

Testbench case: fragment the slice, or hold back a ``free_ack``, so that no
class of at least the new size has a frame, rewrite a cached block with a
larger size and check ALLOC_FAIL. A READ of that block must then answer MISS,
the free-unit count must include the old frame, and no EVICT of that block may
appear.

5.2 Write-around after ALLOC_FAIL hidden by an older ring slot
--------------------------------------------------------------

Switch ``HOST_DRAINS_RING``, message model, trace of 18 rules. The model
failed with ``newest version lost after a MISS``. The following table gives
the sequence.

====  =====================  ======================================================
Step  Request                Outcome
====  =====================  ======================================================
1     WRITE A, 2 units       miss, A in frame 0-1
2     WRITE B, 1 unit        miss, A v1 evicted to ring slot 0, FREE of 0-1 not
                             yet acknowledged, frame 2-3 split, B in unit 2
3     WRITE A v2, 2 units    miss, no class of 2 units, B's frame too small:
                             ALLOC_FAIL
4     (host)                 writes A v2 to storage
5     READ A                 MISS, the host finds A v1 in the ring before storage
====  =====================  ======================================================

Fix, a host rule: after ALLOC_FAIL of a WRITE, the host consumes every
unconsumed ring slot before it writes the block to storage. The interface
specification, section 5, must state it.

Testbench case: with a dirty copy of block X unconsumed in the ring, a WRITE
of X that ends ALLOC_FAIL, then a READ of X. The bench host model must drain
the ring before its storage write and must then read the new data from
storage.

5.3 FILL with data fetched before a WRITE
-----------------------------------------

Switch ``HOST_GUARDS_FILL``, message model, trace of 16 rules. The model
failed with ``FILL installs a stale version``. The following table gives the
sequence.

====  =====================  ======================================================
Step  Request                Outcome
====  =====================  ======================================================
1     READ A                 MISS
2     WRITE A v1, 1 unit     issued before the MISS reaches the host
3     WRITE B, 1 unit        issued before the MISS reaches the host
4     (host)                 receives the MISS, fetches A v0 from storage and
                             issues FILL A with it
5     (slice)                WRITE A v1 installs in unit 0, then WRITE B evicts
                             A v1 to the ring
6     FILL A v0              miss, installs v0 clean while A v1 is in the ring
====  =====================  ======================================================

Design review DR-4 makes a FILL that hits change nothing. This sequence shows
that the rule is not enough: once the written copy has left the cache, the
FILL misses and installs the older data.

Fix, a host rule: a FILL carries data fetched after a READ MISS of the block,
and the host drops it when it has issued a WRITE or INVALIDATE of that block
after that READ. The interface specification, section 2.6, must state it in
the row for FILL after WRITE. A FILL hit then occurs only for a repeated fill
of the same data.

Testbench case: READ X (MISS), WRITE X, a WRITE of another block of the set
that evicts X, then a FILL of X with the old data. The bench host model must
not send that FILL, and the following READ X must miss while the ring holds
the written data. The sequence of DR-4 (FILL X while the written copy is still
cached) stays a bench case, with outcome HIT and the packet dropped.

5.4 Write-around overwrites a later WRITE
-----------------------------------------

Switch ``HOST_STORAGE_IN_ORDER`` with ``UNITS`` at 2 and ``MAX_REQUESTS`` at
5, message model, trace of 24 rules. At reset class 2 holds frame 0-1 only.
The model failed with ``newest version lost after a MISS``. The following
table gives the sequence.

====  =====================  ======================================================
Step  Request                Outcome
====  =====================  ======================================================
1     WRITE A v1, 1 unit     miss, frame 0-1 split, A in unit 0, remainder not yet
                             pushed
2     WRITE B v1, 2 units    miss, no class of 2 units, A's frame too small:
                             ALLOC_FAIL
3     WRITE B v2, 1 unit     miss, no free frame, A's frame reused in place, A v1
                             evicted to the ring, B v2 in unit 0
4     WRITE A v2, 1 unit     miss, B's frame reused in place, B v2 evicted to the
                             ring
5     (host)                 gets the ALLOC_FAIL of step 2, drains the ring (A v1
                             and B v2 to storage), then writes B v1 to storage
6     READ B                 MISS, the host finds B v1, older than v2
====  =====================  ======================================================

Fix, a host rule: a storage write after ALLOC_FAIL never replaces data of a
later WRITE of the same block. The host keeps, for each block with WRITEs in
flight, which WRITE reached storage last. The interface specification,
section 5, must state it.

Testbench case: WRITE X that ends ALLOC_FAIL, a second WRITE X issued before
the first response, an eviction of X to the ring, then READ X. The bench host
model must end with the second WRITE's data in storage.

5.5 Push queue overflow
-----------------------

Switch ``PUSH_CREDITS``, message model, trace of 21 rules. The model failed
with ``push queue overflow``. The following table gives the sequence.

====  =====================  ======================================================
Step  Request                Outcome
====  =====================  ======================================================
1     WRITE B, 2 units       miss, B in frame 0-1
2     WRITE B v2, 1 unit     hit, shrinks in place, FREE of unit 1
3     WRITE A, 1 unit        miss, class 1 empty, frame 2-3 split and unit 3
                             queued for a push, B evicted, FREE of unit 0
4     INVALIDATE A           FREE of unit 2
5     (top)                  ``free_ack`` for units 1, 0 and 2 before any push
                             drains, the fourth push overflows the queue
====  =====================  ======================================================

``free_ack`` is a pulse that the slice cannot refuse, and pushes wait for an
idle bank, so frees and remainders can outnumber the queue.

Fix: S0 holds a WRITE, FILL or INVALIDATE while the unacknowledged FREEs, the
queued pushes and the pushes that requests in S1 to S5 and in the entries can
still make, plus one FREE and one remainder, would exceed the push queue
depth. The message model checks the rule with one lookup at a time. The
specification must state the queue depth and this stall.

Testbench case: a burst of INVALIDATEs and shrinking rewrites while misses
keep the allocator popping, with ``free_ack`` returned at once. An assertion
in the slice must show that the push queue never overflows, and the free-unit
count must match the bench model after the burst.

5.6 No forwarding: READ hits a block invalidated one cycle earlier
------------------------------------------------------------------

Switch ``FORWARDING``, pipeline model, trace of 19 rules over 16 cycles. The
model failed with ``compare sees a stale tag word``. In the pipeline cases the
cycle is the one in which the request is in the slice input register, so it
is in S0 one cycle later. The following table gives the sequence.

=====  ====================  =================================================
Cycle  Request               Event
=====  ====================  =================================================
1      WRITE A, 2 units      miss in set 0, entry reserved at S0
2      INVALIDATE A          waits at S0 for the entry of WRITE A
3      READ A                waits behind INVALIDATE A
16     (S5 and S4)           INVALIDATE A, issued once the entry was
                             released, clears A's way in S5 while READ A,
                             issued one cycle behind it, compares the word
                             read before that write and hits
=====  ====================  =================================================

Forwarding stays as specified. It is needed for correctness as well as for
throughput: without it the READ hits a removed block whose frame is being
freed, and a WRITE behind an INVALIDATE would not see the invalid way.

Testbench case: INVALIDATE X and READ X back to back on one slice, and
INVALIDATE X and a WRITE miss of another block of the same set back to back.
The READ must answer MISS, and the WRITE must take the freed way.

5.7 Entry that blocks its set only from S5
------------------------------------------

Switch ``ENTRY_SET_FROM_S0``, pipeline model, trace of 9 rules over 7 cycles.
The model failed with ``compare runs ahead of an older tag write of its
set``. The following table gives the sequence.

=====  ====================  =================================================
Cycle  Request               Event
=====  ====================  =================================================
1      WRITE C, 1 unit       miss in set 0, entry reserved at S0
2      READ A                same set, issues one cycle behind WRITE C, because
                             the reserved entry does not yet block its set
7      (S4)                  READ A compares while WRITE C's entry is still
                             splitting a frame and has not written its tag
=====  ====================  =================================================

The install tag write comes from the entry after allocation, not from S5, so
forwarding cannot cover it. A READ C in place of READ A would answer MISS
behind its own WRITE. The entry must block its set from the cycle in which it
is reserved at S0, as the design specification, section 3.4, states.

Testbench case: WRITE X (miss, with a split) and READ X back to back on one
slice. The READ must wait, answer HIT and stream the written data.

5.8 Push lost in the head-update cycle
--------------------------------------

Switch ``PUSH_WAITS_FOR_POP``, pipeline model, trace of 23 rules over 19
cycles. The model failed with ``every unit has exactly one owner``. The
following table gives the sequence.

=====  ====================  =================================================
Cycle  Request               Event
=====  ====================  =================================================
1      WRITE C, 1 unit       frame 0-1 split, C in unit 0, unit 1 pushed to
                             class 1, which then holds that one frame
10     WRITE D, 1 unit       set 1, pops unit 1, the last frame of class 1
                             (link read, then head update)
11     INVALIDATE C          frees unit 0
19     (top, allocator)      ``free_ack`` of unit 0 before the cycle, and its
                             push to class 1 falls in the head-update cycle of
                             the pop of unit 1
=====  ====================  =================================================

The push writes the link of the tail, which is the frame being popped, and
sets the count to one. The pop's head update takes the link it read one cycle
earlier, before that write, so the head points nowhere and unit 0 is lost.

Fix: a push to a class waits while a pop of that class is in its head-update
cycle. Another fix is to take the pushed frame as the new head when the pop
empties the class in the cycle of the push. The design specification,
section 3.5, must state one of them.

Testbench case: bring a class to one frame, then time a ``free_ack`` of a
frame of that class so that its push falls in the head-update cycle of a pop
that takes the last frame. A slice assertion must check that the class count
equals the length of its list, and the free-unit count must match the bench
model.

5.9 Responses out of request order
----------------------------------

Switch ``RESPONSES_IN_ORDER`` set to true, pipeline model, trace of 12 rules
over 9 cycles. The model failed with ``response overtakes an older request``.
The following table gives the sequence.

=====  ====================  =================================================
Cycle  Request               Event
=====  ====================  =================================================
1      READ B                set 0, MISS
2      WRITE A, 1 unit       miss in set 0, its entry asks for a frame after S5
3      READ D                set 1
9      (S5)                  READ D answers while WRITE A's entry is still
                             splitting a frame, so READ D's response leaves
                             before WRITE A's
=====  ====================  =================================================

The response of a miss carries the frame, which is known only after
allocation (decision M8). The interface specification, section 2.5, says that
responses of one slice on one port return in request order, which this
breaks.

Fix: the interface specification must say that responses of one slice can
return out of request order and are matched by id. The other fix, a reorder
queue in the slice, keeps the order but delays hits behind misses. The models
take the first.

Testbench case: a WRITE miss followed by READ hits of another set on the same
port. The bench must match responses by id and must check that each request
gets exactly one.

6. What the models leave out
============================

The message model leaves out the following.

* Uncorrectable and corrected tag words, and the ECC_ERROR outcome.
* More than one way, the referenced bits and set aging.
* More than one set, slice or lookup port, so port order within a cycle is
  not checked here.
* The cycles of the pipeline and of the allocator, and the push queue depth
  beyond three.
* Beats: each NoC transfer is one step, so ordering is checked at transfer
  granularity.
* More than two size classes and four units, and ring wrap beyond two slots.
* NoC error responses, resets and the register path, apart from the rebuild.

The pipeline model leaves out the following.

* SEC-DED and scrubbing writes, and the ECC_ERROR outcome.
* The payload engine, the ring and data: ``free_ack`` comes at any time in
  FREE order and ``evict_ack`` at any time.
* Four ways and eight classes: it has two ways, two classes and four units,
  with the bank taken from the unit's low bit instead of bit 3.
* The read-modify-write of the link SRAM: a push writes its link in one cycle.
* The push queue credit of section 5.5: the queue is deep enough for the
  bounded run, and overflow is checked as an error.
* The free-list rebuild and the top stages T0 to T3.
* FILL, INVALIDATE and two-unit WRITEs of the block in the second set.

7. Running the models
=====================

``make model`` runs both models from the top Makefile, with the build output
in ``build/model``. It fails when Rumur is missing, when a model reports an
error, a deadlock or a failed invariant, when a cover point is not reached,
and when a model runs past 300 s. Rumur is installed from the Debian package
by ``scripts/install_model_tools.sh``. The models are not run in CI.
