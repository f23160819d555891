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
Slice module            ``cbc_slice``: ``u_slice0`` (NW, R0), ``u_slice1`` (NE, R0),
                        ``u_slice2`` (SW, MX), ``u_slice3`` (SE, MX)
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
the clock is stopped. This holds only for a reset of the minimum width of the
interface specification, section 1.2, and the clock may be stopped only after
that width. A pulse that holds no ``core_clk`` edge releases the copies at the
next edge, one cycle before the core logic takes its reset, and a clock
stopped before that edge keeps the reset from the core logic and the fabric
side. After release, the slices clear their tag ways and link banks in 256
cycles, all ways and both banks in parallel, and the ports accept nothing
until the clear has ended. The AHB-Lite front end keeps running. It answers
every access with ERROR while the core domain is in reset, and ends an access
that was waiting when the reset arrived with ERROR.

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

All of this needs resets of the minimum width of the interface
specification, section 1.2. A core reset pulse that holds no ``core_clk``
edge gives a synchronized reset of two core cycles, one ``fab_clk`` period,
which the two fabric flops can miss. The bridge can then take the request
toggle that the fabric side kept as a new request and repeat the last access.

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

T0, T2 and T3 belong to the lookup router in the west end region. T1 is the
output register of the slice's own request queue, which takes both request
lanes at the slice's lookup pins, so no stage of the pipeline stands at the
die centre. The east slices' lookup pins face the west end from the west end
of their own column, no farther from it than the pins of the first pass, so
the latency holds in every copy.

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

The top contains the units in the following table. Each unit stands in the
end region that faces the slice pins it serves: the lookup group of every
slice lies at the slice's west end and its payload group at its east end
(section 6.2).

=================  ============  =====================================================
Unit               Place         Function
=================  ============  =====================================================
Lookup router      west end      port registers T0 and T3, slice hash, request lanes,
                                 response collection T2 and the port response queues
Ingress staging    west end      four ``fakeram_256x128`` as two 256-bit banks, order
                                 queue and packet pairing
Stream receiver    west end      receive buffer of the read bus, ``stream_out`` head
Register block     west end,     AHB-Lite slave on ``fab_clk``, register bridge and
                   north side    statistics counters
Command arbiter    east end      an input buffer for each slice, round-robin grant,
                                 acknowledge registers
Payload dispatch   east end      command queues for each slice, unit range ordering,
                                 install entries, read list and free queues
Install receiver   east end      receive buffer of the install bus
Egress staging     east end      four ``fakeram_256x128`` as two 256-bit banks,
                                 eviction buffer and ring descriptors
NoC master         east end      AXI4 channels, burst planning and write responses
Payload registers  east end      region bases, ring registers, QoS and status
Channel stages     channel       one register stage on each payload bus
Reset              west end,     fabric reset synchronizer in the west, core reset
                   die centre,   synchronizer at the die centre, whose output the
                   both edges    slices and the units receive, a port gate copy at
                                 each edge
Register stage     die centre    ``u_reg_stage``, one register on every line of every
                                 register link
=================  ============  =====================================================

The spine and the channel hold repeaters, the two channel stages, and at the
die centre the core reset synchronizer and ``u_reg_stage``. No other
unit stands there, because the 12 um spine and channel have room for a few
dozen flops but not for a unit of thousands of cells.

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

Every register lives in the core domain. The AHB-Lite slave passes each access
to the register bridge beside it by a toggle request with qualified address
and data, and waits for a toggle acknowledge with the read data, so every
access has wait states. Crossing paths are bounded by ``set_max_delay`` of
one core period.

The bridge serves its own registers and the statistics counters directly,
because both stand beside it in the west end, the counters on a parallel read
bus of their own. Every other target has a register link of its own: the four
slices and the payload registers in the east end, five links in all. A link
is a request line and a response line of five wires each (a valid and four
data bits), on which an access travels as a frame of nibbles. Only one access
is outstanding on a link, so valid and data can pass any number of plain
register stages. Every line of every link passes one register of
``u_reg_stage`` at the die centre. The frame format and the cycles of an
access are given in the interface specification, section 7.1.

