Two-beat miss streams and the ingress staging banks
===================================================

Design review DR-22 listed a stream of one-unit WRITE misses with two-beat
packets into free ways at 2.82 cycles a miss, from a probe made for
``runs/install_entries_001.rst``. A later measurement at the ports gave 2.00
cycles a miss for the same stream, with packets offered 0 to 19 cycles after
their request was taken. This record checks the probe's input, finds the
condition that separates the two figures and gives the input that shows the
slow case at the ports. No design file, bench file or layout changed.

1. What was run
===============

The bench of commit e5f7e42 (release 1.4 RTL of both steppings), in a
scratch copy that was not committed, with three lines of ``miss_stream`` in
``tb/cbc_tb.sv`` changed:

- every packet has two beats (``u_source.push(version, 1)``) and every
  request asks two (``send(0, OP_WRITE, blocks[i], 2)``);
- the wait between handing all packets to the stream source and handing all
  requests to the port 0 driver (``cycles(32)``) was set to 0, 8, 10, 12,
  14, 16 and 32 cycles in turn. The stream source offers the packets back
  to back, with ``stream_in_tvalid`` high in every cycle while a beat is
  left; the port driver presents the requests back to back.

A monitor bound into the bench counted, while the stream ran, the cycles
with ``stream_in_tvalid`` high and ``stream_in_tready`` low, and the cycles
in which ingress staging's reader had a beat to forward, a credit and a
known packet but waited because the writer held its bank. A second monitor
printed 16 cycles of the ingress pointers in mid-stream. Each build ran
``+test=install_stream`` at 1.25 ns from the default starting state. That
test stocks class 1 with 160 frames on each slice in turn (one-beat misses
and their INVALIDATEs) and then runs the 150 misses into free ways with
the fastest NoC; the bench's verdict is on misses 20 to 140. Stepping A ran
every wait; stepping B ran 8 and 32 cycles. Other core periods, starting
states and the measurement's own bench were not run.

2. Results
==========

The figures of slice 0 follow; slices 1 to 3 gave the same rate in every run.

====  ========  =============  ===============  ==================  ==============
Wait  Stepping  Cycles a miss  Acceptances      Cycles with tvalid  Reader waits
                (responses)    (cycles a miss)  high, tready low    on the writer
====  ========  =============  ===============  ==================  ==============
0     A         2.00           2.00             0                   1
8     A, B      2.00           2.00             0                   1
10    A         2.00           2.00             0                   1
12    A         2.83           2.73             135                 136
14    A         2.83           2.74             138                 137
16    A         2.82           2.73             138                 135
32    A, B      2.82           2.73             154                 135
====  ========  =============  ===============  ==================  ==============

The probe of ``runs/install_entries_001.rst`` is the 32-cycle run, and its
2.82 holds. The measurement at the ports agrees with the runs whose
``stream_in_tready`` never fell. With ``stream_in_tvalid`` high in every
cycle in all runs, the rate depends on whether ``stream_in`` runs far enough
ahead of the misses to be held by its ready.

3. Cause
========

A packet waits in ingress staging until the INSTALL of its request reaches
it, and ``stream_in`` takes beats only while fewer than 16 whole packets are
held. With 12 or more cycles of lead the packets reach that limit. The
following cycles of the 32-cycle run on stepping A (core cycles of the
bench) repeat for the rest of the stream.

=====  ======  ======  =====  ==========  =========  ========  ==============
Cycle  tready  Writer  Write  Reader      Forwarded  Packet    Whole packets
                       bank   bank                   read out  held
=====  ======  ======  =====  ==========  =========  ========  ==============
3300   1       idle    \-     0           yes        no        14
3301   1       beat 0  1      1 (waits)   no         no        14
3302   0       beat 1  0      1           yes        yes       15
3303   1       idle    \-     0           yes        no        14
=====  ======  ======  =====  ==========  =========  ========  ==============

Room that the reader frees shows on ``stream_in_tready`` a cycle later, so
the writer takes a packet only as the reader finishes one, and its first
beat lands in the bank that the reader needs next. The writer has the bank
first; the reader waits one cycle, and ``stream_in_tready`` falls for one
cycle, in which the reader moves alone and the two fall back into phase.
Both then move two beats every three cycles, 21 bytes a cycle on the NoC
against 32. With one-beat packets the reader needs a bank only every other
cycle, so the same lock costs nothing (2.00 cycles a miss, bench check
``free_way_streams``).

4. Outcome
==========

Design review DR-22 now gives the input at the ports that shows 2.82 and the
input that shows 2.00, the README's open item says the same in short, and
the design specification, section 5.1, names the case. The rates table of
the interface specification, section 2.5, stays stated for one-beat
packets. The fault is not mended (no design change was asked), and the
bench has no check of two-beat streams.
