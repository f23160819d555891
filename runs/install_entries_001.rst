Install entries of payload dispatch
===================================

A stream of 150 one-unit WRITE misses of one beat to one slice, into free
ways from a class that holds frames, presented back to back on lookup port
0 with the fastest NoC that AXI4 allows, ran at 2.35 cycles a miss on the RTL
of release 1.2, against the 2 of the Kippen-CBC interface specification,
section 2.5. This record gives the cause, the fix (commit 20d8871) and the
bench check that holds it (commits 6bf7563 and 7fbcad0). The layouts that
carry the fix are in ``runs/top_route_021.rst``.

1. Cause
========

Payload dispatch holds an install entry from the cycle in which it takes the
INSTALL to the write response of the install's last burst, and had four a
slice. A cycle trace of one install of one beat, in ``test=latency`` on an
idle slice, gives the loop below (core cycles from the dispatch).

=====  ===================================================
Cycle  Event
=====  ===================================================
0      INSTALL dispatched, entry written
1      packet kind to ingress staging
4      first beat announced to the NoC master
5      install paired with its entry
6      AW handshake
7      W beat, WLAST
8      BVALID
9      write response registered, entry retired
10     a new INSTALL can take the entry
=====  ===================================================

Four entries then carry at most one install every 2.5 cycles, and the
slice's commands back up into its install step and its request input. With
``INSTALL_DEPTH`` at 5 or 6 the dispatch hung, because the write, pairing
and retire pointers wrapped only at a power of two.

2. Fix
======

The loop is 9 + b cycles for an install of b beats. A slice sends at most
one install every two cycles, and b beats hold the write channel for b
cycles, so (9 + b) / max(2, b) entries, rounded up, are needed: 5 for one
beat, 6 for two, 4 for three or four and 2 for a whole unit. The dispatch
now has six entries a slice, and its three entry pointers wrap at the last
entry. The derivation stands in the design specification, section 5.2.
Synthesis adds 324 registers to the dispatch (run ``top_synth_003``).

3. Bench check
==============

The new stream (``free_way_streams`` in ``tb/cbc_tb.sv``) runs on every
slice in turn at the end of ``test=latency``, so that sign-off's bench runs
it, and alone as ``test=install_stream``, which also prints the rate of a
320-miss stream that frees a clean victim at every miss. It fails when the
responses or the acceptances of misses 20 and 140 are more than 240 cycles
apart. The following table gives the figures in cycles a miss, alike on
every slice. The columns for four, six and eight entries were run on both
steppings at core periods of 1.25, 1.111 and 1.13 ns, from the default,
all-ones and random starting states, with the same figures in each. The
column for five entries and the two-beat row were run on stepping A at
1.25 ns from the default start only.

==============================  =========  =========  =========  =========
Stream                          4 entries  5 entries  6 entries  8 entries
==============================  =========  =========  =========  =========
One beat, free ways             2.35 FAIL  2.00       2.00       2.00
Two beats, free ways (probe)    -          2.84       2.82       -
One beat, clean victims,        4.50       -          4.50       4.50
misses 100 to 300
==============================  =========  =========  =========  =========

.. code-block:: text

   NOTE slice 0 free-way misses 20 to 140: responses 282 cycles apart (2.35 a miss), acceptances 278 (2.32)
   ERROR ... install rate: one-unit misses into free ways from a stocked class: up to 2.35 cycles a miss ...
   NOTE slice 0 free-way misses 20 to 140: responses 240 cycles apart (2.00 a miss), acceptances 240 (2.00)
   FIGURE free_way_miss_cycles 2.00

The check fails on the RTL of release 1.2 and passes with six entries. The
columns for five and eight entries come from copies of the RTL in a scratch
folder, which were not committed. The latency run grows from 31,087 to
46,559 cycles at 1.25 ns, and its CPU time from about 1.0 to 1.7 s. The
other eleven runs keep their cycle counts, and the workload run takes 37,649
cycles against 37,645.

4. Open
=======

- Two-beat packets. The same stream with packets of two beats runs at 2.82
  cycles a miss with six entries (probe, not a bench check). Ingress
  staging's writer takes the bank first, and with packets arriving as they
  are read, its reader meets the writer in the same bank at the start of
  every packet, so both move two beats in three cycles. The entries are not
  the limit there (2.84 with five). The rates table of the interface
  specification, section 2.5, is stated for one-beat packets, and the case
  stands as design review DR-22.
- ``stream_in`` holds at most 16 packets until their INSTALL commands take
  them, so 133 of the 150 requests are accepted before their packet is on
  ``stream_in``. The bench offers every packet ahead of its request and
  fails if ``stream_in`` ever shows no packet while one is left.
- The check has no margin: the correct stream takes exactly 240 cycles, so
  one lost cycle in 120 misses fails it.
- The clean-victim rate runs on slice 2 only and is printed, not judged.
