===================================
Kippen-CBC interface specification
===================================

Kippen-CBC keeps compressed 16 KB host blocks in DRAM and finds them again.
A host block is held in one frame of one to eight units of 2 KB. Two lookup
ports take requests, a compressed stream brings the payload of every write and
fill, a second stream returns the payload of every read hit, and an AXI4
master on the NoC moves payload between the staging buffers and DRAM. An
AHB-Lite slave gives access to the registers. This document states what is
seen at the ports and registers of ``cbc_top`` and of the hardened slice
partition ``cbc_slice``.

1. Clocks and resets
====================

1.1 Clocks
----------

The design has two clocks, listed in the following table.

============  ===========  ========================================  ==============================
Clock         Period       Domain                                    Relation
============  ===========  ========================================  ==============================
``core_clk``  1.25 ns      everything except the AHB-Lite front end  asynchronous to ``fab_clk``
``fab_clk``   2.5 ns       AHB-Lite front end and its bridge side    asynchronous to ``core_clk``
============  ===========  ========================================  ==============================

In scan shift both clocks run at 10 ns.

1.2 Resets
----------

Both resets are active low and are asserted asynchronously. Each reset must
stay low across at least four rising edges of ``core_clk`` and four of
``fab_clk``, and a clock may be stopped during a reset only after these edges.
Each is released through a two-flop synchronizer in its own domain. The port
gates close in the same cycle as the reset arrives; the core logic behind them
takes its reset at the first ``core_clk`` edge after ``core_rst_n`` falls.
The following table gives what each reset does when it is asserted alone.

================  =====================================================================================
Reset             Effect when asserted alone
================  =====================================================================================
``core_rst_n``    Every core-domain register returns to its reset value. Tags, links, staging contents,
                  statistics and configuration registers are lost. ``lookup*_req_ready``,
                  ``lookup*_rsp_valid``, ``stream_in_tready``, ``stream_out_tvalid`` and every NoC
                  ``*valid`` and ``*ready`` output fall in the same cycle, because they are gated by a
                  copy of the synchronized reset at each edge, which clears asynchronously from
                  ``core_rst_n`` and is released one cycle after the core logic. The AHB-Lite front end keeps
                  running and answers every access with ERROR while the core domain is in reset, and an
                  access that is waiting when the core reset arrives ends with ERROR.
``fab_rst_n``     The AHB-Lite front end and the fabric side of the register bridge are reset.
                  ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY during reset. The core domain
                  keeps running; a register access in progress in the core domain completes, and its
                  acknowledge is discarded. The first transfer after release may start in the third
                  ``fab_clk`` cycle after ``fab_rst_n`` rises, when the synchronized reset has ended.
================  =====================================================================================

The NoC and stream interfaces share ``core_rst_n`` with their partners, so a
burst that is in flight when the core reset arrives is abandoned on both sides.

After ``core_rst_n`` is released, the slices clear their tag ways and link
banks, which takes 256 cycles. No lookup request and no stream beat is
accepted until this clear has ended. The lookup ports are first ready in the
262nd ``core_clk`` cycle after ``core_rst_n`` rises, the first being the
cycle that ends with the first rising edge after the release. A request that
waits at a port from the release is accepted in that cycle and served
normally. The slices and the top's units take one synchronized core reset
and leave reset in the same cycle.

Each domain sees the other domain's reset through its own reset
synchronizer followed by two plain flops on the local clock, so that both edges
of the other reset are synchronous where the AHB-Lite front end and the
toggle logic use them.

1.3 Test
--------

=============  ==========  ===========================================================
Port           Direction   Function
=============  ==========  ===========================================================
``scan_en``    in          scan shift enable; also the test enable of every clock gate
``test_mode``  in          bypasses the reset synchronizers with the reset ports
``scan_in``    in [52:0]   scan chain inputs
``scan_out``   out [52:0]  scan chain outputs
=============  ==========  ===========================================================

Chains 0 to 16 belong to the top, and chains ``17 + 9*s`` to ``25 + 9*s``
to slice ``s``. Each chain holds flops of one clock domain only.

2. Lookup ports
===============

2.1 Handshake
-------------

Each of the two lookup ports has a request channel and a response channel with
valid/ready handshakes in the AXI4-Stream sense: a transfer happens in a
cycle in which both valid and ready are high at the rising edge of
``core_clk``. Valid, once high, must stay high with stable data until the
transfer. Ready may fall without a transfer.

=======================  ===========  ===========================================
Port                     Direction    Function
=======================  ===========  ===========================================
``lookupN_req_valid``    in           request valid
``lookupN_req_ready``    out          request accepted in this cycle when valid
``lookupN_req_data``     in [71:0]    request, table 2.2
``lookupN_rsp_valid``    out          response valid
``lookupN_rsp_ready``    in           response taken in this cycle when valid
``lookupN_rsp_data``     out [31:0]   response, table 2.3
=======================  ===========  ===========================================

