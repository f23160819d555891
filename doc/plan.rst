===============================
Kippen-CBC design specification
===============================

Kippen-CBC is a compressed block cache controller for a storage DPU. It keeps
16 KB host blocks in DRAM after compression, each in a frame of one to eight
2 KB units, and finds them again by block number. The DPU carries two
instances, one for each DDR5 controller pair. The design has two levels: the
slice partition ``cbc_slice``, hardened once and placed four times, and the top
level ``cbc_top``. A slice holds the tags, the frame allocator and the request
control for a quarter of the block addresses. The top routes lookups to the
slices and moves compressed payload between the compression engines and the
NoC. What is seen at the ports and registers is specified in the Kippen-CBC
interface specification; this document gives the structure, clocking,
floorplan and budgets behind it.

1. Levels, clocks and modes
===========================

The names in the following table are used by the constraints, the sign-off
configurations and the locked limits.

======================  ===============================================================
Item                    Value
======================  ===============================================================
Slice module            ``cbc_slice``: ``u_slice0`` (NW, R0), ``u_slice1`` (NE, MY),
                        ``u_slice2`` (SW, MX), ``u_slice3`` (SE, R180)
Top module              ``cbc_top``
Core clock              ``core_clk``: 1.25 ns in ``func``, 10 ns in ``shift``
Fabric clock            ``fab_clk``: 2.5 ns in ``func``, 10 ns in ``shift``; asynchronous
                        to ``core_clk``
Modes                   ``func``; ``shift`` with ``scan_en`` = 1 and ``test_mode`` = 1
Resets                  ``core_rst_n``, ``fab_rst_n``: active low, asserted
                        asynchronously, released through a synchronizer per domain
Sizing parameter        ``IN_FLIGHT_ENTRIES``: planned 8, legal 4 to 12
======================  ===============================================================

The slice has one clock, ``core_clk``, and a synchronous reset input ``rst_n``
driven by the top's synchronized core reset. Every flop outside the reset
synchronizers has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Datapath registers have no reset. In ``test_mode`` the
synchronizer outputs and the port gate copies are bypassed by the reset ports,
each through a gate of its own that is constant while ``test_mode`` is low.

2. Reset behaviour
==================

2.1 Core reset alone
--------------------

While ``core_rst_n`` is low the core domain is held in reset. The core
logic's reset, which the slices and the top's units take, asserts on the
first ``core_clk`` edge after ``core_rst_n`` falls: a third, plain flop
follows the synchronizer's two cleared stages, so that the raw reset reaches
no logic beyond the synchronizer and the port gates. A copy of the
synchronized reset at each edge of the die clears asynchronously and gates
every ready and valid output of the lookup, stream and NoC interfaces. It is
released one cycle after the core logic leaves reset, so that no transfer is
accepted in the cycle in which the reset arrives and no valid stays high while
the clock may be stopped. After release, the slices clear their tag ways and
link banks in 256 cycles, all ways and both banks in parallel, and the ports
accept nothing until the clear has ended. The AHB-Lite front end keeps
running. It answers every access with ERROR while the core domain is in reset,
and ends an access that was waiting when the reset arrived with ERROR.

2.2 Fabric reset alone
----------------------

While ``fab_rst_n`` is low, the AHB-Lite front end and the fabric side of the
register bridge are reset, and the core domain keeps running. A register access
that the core domain had already taken completes there, and its acknowledge is
discarded.

2.3 Crossing the reset between domains
--------------------------------------

Each domain sees the other domain's reset through that domain's reset
synchronizer followed by two plain flops on the local clock. Both edges of the
seen reset are therefore synchronous to the local clock where the AHB-Lite
front end and the toggle logic use it. The request and acknowledge toggles are
the only state reset by either domain's reset. A toggle that the other side
clears by its reset is compared only after more stages than the reset
indication takes, and the local reference copy is cleared while the
indication is asserted, so that a cleared toggle is never taken as a new
request or acknowledge.

3. Slice
========

3.1 Address split and tag entry
-------------------------------

The slice number is the XOR of the 2-bit fields of the 43-bit block number,
the set index is ``block[9:2]`` and the tag is ``block[42:10]``. The block
number is recovered from tag, set and slice, which the writeback ring
descriptor relies on.

A tag entry has 57 data bits: tag (33), length in beats minus one (9), frame
pointer (12), valid, dirty and referenced. A (64,57) Hamming code with overall
parity protects it and fills the 64-bit way word exactly. An all-zero word is
a valid code word of an invalid entry, so the post-reset clear writes zeros.
The four ways are four ``fakeram_256x64`` macros of 256 sets, read in
parallel.

3.2 Tag pipeline
----------------

The slice is an in-order pipeline. The following table gives the stages and
the hit latency, counted in ``core_clk`` cycles from the cycle in which the
port accepts the request (cycle 0) to the cycle in which the response is valid
on the port.