4.4 Slice interfaces
--------------------

The slice interfaces are registered on both sides, so that no combinational
path runs from one slice's pins to another's, or from a slice input pin to a
slice output pin through the top. The following table lists them with the
top unit at the far end.

===================  ========================================  ==========================
Interface            Pins                                      Top side
===================  ========================================  ==========================
Request lanes        ``lane_valid``, ``lane_data``,            router T0 and room test,
                     ``queue_used``, ``ready``                 west end
Responses            ``rsp_valid``, ``rsp_data``               router T2, west end
Payload commands     ``cmd_valid``, ``cmd_ready``,             command arbiter, east end
                     ``cmd_data``
Acknowledges         ``free_ack``, ``evict_ack``               arbiter's acknowledge
                                                               registers, east end
Register link        ``reg_req_*``, ``reg_rsp_*``              ``u_reg_stage``, die centre
Events               ``events``                                statistics counters, west
                                                               end
Reset                ``rst_n``                                 core reset synchronizer,
                                                               die centre
===================  ========================================  ==========================

The command handshake is registered at the arbiter. Each slice's
``cmd_valid`` and ``cmd_data`` go into an input buffer of its own with two
entries, and the slice's ``cmd_ready`` is a flop that shows room in that
buffer. The grant then chooses among the buffer heads. Because the ready is
a register, a slice learns one cycle late that the buffer is full, and the
second entry holds the command that it sends in that cycle. With two entries
a slice can send one command every cycle while the grant takes it. The
round-robin grant and the credits towards dispatch are those of the first
pass.

5. Sizes and budgets
====================

5.1 Latency and throughput
--------------------------

The hit latency is 10 cycles against a budget of 11 (section 3.2). Each lookup
port accepts one request per cycle. The slices take one lookup per cycle less
one per tag write, so a READ hit whose referenced bit is already set costs no
issue cycle. Payload moves 32 bytes per cycle each way, because each staging
buffer alternates its two banks by beat and gives a bank to its reader
first. A beat that the writer cannot write because the reader holds its bank
waits one cycle in a deferred-beat register and is then written into the
bank that the reader has just left, which the reader cannot take in that
cycle. Neither side waits on the other, whatever the phase in which either
resumes after a gap.

5.2 Staging, queues and buffers
-------------------------------

Each staging buffer holds 16 KB, which is one packet of the largest size (512
beats), so that a whole packet can always be taken on ``stream_in`` without
waiting for its request.

The flop arrays of the top are sized from the loops that they close. A loop
is counted in core cycles, from the cycle in which a sender spends a credit
to the first cycle in which the returned credit can be spent again, and the
far end needs one entry for each cycle of the loop to take one transfer
every cycle. The following table gives the large arrays and their origin.

==========================  ==============  =======  ===============================================
Array                       Entries         Bits     Depth from
==========================  ==============  =======  ===============================================
Install receive buffer      7               256      credit loop of the install bus, 7 cycles
Stream receive buffer       7               269      credit loop of the read bus, 7 cycles
Dispatch command queues     5 a slice       80       credit loop of the command bus, 5 cycles
Install entries             6 a slice       34       install loop, 9 + beats cycles
Arbiter input buffers       2 a slice       80       registered ``cmd_ready`` (section 4.4)
Read list                   8               78       egress space, 512 beats over bursts of 64
Eviction buffer             3               256      room test one cycle behind the write channel
Port response queues        13 a port       32       14 response credits, less the output register
Statistics counters         10 a slice      32       one register word each
==========================  ==============  =======  ===============================================

Both payload buses have the same loop. The sender spends a credit in the
cycle in which it reads the beat from its staging SRAM (cycle 0). The beat is
on the sender's bus register in cycle 2, in the channel stage in cycle 3 and
in the receive buffer in cycle 4, where it can leave at once. Its credit is
registered at the receiver in cycle 5 and in the channel stage in cycle 6,
and the sender can spend it in cycle 7. Seven beats leave before the first
credit is back, so seven words keep either bus at one beat (32 bytes) a
cycle.