2.2 Request
-----------

The request has the fields in the following table.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
42:0     block      host block number
51:43    beats_m1   payload length in 32-byte beats, minus one (1 to 512 beats)
53:52    op         0 READ, 1 WRITE, 2 FILL, 3 INVALIDATE
65:54    id         request id, returned in the response and on ``stream_out_tid``
71:66    reserved   ignored; should be zero
=======  =========  ===========================================================

The block number is split as follows. The slice is the XOR of the 2-bit fields
of the block number, bit 42 counting as the low bit of a last field. The set
index is ``block[9:2]`` and the tag is ``block[42:10]``.

A request's size class is its number of units,
``units = beats_m1[8:6] + 1``. ``beats_m1`` is used only by WRITE and FILL;
READ and INVALIDATE ignore it.

2.3 Response
------------

Every request gets exactly one response, on the port that accepted it. The
response has the fields in the following table.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
2:0      units_m1   units of the frame, minus one
14:3     frame      first unit of the frame within the slice
16:15    slice      slice that holds the block
19:17    status     table 2.4
31:20    id         request id
=======  =========  ===========================================================

``frame`` and ``units_m1`` are valid for the statuses HIT, INSTALLED and
UPDATED, and are zero otherwise. ``slice`` is always valid.

2.4 Status and outcome
----------------------

The following table gives the outcome of each operation.

===========  ==============  ===================================================================
Operation    Status          Outcome
===========  ==============  ===================================================================
READ         HIT (1)         The frame is streamed out on ``stream_out`` with ``tid`` set to the
                             request id. The referenced bit is set.
READ         MISS (0)        Nothing changes.
WRITE        INSTALLED (2)   Miss: the packet is written to a new frame and the block is valid,
                             dirty and referenced.
WRITE        UPDATED (3)     Hit: the block is rewritten, dirty and referenced, with its new
                             length. A rewrite whose size class is at most the old one stays in
                             place and frees the units beyond its new class. A rewrite that grows
                             moves to a new frame, and the old frame is freed.
WRITE, FILL  ALLOC_FAIL (4)  No frame could be had and the packet is dropped. On a miss nothing
                             changes. On a rewrite that grows, the old copy is removed and its
                             frame freed, because the rejected write is newer than it.
FILL         INSTALLED (2)   Miss: as WRITE, but the block is clean.
FILL         HIT (1)         Hit: nothing changes, because the cached copy may be newer than the
                             fill. The packet is dropped.
INVALIDATE   HIT (1)         The block is removed and its frame freed. A dirty copy is discarded.
INVALIDATE   MISS (0)        Nothing changes.
any          ECC_ERROR (5)   The set holds a way with an uncorrectable tag error and the block
                             did not hit in another way. Nothing changes, except that an
                             INVALIDATE clears the failing way (its units are lost). A WRITE or
                             FILL packet is dropped.
===========  ==============  ===================================================================

A WRITE or FILL that misses takes the lowest-numbered invalid way of its set
if there is one, else the lowest-numbered way whose referenced bit is clear.
If every referenced bit is set, all four are cleared and way 0 is taken. A
valid victim is removed. A dirty victim is first copied to the writeback ring
(section 5).

Frames are allocated from eight free lists, one for each size class. When the
asked class is empty, the largest nonempty class is split and its remainder
returned to the list of its own size. When no class of at least the asked size
is nonempty, a miss takes as victim the lowest-numbered valid way of its set
whose frame is at least the asked size, and reuses that frame in place (its
units beyond the asked size are freed). A fallback victim leaves the
referenced bits of the other ways unchanged. When there is no such way, the
request ends with ALLOC_FAIL. A growing rewrite never uses this fallback. It
allocates its new frame before the old one is freed, so a rewrite always ends
either in a new frame or with the block removed, and never with a tag that
points at a freed frame.

Freed units are never merged with their neighbours.

2.5 Timing and throughput
-------------------------

A READ hit without contention is answered 10 cycles after the cycle in which
its request was accepted (hit latency at most 11 cycles). On an idle slice
whose class of the asked size holds a frame, a WRITE or FILL miss into a free
way is answered exactly 13 cycles after the cycle in which it was accepted.
Each slice accepts
one lookup per cycle, less one cycle for every tag write. Tag writes come from
READ hits that set the referenced bit, installs, rewrites, invalidates, victim
aging and the scrubbing of a corrected tag word. Each lookup port accepts at
most one request per cycle.

