Staging banks: the reader first
===============================

Both staging buffers of the top alternate two SRAM banks by beat. In release
1.4 the writer had the bank first, and a reader that met it waited one
cycle. That one wait puts the two out of phase only while both then move in
every cycle. In two cases the writer moves with gaps, and each gap put them
back in one bank:

- Ingress staging holds at most 16 whole packets ahead of their requests.
  Once ``stream_in`` runs that far ahead, ``stream_in_tready`` falls in the
  cycle after each beat taken, and the writer starts every packet in the
  bank that the reader needs next. Two-beat misses ran at 2.82 cycles a
  miss, three-beat at 3.83 and four-beat at 6.88 (design review, DR-22).
- Egress staging writes each R beat in the cycle after it arrives. After a
  hold of ``stream_out``, read bursts follow the read list, whose entries
  are freed as their last beat leaves, so R beats come with gaps, and READ
  hits of two-beat blocks left at 27.4 bytes a cycle.

1. Fix
======

Each buffer now gives the bank to its reader first (commit b2b9152). A beat
that meets the reader in its bank goes into a 256-bit deferred-beat register
with its address and is written in the next cycle into the bank that the
reader has just left. The reader moves to the other bank after every beat it
reads, so the deferred beat always finds its bank free, one register is
enough, and an assertion in each module holds it. The write pointer counts
beats taken in, the reader counts only the beats that the SRAM holds, and
``stream_in_tready``, the 16-packet limit, the STAGING occupancy and the
egress reservation keep their meaning. Synthesis grows by 1,644 cells and
530 registers (run ``top_synth_004``): ingress staging 3,789 cells and 1,122
registers against 2,925 and 857, egress staging 4,302 and 1,690 against
3,462 and 1,425.

2. Bench check
==============

The latency run now ends with the staging cases of the verification plan,
section 1.4: miss streams of one to four beats with all 150 packets offered
from cycle 0 and the requests from cycle 36 to 64, each lead on its own
slice, and READ hits of two- and four-beat blocks after holds of 200 to 400
cycles of ``stream_out``. The check was written from the issue's input and
the interface specification before the RTL was mended, and first ran as
``+test=staging`` on the release 1.4 RTL of both steppings. The following
table gives the figures of the latency run at 1.25 ns. The mended figures
are the same on both steppings and at 1.111 ns.

=========================================  =================  ===========  =======  =====
Case                                       Figure             Release 1.4  Mended   Limit
=========================================  =================  ===========  =======  =====
one-beat misses (control)                  cycles a miss      2.00         2.00     2
two-beat misses                            cycles a miss      2.82         2.00     2
                                           NoC bytes a cycle  21.57        32.00    32
three-beat misses                          cycles a miss      3.83         2.83     3
                                           NoC bytes a cycle  24.20        32.00    32
four-beat misses                           cycles a miss      6.88         3.84     4
                                           NoC bytes a cycle  18.60        32.00    32
two-beat READ hits after a hold            bytes a cycle      27.42        32.00    32
four-beat READ hits after a hold           bytes a cycle      28.44        32.00    32
=========================================  =================  ===========  =======  =====

On the release 1.4 RTL the latency run ends with eight failures:

.. code-block:: text

   ERROR cycle 101887 test latency step 'staging rates' check install rate: staging_miss_cycles_b2 2.82 over misses 20 to 140 on slice 1, requests from cycle 36, at most 2 allowed
   ERROR cycle 101887 test latency step 'staging rates' check payload rate: staging_read_bytes_per_cycle_b2 27.42 out of stream_out on slice 0, hold of 200 cycles, 32 needed
   BENCH FAIL

On the mended RTL the latency run passes in 99,541 cycles (97,009 on
stepping B), and every other run of both run lists passes. Three- and
four-beat misses are answered ahead of their installs, so their responses
come faster than one every ``b`` cycles while the W beats run at one a
cycle.

A probe of the release 1.4 bench with every packet handed to the stream
source a fixed wait before the requests, as in run ``ingress_phase_001``,
gave the following rates on slice 0 (the other slices gave the same).

====  =====  ===========  =======
Wait  Beats  Release 1.4  Mended
====  =====  ===========  =======
32    2      2.82         2.00
32    3      \-           2.83
32    4      3.85         3.84
48    3      \-           2.83
48    4      6.88         3.84
64    4      \-           3.84
====  =====  ===========  =======

The release 1.4 figure for two beats is that of run ``ingress_phase_001``;
the dashes were not run.

Each module asserts that the bank of a deferred beat is never read in the
cycle in which the beat is written. In the four-state simulator, which
checks concurrent assertions, the latency run passes with both assertions
on the mended RTL (``make sim-4state TEST=latency``, 100,537 cycles). Each
assertion was seen to fail on a broken copy of the RTL, not committed:
ingress staging deferring a beat when the reader takes the other bank
failed its assertion 2,519 times, and egress staging's reader moving two
beats after a deferral failed its assertion at cycle 87,296, in the reads
after a hold; the bench failed on both copies.

3. The other rows of the rates table
====================================

The interface specification, section 2.5, now states its rates table for
packets of one or two beats. The bench checks the split and clean-victim
rows with one-beat FILLs in the frames run. A probe of the frames run with
two-beat FILLs in those windows (one line of the bench changed in a scratch
copy, not committed) gave the same figures on the release 1.4 and the
mended RTL:

=======================================  =====  ========
Window, two-beat FILLs                   Rate   Measured
=======================================  =====  ========
one-unit FILLs that split a frame        5      5.00
one-unit FILLs from a stocked class      2      2.00
one-unit FILLs that free a clean victim  2      2.00
=======================================  =====  ========

4. Not run
==========

The leads outside the run (three-beat requests from cycle 30, four-beat from
36 to 44) were measured only on the release 1.4 RTL. Other seeds, core
periods beside 1.25 and 1.111 ns, and reads of one-beat blocks after a hold
were not run. The two-beat split and clean-victim windows are a probe, not a
bench check.