The command arbiter spends a slice's credit in the grant cycle (cycle 0). The
command is on the bus register in cycle 1 and in its queue word in cycle 2,
the registered head check lets it dispatch in cycle 3, its credit is
registered in cycle 4, and the arbiter can spend it in cycle 5. Five words
for each slice let one slice alone send a command every cycle. The arbiter
and dispatch both stand in the east end, and the loop keeps its five cycles.

A read entry lives from dispatch until its last beat has left egress
staging. The NoC master reserves egress space for a whole burst of at most
64 beats before it asks for it, and the staging holds 512 beats, so no more
than eight bursts are in flight. Eight entries cover eight reads of one unit,
and a larger read needs fewer.

Egress staging reads an eviction beat only while the eviction buffer has
room for it, counting the beat still in the SRAM read, and a word that the
write channel takes frees its place one cycle later. Three words hold the
word being taken, the word in flight and the new beat, so that a beat is read
every cycle while the write channel takes one every cycle.

A lookup port accepts a request only while it holds a response credit, and
gets the credit back when the host takes the response. At the 10-cycle hit
latency a port accepts 11 requests before the first credit is back, so 11
credits keep it at one request a cycle. Each port has 14, because a response
can wait up to three cycles behind the responses of the other three slices
that reach the same port in the same cycle. The queue holds every response
that the credits allow (13 entries and the output register), so a host that
stops taking responses loses none.

Each slice has ten counters of 32 bits, one register word each (interface
specification, section 6.3), 1,280 flops for the four slices. A counter
counts at most once a cycle, so it wraps no sooner than 2^32 cycles, 5.4 s at
800 MHz. The 40 event lines are registered once at the counters, because
they arrive from slices across the die.

An install entry is written when dispatch takes the INSTALL (cycle 0) and
is freed by the write response of the install's last burst. The packet kind
reaches ingress staging in cycle 1, the first beat is read from the staging
SRAM in cycle 2 and announced to the NoC master in cycle 4, the install is
paired with its entry in cycle 5, and its address is taken on the write
address channel in cycle 6. An install of ``b`` beats sends them in cycles
7 to 6 + ``b``. With the fastest NoC the write response comes in cycle
7 + ``b``, and its register retires the entry in cycle 8 + ``b``, so a new
install can take the entry in cycle 9 + ``b``. A slice sends at most one
install every two cycles, because a class pops one frame every two cycles
and a rewrite needs its own tag write, and an install of ``b`` beats holds
the write channel for ``b`` cycles. A stream of such installs therefore needs
(9 + ``b``) / max(2, ``b``) entries, rounded up. That is 5 entries for
installs of one beat, 6 for two beats, 4 for three or four and 2 for a whole
unit, so with six entries a slice the entries limit no stream of installs. The
free queues (four a slice) are the RTL's figure and are not derived from a
loop.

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
            signals, M8 and M9 for power; over a slice the top has M7 and
            the reserved M6 bands only (section 6.3)
Cells       slice about 22,000; top 43,110 of its own (section 5.4)
Channels    at most 12 um between slices
IR drop     3% per rail, shared as 1% in the slice and 2% at the top
==========  ==================================================================

The specification takes each SRAM as 1.2 mW, 38.4 mW for the 32 SRAMs. The
SRAM Liberty charges 2.7 pJ a clock cycle and 0.13 mW of leakage, 2.28 mW for
an SRAM clocked every cycle, so the grids are sized for 2.28 mW per SRAM and
the SRAM clocks are gated when the macro is idle.

5.4 Top size
------------

The top's own cells at synthesis are 43,110, 15,287 of them registers, in the
synthesis of the RTL with six install entries a slice and a deferred-beat
register in each staging buffer (make flow of commit b2b9152), recorded as
run ``top_synth_004``. The netlist also contains the four slices and the
eight staging SRAMs, 43,122 instances in all. The first estimate was 16,000 cells. The difference lies in the flop
arrays of section 5.2 with their write and read logic, and in the 40
statistics counters with their read multiplexer. No function is cut to meet
the first estimate. Sign-off holds the synthesized cells to 48,000, 1.5 times
the locked setting of 32,000.