A request waits while an earlier WRITE or FILL of the same set still holds an
in-flight entry, or while all in-flight entries of its slice are taken (for a
WRITE or FILL). A slice also holds issue while 16 of its requests have issued
and their responses have not yet left the slice, while its payload command
queue has no room for the request's command, while a WRITE, FILL or INVALIDATE
finds all 16 places of the free queue claimed (a free must never find the
queue full, because its acknowledge cannot be refused), and while a READ or
INVALIDATE would pass a command of an earlier WRITE or FILL that finds no room
in the command queue (below). While the writeback ring is full, evictions wait
and the slices soon stop accepting requests, so the host must consume ring
slots without waiting for outstanding responses. A waiting request also holds
back later requests of its slice. Responses of different slices can return in
any order, so the host must match responses by id. Responses of one slice on
one port return in request order.

WRITE and FILL requests of a slice pass its install step one at a time, in
acceptance order, after their frame has been allocated. The step writes the
tag, gives the response of a miss and sends the request's commands in
consecutive cycles (EVICT, FREE, then INSTALL or DROP). A class that holds a
frame gives it two cycles after the request reaches the allocator, and a
split takes three. A split waits until the push engine has taken the
remainder of the previous split, and its class search sees that remainder
only once it is on its list. Frees and remainders are put on their lists by
one push engine, which takes four cycles for a frame that goes behind the
tail of a class (one cycle for an empty class) and gives way to every pop.

The rates below assume the fastest NoC that AXI4 allows, which takes every
address and data beat at once, gives each write response in the cycle after
the last data beat and returns read data from the cycle after the address.
The following table gives the rates of a stream of one-unit misses to one
slice, each with a packet of one or two beats.

==================================================  ==================
Stream of one-unit misses                           Cycles per miss
==================================================  ==================
into free ways, the class holds frames              2
into free ways, every allocation splits a frame     5
each miss frees a clean victim, the class holds     2, while the free
frames                                              queue has room
==================================================  ==================

In a longer stream in which every miss frees a frame, the free queue fills.
The push engine then sets the pace, and the stream runs at 4.50 cycles a
miss.

An install of ``b`` beats holds the write channel for ``b`` cycles, so a
stream of one-unit misses into free ways with packets of ``b`` beats runs at
max(2, ``b``) cycles a miss, with a W beat in every cycle for ``b`` of 2 or
more. These rates hold whether the packets arrive with their requests or run
ahead of them up to the limits of section 3. A stream of READ hits whose
referenced bit is set moves one beat a cycle out of ``stream_out`` while the
host takes beats, also once it takes them again after holding
``stream_out_tready`` low.

READ and INVALIDATE commands go into the same queue when they leave S5,
which is earlier than the install step, so those of later requests to other
sets can leave the slice ahead of a WRITE's or FILL's commands. Only those
that issue before the install step can do so, and one more. A command of the
install step that finds the queue without room holds back every READ and
INVALIDATE at the slice input until it has been taken, and at most one of
them issues in the cycle in which the command first finds no room. A stream
of READs of other sets therefore never holds an INSTALL or DROP back beyond
the time that the commands already queued take to leave.

2.6 Requests that meet
----------------------

Requests are served per slice in the order in which the ports accepted them,
port 0 first within a cycle. The following table gives the outcome where
requests meet on one block, set, frame or resource.

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
Two requests to the same block                  The later one sees the effect of the earlier one, in acceptance
                                                order.
READ after WRITE of the same block              The READ hits and streams the written data. Its payload read
                                                is issued only after the write has completed on the NoC.
WRITE after READ of the same block              The rewrite's NoC write waits for the last read beat of the READ.
                                                The READ streams the old data.
FILL after WRITE of the same block              While the block is still cached, the FILL hits, changes nothing,
                                                and its packet is dropped.
Requests to the same set, different blocks      Served in acceptance order. A request waits while an earlier
                                                WRITE or FILL of the set holds an in-flight entry.
Same frame or unit range                        A freed range is reused only after every earlier transfer that
                                                overlaps it has completed on the NoC.
Same slice from both ports in one cycle         Port 0's request is served first.
WRITE and FILL packets on ``stream_in``         The n-th packet belongs to the n-th WRITE or FILL accepted,
                                                counting both ports in acceptance order, port 0 first.
Install and eviction on the NoC write channel   Share the channel in the order the payload engine issues them.
                                                The order between slices is free.
Payload reads of different slices               Their packets leave ``stream_out`` in the order the payload
                                                engine issues the reads; the order between slices is free.
==============================================  ================================================================

2.7 Host rules
--------------

The cache keeps the newest copy of a block only if the host keeps the rules
in the following table. The protocol model of the plan's verification
section, which has a single lookup port, found rules H1 to H5 necessary.