=====  =====  =========================================================
Cycle  Level  Stage
=====  =====  =========================================================
1      top    T0, port input register
2      slice  T1, request queue output register; the queue takes both lanes
3      slice  S0, slice input register, same-set check, SRAM address
4      slice  S1, SRAM read
5      slice  S2, raw way words registered
6      slice  S3, SEC-DED syndrome and correction, four ways
7      slice  S4, tag compare, hit way, victim choice
8      slice  S5, response and encoded tag write-back, slice output register
9      top    T2, response collection register
10     top    T3, port output register, ``rsp_valid`` high
=====  =====  =========================================================

The budget is 11 cycles, so one cycle is spare for a repeater register that
placement may call for. A tag write takes the SRAM port for one cycle and
holds issue at S0 for that cycle, so a slice accepts one lookup per cycle less
one per tag write.

A request waits at S0 only while its set equals the set of a valid in-flight
entry, or while a WRITE or FILL finds every entry reserved. Requests of one set
that follow each other through the pipeline do not wait. Instead, every tag
write of S5 is forwarded, per way, to each younger request of the same set
whose SRAM read came before that write, and replaces that way's decoded word
ahead of the compare. Issue is in order, so a waiting request also holds back
younger ones.

3.3 Hit, miss and victim
------------------------

The outcome of each operation is given in the interface specification,
section 2.4. Victim choice takes an invalid way, else the lowest-numbered way
whose referenced bit is clear. If every referenced bit is set, all four are
cleared in one tag write and way 0 is taken. A growing rewrite allocates its
new frame before the old frame is freed. A rewrite that gets no frame removes
the block and frees its frame, because the rejected write is newer than the
cached copy; the protocol model showed that keeping the old copy lets a later
READ return data older than the host's. The fallback victim, a valid way of
the set whose frame is at least the asked class, is used only by misses.

3.4 In-flight entries
---------------------

An in-flight entry holds a WRITE or FILL from its issue at S0 until its
INSTALL or DROP command has left the slice, and, where it evicts a dirty
victim, until the top acknowledges that the victim is in the writeback ring.
There are ``IN_FLIGHT_ENTRIES`` entries, which bound the concurrent misses.
Because the entry is reserved at issue and not at S5, the table can never be
found full by a request that has already issued. Entries ask for frames in
order and write their tags in order, and the commands of a request leave in
the order EVICT, FREE, INSTALL.

Holding the entry until the install command has left keeps a later READ of the
same set behind that command, so the payload engine sees the write before the
read. Holding it until the eviction is acknowledged keeps a READ of the victim
from answering MISS while the victim is in neither the cache nor the visible
part of the ring.

3.5 Frame allocator
-------------------

Each slice owns 4096 units of 2 KB, so a frame pointer is a unit number. Eight
size classes of one to eight units keep their head, tail and count in flops.
After reset every unit is in class 8 as 512 frames. The next-frame links sit in
two ``fakeram_256x128`` banks. A 128-bit word holds eight 16-bit lanes, each a
12-bit link and a parity bit. Unit ``f`` has bank ``f[3]``, word ``f[11:4]``
and lane ``f[2:0]``. The SRAMs have no write mask, so a link write is a
read-modify-write.

A pop reads the link of the class head in one cycle and updates the head in the
next, so a class pops one frame every two cycles. In the head-update cycle the
link word is selected by lane, the class is selected and the empty test is
made. The class search for a split also runs in this cycle, from the
flop-held nonempty vector. When the asked class is empty, the largest
nonempty class is popped and split, which adds one cycle, and the remainder is
queued for a push onto its own class. Pushes are done from a queue when a bank
is idle and never delay a pop. A push never links into a class in the
head-update cycle of that class, because the head would otherwise take a stale
link when the class holds one frame. Freed units are never merged. An
acknowledged free cannot be refused, so every FREE holds its place in the
slice's free queue from the moment it is sent until it has been pushed.

Frees are deferred. A freed range goes to the top as a FREE command behind all
earlier commands of the slice, and the top acknowledges it once no earlier
transfer that overlaps it is outstanding. Only then is it pushed.

The free-list rebuild is accepted only while the slice holds no valid block,
no request in its pipeline, no reserved entry, no unacknowledged free and no
queued push. Without the last four conditions a unit whose free is still
pending could be put on two lists by the rebuild and by the late push.

4. Top
======

4.1 Units
---------

The top contains the units in the following table.

=================  ===========================  ===============================================
Unit               Place                        Function
=================  ===========================  ===============================================
Lookup router      west end                     port registers, slice hash, request lanes
                                                and response collection; each slice holds
                                                its own request queue
Ingress staging    west end                     four ``fakeram_256x128`` as two 256-bit banks
Egress staging     east end                     four ``fakeram_256x128`` as two 256-bit banks
Payload engine     die centre and east end      command arbiter at the die centre; dispatch,
                                                ordering, AXI4 master and writeback ring at
                                                the east
Register block     west end, north side, and    AHB-Lite slave on ``fab_clk`` in the west;
                   east end                     register bridge, core-domain registers and
                                                statistics in the east
Reset              die centre and both edges    core reset synchronizer at the die centre,
                                                a port gate copy at each edge