The following table gives the cells by unit, grouped by place. Registers are
counted by their names in the netlist, and the clock gates go to their unit
by name as well. Every other cell is given to the unit of most of the cells
with which it shares a net of up to 32 pins, as placement does before its
first pass, so the split of combinational cells between neighbouring units
is an estimate. The 53 buffers, inverters and the tie cell that share no
such net with a labelled cell stand in the last row.

=======  ====================================  ======  =========  =================================
Place    Unit                                  Cells   Registers  Largest array
=======  ====================================  ======  =========  =================================
west     Response collection (T2, T3, queues)  4,084   1,050      port response queues, 2 x 13 x 32
west     Lookup router (T0, lanes, credits)    468     146        T0 registers, 2 x 65
west     Ingress staging                       3,789   1,122      input, deferred and bus registers, 3 x 256
west     Stream receiver                       3,313   1,897      receive buffer, 7 x 269
west     Statistics counters                   5,631   1,353      counters, 40 x 32
west     Register bridge                       447     97
west     Register link initiators              721     215        read data registers, 5 x 32
west     AHB-Lite slave, fabric reset          304     86
channel  Channel stages                        551     533        bus registers, 256 and 269
centre   Core reset synchronizer               6       3
centre   Register stage                        112     50
east     Command arbiter                       1,318   761        input buffers, 4 x 2 x 80
east     Payload dispatch                      11,033  3,501      command queues, 4 x 5 x 80
east     Install receiver                      3,164   1,806      receive buffer, 7 x 256
east     Egress staging                        4,302   1,690      eviction buffer, 3 x 256
east     NoC master                            2,417   628        write data register, 256
east     Payload registers                     1,203   303
east     Register link target                  179     43
other    Port gates, ready register, ties      68      3
all      **Total**                             43,110  15,287
=======  ====================================  ======  =========  =================================

With the units on the sides of section 4.1, the west end holds 18,757 cells
(5,966 registers) and the east end 23,616 (8,732 registers). The channel
holds 551 cells and the die centre 118.

6. Floorplan
============

6.1 Outline and orientations
----------------------------

The top is a 1.6:1 rectangle of 400.896 x 250.560 um. The four slices stand
2x2 around a west-east spine of 11.88 um, with a channel of 11.88 um between
the west and east columns, and the two end regions hold the top's units and
its eight staging SRAMs. The north slices are placed R0 and the south slices
MX, so no copy is mirrored in x: a slice pin lies at the same distance from
its slice's west edge in all four copies, and the pins of a north slice and of
the south slice below it face each other across the spine at the same x. The
slice height of 442 rows keeps the rails on the row grid in both
orientations. The top floorplan document gives the places, halos and regions.

6.2 Slice pins
--------------

The slice's signal pins lie on M5 along its spine edge (south at R0), in the
groups of the following table, from west to east.

=============  =====================================================  ===========================
Group          Pins                                                   Faces
=============  =====================================================  ===========================
Lookup         ``lane_valid``, ``lane_data``, ``queue_used``,         west end region
               ``rsp_valid``, ``rsp_data``, ``ready``
Middle         ``core_clk`` (mid-edge), ``rst_n``, ``reg_req_*``,     the spine
               ``reg_rsp_*``, ``events``, ``scan_in``,
               ``scan_out``, ``scan_en``, ``test_mode``
Payload        ``cmd_valid``, ``cmd_ready``, ``cmd_data``,            east end region
               ``free_ack``, ``evict_ack``
=============  =====================================================  ===========================

The west slices' lookup groups then face the west end directly, and the east
slices' payload groups the east end. The two other groups, the east slices'
lookup groups and the west slices' payload groups, face the far end across
the other column, and their wires cross that column in the reserved bands
(section 6.4). Both groups take the far share of the period, 36%, in every
copy, because the slice is hardened once and each group faces the far end in
one of the columns.