====  =================================================================================
Rule  The host
====  =================================================================================
H1    sends the payload packets in the order in which the ports accepted the WRITE and
      FILL requests, port 0 first within a cycle, each of the request's length.
H2    after a READ MISS, looks for the block in the unconsumed ring slots, from the slot
      nearest RING_HEAD back to RING_TAIL, before it goes to storage.
H3    sends a FILL only with data fetched after a READ MISS of that block, and drops the
      FILL if it has issued a WRITE or INVALIDATE of the block since that READ. It sends
      no WRITE or INVALIDATE of a block while a FILL of that block waits at the other
      port, and makes no FILL from a READ sent while a WRITE or INVALIDATE of the block
      waited at the other port.
H4    after an ALLOC_FAIL of a WRITE, keeps the data itself (in storage). Before that
      storage write it takes every copy of the block out of the unconsumed ring slots,
      and it never lets that storage write replace a later WRITE of the same block.
H5    consumes ring slots and advances RING_TAIL, so that evictions can proceed.
H6    takes ``stream_out`` beats without waiting for any lookup response.
====  =================================================================================

3. Compressed streams
=====================

Both streams are AXI4-Stream, 256 bits wide, one beat every cycle at most.

=========================  ===========  ========================================================
Port                       Direction    Function
=========================  ===========  ========================================================
``stream_in_tdata``        in [255:0]   payload beat
``stream_in_tkeep``        in [31:0]    ignored; payload is stored in whole beats
``stream_in_tlast``        in           last beat of a packet
``stream_in_tvalid``       in           beat valid
``stream_in_tready``       out          beat accepted
``stream_out_tdata``       out [255:0]  payload beat
``stream_out_tkeep``       out [31:0]   all ones
``stream_out_tlast``       out          last beat of a packet
``stream_out_tid``         out [11:0]   id of the READ request
``stream_out_tvalid``      out          beat valid
``stream_out_tready``      in           beat accepted
=========================  ===========  ========================================================

The payload of every WRITE and FILL arrives on ``stream_in`` as one packet of
exactly ``beats_m1 + 1`` beats, the last one with ``tlast``. A packet of
another length is a protocol error whose outcome is not defined. The packet
can arrive before or after its request. ``stream_in`` accepts beats into
16 KB of ingress staging as long as there is room and fewer than 16 whole
packets wait for their requests, so at least one whole packet is always taken
without waiting for its request.

A READ hit streams its frame as one packet of the stored length, with
``tid`` set to the request id.

4. NoC master
=============

The NoC master is an AXI4 master with a 40-bit address and 256-bit data. It
uses one ID (the ID signals are absent), so responses return in order.
Bursts are incrementing, of the full data width, at most 64 beats, and never
cross a 2 KB boundary. ``AWSIZE``, ``AWBURST``, ``ARSIZE``, ``ARBURST`` and
``WSTRB`` are absent and take their AXI4 defaults (full width, INCR, all
bytes).

=================  ===========  =============================================
Port               Direction    Function
=================  ===========  =============================================
``noc_awaddr``     out [39:0]   write address
``noc_awlen``      out [7:0]    beats minus one
``noc_awqos``      out [3:0]    QoS from register QOS (install or eviction)
``noc_awvalid``    out
``noc_awready``    in
``noc_wdata``      out [255:0]
``noc_wlast``      out
``noc_wvalid``     out
``noc_wready``     in
``noc_bresp``      in [1:0]     a response other than OKAY is counted
``noc_bvalid``     in
``noc_bready``     out
``noc_araddr``     out [39:0]
``noc_arlen``      out [7:0]
``noc_arqos``      out [3:0]    QoS from register QOS
``noc_arvalid``    out
``noc_arready``    in
``noc_rdata``      in [255:0]
``noc_rresp``      in [1:0]     a response other than OKAY is counted
``noc_rlast``      in
``noc_rvalid``     in
``noc_rready``     out
=================  ===========  =============================================