=================  ===========================  ===============================================

The router passes each slice its requests in acceptance order, port 0 first
within a cycle, and records the slice of every accepted WRITE and FILL in an
order queue. The ingress staging pairs the head packet with the next INSTALL
or DROP of the slice that the order queue names. Because a slice issues those
commands in the order in which it received its WRITE and FILL requests, the
pairing holds.

4.2 Payload ordering
--------------------

The payload engine compares unit ranges within a slice. A read waits for the
write response of every earlier overlapping write. A write waits for the last
read beat of every earlier overlapping read. A free is acknowledged only when
no earlier overlapping transfer is outstanding. A command that waits holds
back only the later commands of its own slice.

4.3 Registers and clock crossing
--------------------------------

Every register lives in the core domain and is reached over a narrow register
bus. The AHB-Lite slave passes each access to the core by a toggle request
with qualified address and data, and waits for a toggle acknowledge with the
read data, so every access has wait states. Crossing paths are bounded by
``set_max_delay`` of one core period.

5. Sizes and budgets
====================

5.1 Latency and throughput
--------------------------

The hit latency is 10 cycles against a budget of 11 (section 3.2). Each lookup
port accepts one request per cycle. The slices take one lookup per cycle less
one per tag write, so a READ hit whose referenced bit is already set costs no
issue cycle. Payload moves 32 bytes per cycle each way, because each staging
buffer alternates its two banks by beat, so that the writer and the reader
each find a free bank in every cycle once they are out of phase.

5.2 Staging and queues
----------------------

Each staging buffer holds 16 KB, which is one packet of the largest size (512
beats), so that a whole packet can always be taken on ``stream_in`` without
waiting for its request.

5.3 Budgets for the flow
------------------------

The following table gives the budgets that the flow is held to.

==========  ==================================================================
Item        Budget
==========  ==================================================================
Setup       1.25 ns at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty; SRAMs
            derated 10% (typical view only)
Hold        SS and FF, 8 ps uncertainty
Port delay  streams 500 ps, lookup 560 ps, NoC 625 ps, AHB-Lite 1.1 ns, from
            the mean clock arrival
Vt          LVT for flops and clock buffers, SLVT at most 32% of cells
Layers      slice M1 to M6 with a third of M6 reserved; top M1 to M7 for
            signals, M8 and M9 for power
Channels    at most 12 um between slices
IR drop     3% per rail, shared as 1% in the slice and 2% at the top
==========  ==================================================================

The specification takes each SRAM as 1.2 mW, 38.4 mW for the 32 SRAMs. The
SRAM Liberty charges 2.7 pJ a clock cycle and 0.13 mW of leakage, 2.28 mW for
an SRAM clocked every cycle, so the grids are sized for 2.28 mW per SRAM and
the SRAM clocks are gated when the macro is idle.

6. Clock, scan and clock gating
===============================

The ``core_clk`` pin is on the west edge at the spine. The top's tree runs
along the spine past the four slice clock pins, which lie on the spine edge
of each slice towards the die centre, and branches to both end regions. The
staging SRAMs are clocked from the register tree. The ``fab_clk`` tree stays
in the register block.

Full scan uses SDFH flops stitched by location, one clock domain per chain, at
most 1,000 flops a chain. Each slice has nine chains of its own on its scan
ports, and the top has fifteen (interface specification, section 1.3). Register
banks with an enable and the SRAM clocks are gated by ICG cells behind the
clock gate wrapper, whose test enable is ``scan_en``.

7. Provisions for the functional ECOs
=====================================

Both ECOs change stepping A's routed databases by script, with floorplan, pins,
macros, power grid and clock tree frozen. ECO 1 replaces the largest-class
search by the smallest nonempty class larger than the asked one. The search
reads only flops, and the head-update endpoints keep at least 150 ps of setup
slack in stepping A so that the new search fits. ECO 2 adds an 8-bit threshold
register on the payload engine's register bus and raises AWQOS on eviction
writes while the egress staging occupancy, in 64-byte units, exceeds it.

8. Status
=========

RTL freeze is declared on the RTL as of commit 107ffd7. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The outlines below are frozen and can join the limits.

==========  ======================  ======================  ==============  =========================================
Level       Die (um)                Core (um)               Area (um2)      Derived from
==========  ======================  ======================  ==============  =========================================
Slice       119.016 x 119.340       119.016 x 119.340       14,203.4        46% start utilization of the synthesized
                                    (442 rows)                              cells (45.8% at 22,057 cells)
Top         400.896 x 250.560       400.896 x 250.560       100,448.5       four slices 2x2, 11.88 um spine and
                                                                            channel, 1.6:1
==========  ======================  ======================  ==============  =========================================

Die and core coincide at both levels. The top's detailed route is still
open: up to 941 wires cross a spine cut against 300, and the router leaves
its markers over the east slices' pin clusters (records
``runs/top_route_009.rst`` and the pending list). The remedy is sought in
the layout first, with the slice interfaces spread over more of the die or
their wires led round the die centre.