6.3 Layer contract
------------------

The slice abstract obstructs M1 to M5 over the whole slice and M6 everywhere
outside the two reserved bands. Top nets cross a slice only on M7 and in the
bands, and reach the slice pins on the spine edge from outside the slice. The
band nearer the spine carries the payload bus of its row (the install bus
over the north slices, the read bus over the south slices), and the band
farther from the spine carries the bundles that cross the other column. The
floorplan check fails on an abstract that leaves M1 to M5, or M6 outside the
bands, open.

6.4 Spine and bands
-------------------

No spine cut may carry more than 300 signal wires, and no band more than 70%
of its tracks, counted from the top's global route guides or routed wires.
The spine keeps the local groups at each end (the west slices' lookup groups
and the east slices' payload groups), the register links, the clock, the
resets and the test wires. The east slices' lookup groups with their events
run west over the west slices, and the west slices' payload groups run east
over the east slices, each in the free band of its row, reached on M7 over
the slice where their pins lie. The top floorplan document derives the count
for every bundle and cut. The payload buses fill 84% and 87% of the tracks of
their own bands, as in the first pass, so the 70% bound holds only for the
free bands, and the payload bands stand open against it.

7. Clock, scan and clock gating
===============================

The ``core_clk`` pin is on the west edge at the spine. The top's tree runs its
trunk along the spine past the four slice clock pins, which lie mid-edge
between the pin groups of each slice, about 131 um apart in each row (at x =
135.1 and 266.0 um), and branches to both end regions. The top's registers
are balanced against the slice clock pins plus the slice's insertion delay,
so that interface paths see no more than 30 ps of skew. The staging SRAMs are
clocked from the register tree. The ``fab_clk`` tree stays in the register
block in the west end.

Full scan uses SDFH flops stitched by location, one clock domain per chain, at
most 1,000 flops a chain. Each slice has nine chains of its own on its scan
ports, and the top has seventeen (interface specification, section 1.3). Register
banks with an enable and the SRAM clocks are gated by ICG cells behind the
clock gate wrapper, whose test enable is ``scan_en``.

8. Provisions for the functional ECOs
=====================================

Both ECOs change stepping A's routed databases by script, with floorplan, pins,
macros, power grid and clock tree frozen. ECO 1 replaces the largest-class
search by the smallest nonempty class larger than the asked one. The search
reads only flops, and the head-update endpoints keep at least 150 ps of setup
slack in stepping A so that the new search fits. ECO 2 adds an 8-bit threshold
register to the payload registers, which are reached over their own register
link, and raises AWQOS on eviction writes while the egress staging occupancy,
in 64-byte units, exceeds it. ECO 1 stays within the slice and ECO 2 within
the east end, so neither touches the spine or the bands.

9. Status
=========

RTL freeze is declared on the RTL as of commit 107ffd7. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The revision of the slice interface (sections 4.3, 4.4 and 6)
changes the RTL of both levels, with the spine count of run
``top_route_010`` and the setup miss of run ``top_signoff_004`` as its
reasons (design review, RV-1 to RV-4). The outlines below are frozen and
can join the limits.

==========  ======================  ======================  ==============  =========================================
Level       Die (um)                Core (um)               Area (um2)      Derived from
==========  ======================  ======================  ==============  =========================================
Slice       119.016 x 119.340       119.016 x 119.340       14,203.4        46% start utilization of the synthesized
                                    (442 rows)                              cells (45.8% at 22,057 cells)
Top         400.896 x 250.560       400.896 x 250.560       100,448.5       four slices 2x2, 11.88 um spine and
                                                                            channel, 1.6:1
==========  ======================  ======================  ==============  =========================================

Die and core coincide at both levels. The top's detailed route of the first
pass is open: up to 941 wires cross a spine cut against 300, and the router
leaves its markers over the east slices' pin clusters (records
``runs/top_route_009.rst`` and the pending list). The floorplan of section 6
is the remedy. Its spine and band counts are derived from the pin map before
the first placement and are still to be measured on a placed top.