Unit ``u`` of slice ``s`` lies at ``{REGION_BASE_s[16:0], u[11:0], 11'b0}``.
A frame of ``n`` units is moved as ``n`` bursts, one for each unit, the last
holding the remaining beats. Eviction payload goes to the ring slot
``{RING_BASE[17:0], slot[7:0], 14'b0}`` and its descriptor to
``{RING_DESC_BASE[26:0], slot[7:0], 5'b0}``. Unit ``j`` of the frame goes to
offset ``j`` x 2 KB of the slot.

Install bursts and the bursts of an eviction share the write channel, and
they alternate by burst while both are waiting. A payload burst of an
eviction waits once every beat of its unit has been read from the frame
and, after the first unit, at the latest once the burst of the previous unit
has sent its last data beat. The write data channel takes the bursts in
address order from a queue of four. At the ports this gives the following
rule. Between the write bursts of units ``j`` and ``j + 1`` of one eviction
(one ring slot), at most three install bursts are issued on the write
address channel if the read burst that fetched unit ``j + 1`` returned its
last beat before the first write data beat of unit ``j``. That read burst is
the last one whose first beat equals the first write beat of unit ``j + 1``.

5. Writeback ring
=================

A dirty block that is evicted is copied to the writeback ring before its frame
is reused or freed. The ring has ``2**RING_SIZE`` slots of 16 KB (1 to 256
slots). The payload engine writes the block's payload to the slot at
``RING_HEAD`` modulo the ring size, then a one-beat descriptor, and advances
``RING_HEAD`` once both writes have had their responses. The host consumes
slots and advances ``RING_TAIL``. The ring is full when
``RING_HEAD - RING_TAIL`` (16-bit) equals the ring size, and an eviction
then waits.

The descriptor beat has the fields in the following table. Other bits are
zero.

=======  =========  ==================================
Bits     Field      Meaning
=======  =========  ==================================
42:0     block      host block number
51:43    beats_m1   stored length in beats, minus one
53:52    slice      slice that held the block
=======  =========  ==================================

A block that is evicted leaves the cache only when its copy is in the ring,
because the evicting request holds its set until ``RING_HEAD`` has advanced.
After a READ MISS, the host searches the unconsumed slots newest first, from
the slot nearest ``RING_HEAD`` back to ``RING_TAIL`` (rule H2), because only
that order finds the newest copy of a block that several slots hold.

6. Registers
============

6.1 AHB-Lite slave
------------------

The AHB-Lite slave runs on ``fab_clk``. Only 32-bit accesses to aligned
addresses are supported. Every access is passed to the core domain and
completes with wait states. The slice and payload registers are reached over
register links (section 7.1), which add the two frames and the die-centre
stage to the crossing. With ``core_clk`` at 1.25 ns and ``fab_clk`` at 2.5 ns,
at any phase of ``fab_clk`` against ``core_clk``, a read of ID has exactly 7
wait states, an access to a slice register at most 18 and one to a payload
register exactly 19. An access with ``ahb_hsize`` other than 2, a
misaligned address, an unmapped address or any access while the core domain
is in reset gets a two-cycle ERROR response. Writes to read-only registers
are ignored.

=====================  ==========  ====================================
Port                   Direction   Function
=====================  ==========  ====================================
``ahb_hsel``           in
``ahb_haddr``          in [11:0]   byte address
``ahb_htrans``         in [1:0]    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         in
``ahb_hsize``          in [2:0]    must be 2
``ahb_hwdata``         in [31:0]
``ahb_hready``         in
``ahb_hrdata``         out [31:0]
``ahb_hreadyout``      out
``ahb_hresp``          out         0 OKAY, 1 ERROR
=====================  ==========  ====================================

6.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.
``s`` is the slice number (0 to 3).

======================  ======  =====================================================================
Offset                  Access  Register
======================  ======  =====================================================================
0x000                   RO      ID: 0x4342_0001
0x004                   RO      STATUS: [3:0] slice ready
0x040 + 4*s             RW      REGION_BASE_s: [16:0] address bits 39:23 of slice s's frame region
0x050                   RW      RING_BASE: [17:0] address bits 39:22 of the ring payload area
0x054                   RW      RING_DESC_BASE: [26:0] address bits 39:13 of the descriptor area
0x058                   RW      RING_SIZE: [3:0] log2 of the number of slots, 0 to 8
0x05C                   RO      RING_HEAD: [15:0] slots written
0x060                   RW      RING_TAIL: [15:0] slots consumed
0x064                   RW      QOS: [3:0] install AWQOS, [7:4] eviction AWQOS, [11:8] ARQOS
0x068                   RO      NOC_ERRORS: [31:0] responses other than OKAY
0x06C                   RO      STAGING: [9:0] ingress beats held, [25:16] egress beats held
0x080 + 0x20*s          RO      SLICE_STATUS_s: [12:0] free units, [16] busy, [17] empty,
                                [18] idle, [19] link parity error seen, [20] ready, [21] injection armed
0x084 + 0x20*s          RW      INJECT_LO_s: error mask bits 31:0
0x088 + 0x20*s          RW      INJECT_HI_s: error mask bits 63:32
0x08C + 0x20*s          WO      INJECT_GO_s: any write arms the mask; reads zero
0x090 + 0x20*s          RW      REBUILD_s: a write asks for a free-list rebuild; read [0] last accepted,
                                [1] last refused, [31:2] zero
0x100 + 0x40*s + 4*k    RO      STAT_s_k: 32-bit wrapping event counters, table 6.3
======================  ======  =====================================================================

All RW registers reset to zero. RING_SIZE, RING_BASE and RING_DESC_BASE may
be written only while no lookup request is outstanding, every slice is idle
and RING_HEAD equals RING_TAIL, and REGION_BASE_s only while slice ``s`` is
also empty. Bits outside the listed fields read as zero, and writes to them
are ignored.

``free units`` counts the units on the slice's free lists and in its queue of
acknowledged frees. ``empty`` means that the slice holds no valid block.
``idle`` means that it holds no request in its pipeline, no reserved in-flight
entry, no unacknowledged free and no queued push. ``busy`` is high during
the clear after reset and during a rebuild.

6.3 Statistics
--------------

Each slice has the counters in the following table.

===  =================  ===================================================================
k    Counter            Counts
===  =================  ===================================================================
0    LOOKUPS            requests accepted by the slice
1    HITS               requests that hit a valid way
2    MISSES             requests that missed, ECC_ERROR included
3    INSTALLS           WRITE and FILL requests that installed or moved a frame (a rewrite in
                        place is not counted)
4    EVICTIONS          dirty victims copied to the ring
5    ALLOC_FAILS        requests that ended with ALLOC_FAIL
6    ECC_CORRECTED      tag words corrected (one per way and read, none for a word that a
                        forwarded scrub replaced)
7    ECC_UNCORRECTED    tag words with an uncorrectable error (one per way and read)
8    TAG_WRITES         tag writes, whether or not a request waits at S0
9    WAIT_CYCLES        cycles in which a request waits to enter S0, the cycle in which it
                        enters included (a request held at S0 is not counted)
===  =================  ===================================================================

A request makes at most one tag write, except that a WRITE or FILL that asks
for a frame also scrubs a corrected word in a write of its own. Victim aging
is part of the install's write.

The sustained lookup rate of a slice is
``100 * LOOKUPS / (WAIT_CYCLES - TAG_WRITES)`` over a window.

A counter may be read while it counts. The read returns the exact number of
its events up to one core cycle of the access. That cycle begins after the
rising edge of ``fab_clk`` that takes the address phase of the AHB-Lite
transfer and ends before the edge at which its data phase ends. Successive
reads of one counter therefore never decrease, except where the count wraps
from 0xFFFF_FFFF to zero.

The events of a request take place after it is accepted on its lookup port
and before its response is given there, with two exceptions. An eviction
takes place when the slice sends the EVICT command, which can be after the
response but is always before the victim's descriptor is written to the
ring. The ECC events of one tag read take place one per core cycle, within
32 core cycles after the response. TAG_WRITES and WAIT_CYCLES count at most
one event per core cycle.

6.4 Error injection
-------------------

Writing INJECT_GO_s arms the 64-bit mask in INJECT_HI_s and INJECT_LO_s. The
next tag write of slice ``s`` XORs the mask into every way word that it
writes, and the mask is disarmed. The tag write uses the mask that INJECT_HI_s
and INJECT_LO_s hold when it is made. A mask with one bit set gives a
correctable error on the next read of that set, two bits an uncorrectable one.
A correctable error is corrected on read, counted, and written back corrected
(a scrub, which is a tag write).

6.5 Free-list rebuild
---------------------

Writing REBUILD_s asks slice ``s`` to rebuild its free lists as after reset
(every unit in class 8, 512 frames). The request is accepted only while the
slice is empty and idle and ``busy`` is low, and is refused otherwise.
REBUILD_s then reads back which. A request written during the clear after
reset is therefore refused, although the slice is then empty and idle.

The rebuild is counted from the core cycle in which the slice takes the write
from its register link (section 7.1). The slice must then be idle, so a
request in S0 or later stages in that cycle makes it refuse the write. In the
258 cycles that follow, the slice issues no request and takes none from its
request queue, and ``busy`` is high: one cycle to start the clear, the 256
cycles in which both link banks are written, and one to end it. A request
that reaches S0 in the first cycle of the hold waits there and issues in the
cycle after the hold, 259 cycles after the take. One that waits in the
request queue enters S0 in that cycle and issues one cycle later. The lookup ports take requests for the slice only
while its queue has room. The AHB transfer ends after the response frame, so
at least 8 cycles of the rebuild have passed when it ends.

7. Slice partition ports
========================

``cbc_slice`` is hardened once and placed four times. Its ports are plain
vectors. Field layouts are those of ``cbc_pkg``.

Both request lanes reach every slice, and each slice queues the requests that
name it, lane 0 ahead of lane 1 within a cycle. The slice has no ready
output. The router sends a request only while ``queue_used``, the requests
on the lanes and two for each open port fit in the queue's seven places and
its output register, so the queue never overflows.

=================  ===========  ===========================================================
Port               Direction    Function
=================  ===========  ===========================================================
``core_clk``       in           clock
``rst_n``          in           synchronous reset from the top's synchronized core reset
``scan_en``        in           scan shift enable
``test_mode``      in           test mode
``scan_in``        in [8:0]     scan chains
``scan_out``       out [8:0]
``ready``          out          the clear after reset has ended
``lane_valid``     in [1:0]     lane 0 and lane 1 carry a request for this slice
``lane_data``      in [1:0]     request lanes, ``slice_req_t`` [64:0] each: port, op, id,
                   [64:0]       beats_m1, set, tag; the same lanes reach every slice
``queue_used``     out [3:0]    requests held in the slice's request queue (at most 8)
``rsp_valid``      out          response, ``slice_rsp_t``: port, id, status, frame, units_m1;
``rsp_data``       out [30:0]   never stalled, the top reserves room for it before it sends
                                the request
``cmd_valid``      out          payload command, ``slice_cmd_t``
``cmd_ready``      in
``cmd_data``       out [79:0]
``free_ack``       in           pulse: the oldest unacknowledged FREE may be pushed
``evict_ack``      in           pulse: the oldest unacknowledged EVICT is in the ring
``reg_req_valid``  in           register link request line, section 7.1
``reg_req_data``   in [3:0]
``reg_rsp_valid``  out          register link response line, section 7.1
``reg_rsp_data``   out [3:0]
``events``         out [9:0]    one pulse per statistics event, indexed as table 6.3
=================  ===========  ===========================================================

Payload commands are listed in the following table. Every WRITE and FILL gives
exactly one INSTALL or DROP, in the slice's acceptance order, and the commands
of one request leave in the order EVICT, FREE, INSTALL.

=========  ==============================================================================
Command    Meaning
=========  ==============================================================================
READ       stream ``beats_m1 + 1`` beats of frame ``frame`` to ``stream_out``, tid ``id``
INSTALL    write this slice's next WRITE or FILL packet to frame ``frame``
DROP       discard this slice's next WRITE or FILL packet
EVICT      copy ``beats_m1 + 1`` beats of frame ``frame`` to the ring, block from ``tag`` and
           ``set``; acknowledged by ``evict_ack`` once in the ring
FREE       units ``frame`` to ``frame + units_m1`` are free once no earlier overlapping
           transfer of this slice is outstanding; acknowledged by ``free_ack``
=========  ==============================================================================

7.1 Register link
-----------------

Each slice and the payload registers are reached over a register link of
their own, a request line from the top's register bridge and a response line
back, each a valid and four data bits on ``core_clk``. An access is a request
frame and, once the access has completed, a response frame. Each frame is
sent in consecutive cycles with its valid high, and only one access is
outstanding on a link. Valid and data travel together, so a line can pass
any number of plain register stages. At the top, every line of every link
passes one register of ``u_reg_stage`` at the die centre.

The request frame has 10 nibbles, listed in the following table.

=========  ==================================================================
Nibble     Content
=========  ==================================================================
0          word address [3:0]
1          ``{3'b000, write}``
2 to 9     write data [3:0], [7:4], up to [31:28]; zero for a read
=========  ==================================================================

The response frame has 8 nibbles, the read data [3:0] first, and is zero for
a write. At its own pins, a slice takes the access in the cycle after the
last request nibble, and its response frame starts two cycles after that.
The payload registers start theirs three cycles after the take.

A slice uses word address [2:0] and bit 3 is zero: 0 SLICE_STATUS,
1 INJECT_LO, 2 INJECT_HI, 3 INJECT_GO and 4 REBUILD. The payload registers use
all four bits, with word address ``(offset - 0x040) / 4`` for the offsets
0x040 to 0x06C of table 6.2.

8. Stepping B
=============

8.1 Steppings
-------------

Stepping A is the design as frozen at netlist freeze. Stepping B carries two
functional changes on top of it, the best-fit split in the slice and the
eviction QoS at the top. Ports, pins, timing, reset values and every register
of stepping A are the same in stepping B, except as stated in this section.
Software can tell the steppings apart by an access to 0x070, which ends with
ERROR in stepping A and completes with OKAY in stepping B.

8.2 Best-fit split
------------------

When the asked class is empty, stepping B splits the smallest nonempty class
larger than the asked one, where stepping A splits the largest. The rest of
the allocation is unchanged. The split takes one cycle more than a direct pop,
the first ``asked`` units of the frame are allocated, and the remainder of
``split - asked`` units is pushed onto the list of its own class. The split
fails, and the fallback victim or ALLOC_FAIL of section 2.4 follows, exactly
when it fails in stepping A, because both steppings find a class under the same
condition (some class of at least the asked size is nonempty).

The class search reads the nonempty flags of the free lists in its own cycle.
Frees and split remainders reach their lists from the push queue in the
background, so the split class is the smallest class above the asked one that
holds a frame in that cycle. A class that held a frame when the request was
accepted still holds one at the search, because only the allocation itself
pops. The following table gives the outcome for an asked class ``a`` and the
free lists of one slice.

===========================================  ===============================================
Free lists when the allocation is made       Outcome in stepping B
===========================================  ===============================================
class ``a`` nonempty                         direct pop of class ``a``, as in stepping A
class ``a`` empty, some larger class         the smallest such class ``c`` is split, and a
nonempty                                     frame of ``c - a`` units is pushed onto class
                                             ``c - a``
no class of at least ``a`` units nonempty    fallback victim, else ALLOC_FAIL, as in
                                             stepping A
===========================================  ===============================================

For example, with classes 2, 5 and 8 nonempty and a 3-unit WRITE missing,
stepping A splits a class 8 frame and pushes 5 units onto class 5, and stepping
B splits a class 5 frame and pushes 2 units onto class 2. The free-unit count
of SLICE_STATUS_s is the same in both.

8.3 Eviction QoS
----------------

Stepping B raises AWQOS on the write bursts of an eviction while the egress
staging holds more than a programmed amount of payload, so that evictions
drain the staging buffer ahead of other NoC traffic. The threshold register is
added to the payload engine's window, as listed in the following table.

======  ======  ==========================================================================
Offset  Access  Register
======  ======  ==========================================================================
0x070   RW      EVICT_QOS_THRESHOLD: [7:0] threshold, in 64-byte units of egress staging
======  ======  ==========================================================================

The register has the fields in the following table.

======  ==========  =====  ==================================================================
Bits    Field       Reset  Meaning
======  ==========  =====  ==================================================================
7:0     THRESHOLD   0x00   AWQOS of eviction bursts rises while the egress occupancy exceeds
                           this value; 0 turns the rise off
31:8    reserved    0      read as zero, writes ignored
======  ==========  =====  ==================================================================

The register is reset by ``core_rst_n`` like every RW register, so that
stepping B behaves as stepping A until the threshold is written. Offsets 0x074
to 0x07C stay unmapped and end with ERROR.

The egress occupancy is the count of egress beats held that STAGING[25:16]
returns, halved and rounded down (STAGING[25:17]), so it runs from 0 to 256
units of 64 bytes. For every write burst of an eviction, payload bursts and
descriptor alike, the payload engine compares this occupancy with THRESHOLD
once, in the cycle in which it queues the burst's write address. The
following table gives the AWQOS that the burst then carries.

=======================================================  =================================
Condition in the cycle in which the burst is queued      ``noc_awqos`` of the burst
=======================================================  =================================
THRESHOLD = 0, or occupancy at most THRESHOLD            QOS[7:4], as in stepping A
THRESHOLD > 0 and occupancy greater than THRESHOLD       15
=======================================================  =================================

The write address queue holds two bursts, so a burst is queued at least one
cycle before ``noc_awvalid`` rises for it and at most one earlier burst waits
ahead of it. AWQOS of a burst is decided at queueing and stays stable from
``noc_awvalid`` to the AW handshake, as AXI4 requires, however the occupancy
moves in between. Install bursts keep QOS[3:0] and reads keep QOS[11:8] in
both steppings. A read of EVICT_QOS_THRESHOLD returns the written value, and
a read of QOS returns QOS, never the raised value.

8.4 Requests that meet
----------------------

The following table gives the outcome in stepping B where requests meet on
one register or resource.

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
THRESHOLD or QOS written while an eviction is   Each burst uses the values in force in the cycle in which it
being written                                   is queued. A burst queued after the AHB-Lite write has
                                                completed uses the new value. For a burst queued while the
                                                write is still waiting, the order is free, so bursts of one
                                                eviction can carry different AWQOS values.
Occupancy crossing THRESHOLD during an          Each burst is judged on its own at queueing, so payload
eviction                                        bursts and the descriptor of one eviction can carry
                                                different AWQOS values.
Install and eviction bursts waiting together    They still alternate by burst as in stepping A. A raised
                                                AWQOS changes only what the NoC sees, not the order in which
                                                the payload engine issues the bursts.
Free or split remainder pushed while an         The search sees the frame only once it is on its list. Whether
allocation of the same slice waits              it sees a frame freed after the request was accepted is free,
                                                so the split class can be that frame's class or a larger one.
==============================================  ================================================================
