=================================
Kippen-CBC verification
=================================

The design is verified at the top level by one self-checking testbench,
``cbc_tb``, written from the Kippen-CBC interface specification. The bench
drives every port of ``cbc_top`` the way its partners would. A transaction model
of the whole cache predicts every response and payload. The same bench builds
in the two-state simulator used by sign-off and runs in the four-state
simulator named in ``tools/``.

1. Testbench
============

1.1 Structure
-------------

The design is instantiated once as ``dut`` and is observed only at its ports.
The bench consists of the parts in the following table.

============================  =====================================================================
File                          Part
============================  =====================================================================
``tb/cbc_tb.sv``              top module: clocks, resets, scoreboard, bench processes, the tests
``tb/cbc_ref_model.sv``       transaction model of the four slices, used as the scoreboard
``tb/cbc_tb_pkg.sv``          verdict, random numbers, payload patterns, register map
``tb/cbc_lookup_driver.sv``   host side of one lookup port, with random response back-pressure
``tb/cbc_stream_source.sv``   compression engine side of ``stream_in``, with random gaps
``tb/cbc_stream_sink.sv``     compression engine side of ``stream_out``, with random back-pressure
``tb/cbc_axi_slave.sv``       NoC memory with random latency, back-pressure and error responses
``tb/cbc_ahb_master.sv``      AHB-Lite master, single or back-to-back transfers, random values in IDLE cycles
``tb/cbc_port_checker.sv``    gating of ready and valid outputs across resets and the clear
``tb/cbc_ready_monitor.sv``   ready patterns of four ports while their valids are high (section 2.2)
``tests/cases/runs.txt``      plusargs of the runs, one run a line
``tb/tb.mk``                  build and run targets
``tb/phase.mk``               runs of both steppings at eleven core periods (section 1.5)
============================  =====================================================================

``core_clk`` has the period given by ``+period_ns`` (1.25 ns by default) and
``fab_clk`` runs at 2.5 ns, started 0.37 ns out of phase. Inputs change on the
falling edge of their clock and outputs are sampled a tenth of a period before
the rising edge. This keeps the bench free of races on zero-delay netlists,
whose clock trees add delta cycles. The partners of the NoC and stream ports
share ``core_rst_n`` with the design and drop their valids and abandon their
transfers while it is low.

Every check that fails prints the run, the step, the check and the case, and
ends the run with ``BENCH FAIL`` (``+max_errors=N`` lets N failures print
first). Every run has a watchdog on core cycles and every wait a limit of its
own. ``+trace`` prints each response, ``stream_out`` packet and NoC transfer.

1.2 Reference model
-------------------

Each accepted request is given to the model of its slice, in acceptance order
with port 0 first within a cycle, and is executed when its response arrives.
The model holds every tag way (tag, length, frame, valid, dirty and referenced
bits, the version of the payload last written, and an error state for
injected tag errors), the free frames of each slice, the expected statistics
counters and the dirty victims owed to the writeback ring. It predicts the
status of every response, the victim way, installs, rewrites in place or in a
new frame, FILL hits, invalidates and ECC errors.

Frame numbers depend on the allocator's list order and push timing, which
the specification leaves to the design. The model therefore checks every
allocated frame for consistency instead of predicting it. The frame must be a
free frame of the asked size, or one end of a larger free frame when the
asked class is empty and that frame is of the largest nonempty class. The
rest of a split goes back to the free frames, and a freed range must not
overlap a free one. A frame taken from units that a later request frees (a
free may overtake an entry that waits for its frame) is held until that free
and must be resolved by the next quiet point. At a quiet point every free is
on its list, so ALLOC_FAIL and the fallback reuse in place are predicted
exactly there and are only bounded while frees are still in flight.

The reported frame is also held against the frame the design uses. The first
beat of every unit of a packet is unique, so each install burst on the NoC
names its request and its unit within the packet. The burst must land at unit
``frame + k`` of its own slice's region, where ``frame`` is the one in the
response and ``k`` is the unit within the packet, and a request that answered
without a frame must write nothing. A READ hit must report the frame of the
way it hit, so its frame is tied to the install address as well.

Payload is checked end to end. Every packet carries its own version number in
every beat, the NoC memory applies a write only when its response is given,
and a READ hit must stream exactly the beats of the version written last.
Evicted blocks are read back from the ring slots by the host process of the
bench and compared with the version that the model evicted.

At quiet points, reached when all traffic is done, the NoC is idle and every
slice reads idle in SLICE_STATUS, the bench compares SLICE_STATUS (free units,
empty, idle, busy, ready, parity and armed bits), the counters LOOKUPS to
ECC_UNCORRECTED of every slice, and STAGING with the model.

1.3 Continuous checks
---------------------

The following checks run in every cycle of every run.

=================================  ==============================================================================
Interface                          Check
=================================  ==============================================================================
Lookup responses                   stable until taken; on the accepting port; in request order per slice and
                                   port; the slice field; frame and units zero for statuses without a frame
``stream_out``                     stable until taken; ``tkeep`` all ones; one ``tid`` per packet; the packet
                                   belongs to a READ hit
NoC                                AW, W and AR stable until taken; bursts aligned, at most 64 beats, never across
                                   2 KB; WLAST; frame transfers start a unit; addresses inside a frame region or
                                   the ring; AWQOS and ARQOS from QOS; no write to an unconsumed ring slot;
                                   every install burst at the unit that its response names; at most three install
                                   bursts between units j and j + 1 of one eviction when the read of unit j + 1
                                   returned before the first data beat of unit j (specification, section 4)
AHB-Lite                           zero-wait OKAY on an idle bus and during fabric reset; ERROR lasts two cycles;
                                   no access waits more than 300 fabric cycles; random HSEL, HADDR, HWRITE and
                                   HSIZE in every IDLE cycle, random HWDATA outside write data phases
Resets                             every ready and valid output low 1 ps after ``core_rst_n`` falls and in every
                                   cycle of core reset; no lookup or stream beat accepted in the 256-cycle clear;
                                   lookup port 0 first ready in the 262nd cycle after the release
Unknown values                     after each domain's first reset, no ready or valid output, HREADYOUT or HRESP
                                   unknown, and no response, stream or NoC payload unknown while its valid is
                                   high; only the four-state simulator can fail it
=================================  ==============================================================================

The statistics counters are also read while they count, in the random runs
and in two steps of the frames run: the 1,024 two-unit installs into slice 0,
where only slice 0's counters are read, and the one-unit installs that
fragment every slice. The bench reads every counter of every slice in a random
order, twice back to back, with zero to three fabric cycles between pairs,
until the next quiet point. A read must not be smaller than the previous read
of the same counter, and must lie within the bounds in the following table.
Lower bounds are taken at the fabric edge that takes the address phase, upper
bounds when the data phase ends. A request counts as answered once the model
has executed it.

===================  ===========================================  ====================================================
Counter              At least                                     At most
===================  ===========================================  ====================================================
LOOKUPS, HITS        the model's count at the start               the model's count at the end, plus the slice's
                                                                  requests accepted and not answered
MISSES               the model's count at the start               as LOOKUPS, plus the ECC_ERROR responses
INSTALLS,            the model's count at the start               the model's count at the end, plus the slice's
ALLOC_FAILS                                                       WRITE and FILL requests not answered
EVICTIONS            the slice's descriptors written to the ring  as INSTALLS
                     before the start
ECC_CORRECTED,       the model's count 32 cycles before the       the model's count at the end, plus four for each
ECC_UNCORRECTED      start                                        request not answered
TAG_WRITES           the previous read                            the previous read, plus the core cycles from its
                                                                  address phase to the end
WAIT_CYCLES          the previous read, and the model's LOOKUPS   as TAG_WRITES
                     at the start
===================  ===========================================  ====================================================

The model does not count TAG_WRITES and WAIT_CYCLES, so their bounds are the
ones the ports give: at most one event per cycle, and a waiting cycle for
every request that the slice takes. Each run with reads prints the number of
reads checked and fails if a counter of a slice was not read at least once as
a pair. On both steppings at 1.25 and 1.111 ns the random runs check 238 to
410 reads and the frames run 2,456 to 2,760. These runs inject no tag errors,
so the ECC counters are read only at zero.

In the RTL a read counts the events up to the cycle between the first and
second core edges after the fabric edge that follows the address phase, more
than 10 ns before the data phase ends. A counter that takes each event up to
two core cycles later therefore still meets the specification at any core
period up to 1.25 ns. Copies of the RTL with every counter split in two, the
carry folded into the read data and every event registered once or twice more,
passed the random and frames runs at 1.25 and 1.111 ns.

The check was seen to fail on a copy whose counters are split into a 5-bit low
part and a high part that takes a registered carry, where a read leaves out
the pending carry. Its frames run failed at 1.25 ns with "slice 0 WAIT_CYCLES
reads 7412 from cycle 8493 to 8509, expected 7360 to 7396". The whole-word read
of INJECT_GO_s in the latency run was seen to fail on a copy of the register
bridge that answers it with 0x0000_0001.

1.4 Timing checks
-----------------

Six behaviours of a slice are timed, with the limits that the reference
model takes from the interface specification (sections 2.5, 6.2 and 6.5), and
so are the payload rates of the two staging buffers (interface
specification, section 2.5). The following table gives them.

==============================  =======  =====================================================================
Check                           Run      Case and limit
==============================  =======  =====================================================================
Rebuild hold                    frames   REBUILD_s of an empty slice with one READ miss, every transfer
                                         started at a fabric edge with the core clock at the phase of the
                                         first (section 1.5), so that the slice takes the write at the same
                                         offset: a READ sent long after the take gives the take cycle from its
                                         answer (267 cycles later); a READ that the port takes two cycles
                                         before it must leave the rebuild accepted and be answered 266 cycles
                                         after the take, and one taken a cycle earlier must make the slice
                                         refuse it
Install rate                    frames   mean cycles between the responses of one-unit FILL misses to slice 1,
                                         over the middle three quarters of each stream, within 0.1 cycle of
                                         the rate: 64 that split a frame (5), 48 from a stocked class (2) and
                                         14 that each free a clean victim (2)
INSTALL among later READs       order    on each slice in turn, 80 READ hits follow a WRITE while NoC reads
                                         take 40 cycles, so that the READ commands back up into the slice; at
                                         most 16 of them may read on the NoC before the WRITE's install burst
                                         lands
Miss latency                    latency  on every slice, one-unit WRITE misses into a free way of an idle slice
                                         whose class 1 holds a frame: each answered exactly 13 cycles after
                                         acceptance
End of a push                   latency  on every slice, a SLICE_STATUS read queued 4 fabric cycles after a
                                         fabric edge and the INVALIDATE of the slice's only one-unit block sent
                                         7 to 30 cycles after the same edge, every edge with the core clock at
                                         the phase of the slice's first probe (section 1.5); the first lead at
                                         which the read finds the slice not idle, for a free onto an empty
                                         class 1 and for one behind its tail, must differ by exactly 3 cycles
                                         (four push cycles against one)
Miss stream rate                latency  on every slice in turn from reset, 160 one-unit WRITE misses and their
                                         INVALIDATEs leave 160 frames in class 1; 150 more one-unit WRITE
                                         misses into free ways then go back to back on port 0, each packet
                                         offered on ``stream_in`` before its request, with the NoC ready in
                                         every cycle and answering without added latency; the responses of
                                         misses 20 and 140 must be at most 240 cycles apart (2 cycles a
                                         miss), and so must their acceptances
Staging, miss streams           latency  on each slice in turn from reset, with class 1 stocked as for the
                                         miss stream rate, 150 one-unit WRITE misses into free ways whose
                                         packets of b beats are offered back to back on ``stream_in`` from
                                         cycle 0, and whose requests go back to back on port 0 from cycle L,
                                         for b = 1 with L = 36, b = 2 and 3 with L = 36, 50 and 64, and b = 4
                                         with L = 45, 54 and 64; over misses 20 to 140 at most max(2, b)
                                         cycles a miss in acceptances and responses, and for b of 2 or more a
                                         W beat on the NoC in every cycle from the first beat of miss 20's
                                         install burst to that of miss 140's
Staging, reads after a hold     latency  from reset, 128 WRITE misses of b beats to sets 0 to 127 of one
                                         slice, then 384 READ hits of them with the referenced bit set, each
                                         block three times in order, on ports 0 and 1 in turn, with
                                         ``stream_out_tready`` low from the first READ for 200 or 400 cycles
                                         (b = 2) or 300 (b = 4), and for b = 2 also without a hold; one
                                         ``stream_out`` beat in every cycle from beat 32b to 32b beats before
                                         the end
==============================  =======  =====================================================================

Each timing check was seen to fail on a copy of the RTL broken for it: a rebuild
that ends one cycle early and a link clear four cycles short (the READ taken
two cycles before the take made the slice refuse), an install step that
spends one more cycle on every request (one miss every 3.00 cycles), and a
blocked install command that no longer holds READs back (all 80 READs read
ahead of the install). The miss latency and the end of a push were seen to
fail on mutants of the seed-2 draws (section 8.1). The miss latency of 13
cycles and the busy edges (12 and 9 on every slice) were measured on the
design at 1.25 ns. At 1.111 ns the edges are 14 and 11.

The miss stream rate is also run alone as ``+test=install_stream``, which is
not in the run list because sign-off takes twelve runs at most, and which
also prints the rate of a 320-miss stream that frees a clean victim at every
miss (4.50 cycles a miss, not judged). The check was seen to fail on the RTL
with four install entries a slice in payload dispatch, at 2.35 cycles a miss
on every slice of both steppings, at 1.25, 1.111 and 1.13 ns and from the
all-ones start (run ``install_entries_001``). The NoC model answers as AXI4
allows at its default settings: every ready high, each write response in the
cycle after the last W beat and read data from the cycle after the AR
handshake, which cycle stamps of the ports confirmed in the latency and
install_stream runs.

``stream_in`` takes a packet only while fewer than 16 packets wait for their
install commands, and the slice takes the first 15 requests of the stream
one a cycle. Of the 150 requests, 133 are therefore accepted before their
packet is on ``stream_in``, on both steppings. The interface specification (section 3) counts only the packets
that wait for their requests, and the bench does not judge the difference.
The run prints the count. It fails when ``stream_in`` shows no packet from
the first one until the last is taken, when a cycle between the first and
the last acceptance has no request, when the first request is not presented
exactly its lead after the first packet (32 cycles in the latency run), or
when ``lookup0_rsp_ready`` is low.

Once the probes were held to one clock phase (section 1.5), the rebuild hold
was seen to fail again on both broken copies, the miss latency on mutant 100
and the end of a push on mutant 101 of the seed-2 slice draw, each with
stepping A's bench at core periods of 1.25, 1.111 and 1.13 ns (run record
"Clock phase runs of the release 1.3 bench", section 4).

The install rates were at first held only to a quarter cycle above the
rate. Two mutants that make a request wait on an unrelated in-flight entry
slowed the split stream to 5.19 and 5.26 cycles, and one that lets a split
pass the remainder wait sped it to 3.00, so the window is now 0.1 cycle
either way (section 8).

The staging cases end the latency run, because the sign-off bench takes
twelve runs at most, and ``+test=staging`` runs them alone. Every case is
printed before the worst of each kind is judged. The NoC write rate is
counted from the W beats on the NoC, and each install burst is found by its
first beat. The check was seen to fail on both steppings on staging buffers
that give a bank to the writer first (design review, DR-22; run
``staging_banks_001``). The following table gives its figures at 1.25 and
1.111 ns, which are the same on both steppings and on every lead and slice.

=====================================  ====================================  ========  =====
Case                                   Figure                                Measured  Limit
=====================================  ====================================  ========  =====
one-beat misses (control)              ``staging_miss_cycles_b1``            2.00      2
two-beat misses                        ``staging_miss_cycles_b2``            2.00      2
                                       ``staging_write_bytes_per_cycle_b2``  32.00     32
three-beat misses                      ``staging_miss_cycles_b3``            2.83      3
                                       ``staging_write_bytes_per_cycle_b3``  32.00     32
four-beat misses                       ``staging_miss_cycles_b4``            3.84      4
                                       ``staging_write_bytes_per_cycle_b4``  32.00     32
two-beat READ hits after a hold        ``staging_read_bytes_per_cycle_b2``   32.00     32
four-beat READ hits after a hold       ``staging_read_bytes_per_cycle_b4``   32.00     32
two-beat READ hits without a hold      printed in a note                     32.00     32
=====================================  ====================================  ========  =====

Three- and four-beat misses are answered ahead of their installs, which
wait in the slice's command queue and dispatch, so over misses 20 to 140
their responses come faster than one every ``b`` cycles while the W beats
run at one a cycle. The W beat and read rates meet their limits exactly, so
the staging checks have no margin, like the miss stream rate. Leads outside
those of the run (below 36 cycles, or below 45 for four beats) are not
tried. The split and clean-victim rows of the interface specification's
rates table are checked with one-beat packets only (install rate, above);
two-beat FILLs gave 5.00 and 2.00 cycles a miss in a probe (run
``staging_banks_001``), which is not a bench check.

1.5 Clock phase
---------------

``core_clk`` and ``fab_clk`` are asynchronous. In the zero-delay simulation
a signal that crosses between them is taken at the first edge of the
receiving clock after it changes, so a count of core cycles from a fabric
edge, a register access or an AHB transfer to an event in the core domain
depends on where that fabric edge falls in the core period, and differs by
one cycle from one phase to another. At 1.25 ns the fabric period is exactly
two core periods and every fabric edge finds the core clock at the same
phase, so such counts repeat. At any other period the phase moves from edge
to edge and recurs only after the least common multiple of the two periods
in picoseconds, which is 1,111 fabric cycles at 1.111 ns.

A check that compares such counts between probes therefore starts every
probe at one phase. Its first probe records the phase of ``core_clk``, in
picoseconds since its rising edge, at the fabric sample point where it
starts. Every later probe starts at a fabric sample point with exactly that
phase. When the next sample point has another phase, the bench lengthens
the following low phase of ``core_clk`` so that the first sample point more
than two core periods later has the recorded phase, and the run fails
(check ``clock phase``) if it does not. The slice and the AHB-Lite bus are
idle meanwhile, and both clocks run freely through the probe itself. Waiting
for the phase to recur would cost 1,250 core cycles a probe on average at
1.111 ns, about 60,000 over the 48 aligned probes of the latency run, which
the CPU time allowed for the sign-off runs does not cover. At 1.25 ns no
cycle is lengthened and every run is the same cycle for cycle.

The following table gives every check of the bench, with the ECO bench
patches applied, that counts core cycles across the crossing, and how each
is held to the phase.

==============================  =======  =====================================================================
Check                           Run      Count across the crossing and its treatment
==============================  =======  =====================================================================
Rebuild hold                    frames   take of the REBUILD_s write and the READ sent against it, counted
                                         from the fabric edge that starts the transfer: every transfer at the
                                         phase of the first
End of a push                   latency  INVALIDATE lead and the cycle that the SLICE_STATUS read samples,
                                         both from one fabric edge: every probe of both sweeps at the phase
                                         of the slice's first probe
Busy after an accepted rebuild  frames   the SLICE_STATUS read that follows the REBUILD_s write of case 4 must
                                         land inside the 258-cycle hold: unchanged, because the read reaches
                                         the slice one register transfer after the take, and one cycle of
                                         phase cannot move it out of the hold
==============================  =======  =====================================================================

The other cycle checks count between events of the core domain only (hit and
miss latency, install rate, miss stream rate, INSTALL among later READs,
first ready cycle, burst order), and the AHB-Lite responses around resets
are judged in time with graces in fabric cycles, so the phase does not enter
them. The eviction
QOS case of ECO 2 releases the held write addresses after a STAGING read and
requires only that the payload burst follow the release. The wait states of
the registers run are printed and not judged.

Two more places depend on the phase, and both are held to what the ports
allow. The AHB-Lite master presents no address phase before the second
rising edge of ``fab_clk`` after ``fab_rst_n`` rises, so that the front end
takes the first transfer no earlier than the third cycle (interface
specification, section 1.2). An earlier transfer meets the front end still
in reset and ends OKAY with stale read data. A core reset that falls while
``core_clk`` is high comes after the edge at which the last transfers were
taken and before the falling edge at which they are scored, so the bench
scores them before it clears its model and register copy.

``make phase-runs`` runs every run of both steppings' run lists at core
periods of 1.100, 1.105, 1.108, 1.111, 1.114, 1.117, 1.120, 1.130, 1.150,
1.200 and 1.250 ns, each from the simulator's default starting state, from
all ones and from one random start, as sign-off's netlist runs draw them
(825 runs), and fails if any run fails or cannot run. It is not part of CI.

2. Runs
=======

The runs are listed in the following table, with the core cycles each takes
at 1.25 ns on commit 423a53c, and the latency run's on commit d5a074d, which
added the staging cases to it. Together they take 445,000 cycles. The statistics reads of section 1.3
lengthen the frames run by 230 cycles and the random runs by 144 and 42,
because the reads share the AHB-Lite bus with the steps' own accesses. The grade runs the same bench at 1.111 ns
(section 1.5), so stepping B's twelve sign-off runs were timed there, one
after the other, by the simulator's own CPU seconds. They took 30.2 s and
29.5 s at a load below 1, and 39.7 s at a load of 6, of which best_fit took
13.5 s and frames 8.7 s. The same runs started eight at a time in ``make
phase-runs`` took 40.9 s. Sign-off advises 40 s for all runs together, so
the runs are within it at light and moderate load only. The release 1.2
bench took 40.7 s against 38.6 s for the phase-aligned bench in one paired
measurement at a load of about 7, and instruction counts of the random and
frames runs grew by 1% and 0.5% with the statistics reads, so the changes
of release 1.3 add no CPU time that the load does not hide. No run was
shortened.

=========================  =======  ===================================================================================
Run                        Cycles   Covers
=========================  =======  ===================================================================================
``+test=workload``         37,600   payload write and read windows, lookup-rate window with a hot set, then 600
                                    random requests over all slices with evictions, for the power activity
``+test=latency``          99,500   register reset values, RW and RO registers, REBUILD_s and INJECT_GO_s read as
                                    whole words, ERROR for wrong size, misaligned and unmapped accesses,
                                    back-to-back transfers, READ hit latency on both ports and all slices, miss
                                    latency, the end of a push and the miss stream rate on every slice; miss streams
                                    of one- to four-beat packets offered on ``stream_in`` ahead of their requests,
                                    and READ hits after a hold of ``stream_out``, on every slice (section 1.4)
``+test=order``            27,500   DR-4; DR-1; same block from both ports in one cycle; READ after WRITE under slow
                                    write responses; WRITE after READ under slow reads; free and reuse of one frame
                                    under a held READ; packets ahead of their requests and STAGING; an INSTALL among
                                    later READs on every slice
``+test=inflight``         40,100   DR-2; SR-2; DR-5 burst rate and same-set READ, WRITE, aging and INVALIDATE
                                    sequences; DR-12 invalidate and re-install in one set; aging installs held in
                                    every entry, with bit 24 of a kept tag set and clear; every in-flight entry of
                                    every slice in use; responses held back with frames at odd units; a FILL miss
                                    zero to three cycles behind a READ hit of its set
``+test=frames``           126,100  two-unit class of slice 0 past 1,024 frames; DR-3; DR-12 link words; SR-4;
                                    install rates; rebuild hold; DR-6 fragmentation on every slice, reuse in place,
                                    ALLOC_FAIL and rebuild; SR-1
``+test=ring``             21,100   evictions to a two-slot ring, ring full and drained by RING_TAIL, SR-3,
                                    descriptors, wrap of an eight-slot ring from all slices, clean victims, NOC_ERRORS,
                                    more than 128 evictions since reset, two 8-unit WRITEs that evict dirty 8-unit
                                    blocks under 600-cycle write responses (install and eviction bursts alternate)
``+test=ecc``              23,800   SEC-DED injection: corrected and scrubbed, errors in check and parity bits,
                                    detected errors and ECC_ERROR for every operation, INVALIDATE of the failing way;
                                    a data bit, a check bit and a double error in each of the four ways
``+test=core_reset``       13,400   DR-7 at five phases, one with the clock stopped, and with AHB reads waiting;
                                    DR-8; SR-5 for the core reset
``+test=fab_reset``        8,200    SR-5 for the fabric reset at five phases, with an AHB write or read waiting or
                                    an idle bus
``+test=registers``        18,800   DR-14: every slice and the payload registers written and read over their
                                    register links with a different nibble in every place, INJECT_GO in every slice,
                                    back-to-back transfers to all five targets under lookup traffic, and a write to
                                    each target cut by a core reset and by a fabric reset; prints the AHB wait
                                    states of each target
``+test=random +seed=1``   20,400   random traffic of 450 requests with random latency, back-pressure, gaps and
                                    reserved bits, checked at a quiet point every 150 requests
``+test=random +seed=2``   24,000   as above with another seed
=========================  =======  ===================================================================================

The registers run was seen to fail, with the design's assertions off, on a
copy of the RTL whose link target keeps its nibble count through a core reset
(a read of slice 2 then waited over 300 fabric cycles). The core reset run
passes on that copy.

2.1 Design review rows
----------------------

Every row of the Kippen-CBC design review is covered as the following table
shows. The steps are named as the runs print them.

=====  =====================  =========================================================================================
Row    Run                    Case
=====  =====================  =========================================================================================
DR-1   ``test=order``         WRITE and FILL pairs on both ports in one cycle to one slice, lengths 512/40, 40/300,
                              1/257, 129/2 and four short pairs, one pair in one set; all read back. The run fails if
                              no pair is accepted in one cycle.
DR-2   ``test=inflight``      32 split-causing WRITE and FILL misses to one slice with ``stream_in`` held for 300
                              cycles, then 24 more; every request answered, every packet taken, all read back; then
                              on every slice in turn 32 misses, each followed by a READ miss of another set, so
                              that every entry holds a decided request while later ones pass the pipeline
DR-3   ``test=frames``        five blocks through grow, shrink, grow and invalidate; free units compared after each
DR-4   ``test=order``         READ miss, WRITE D1, FILL D0 (hit, dropped), READ streams D1, on every slice and
                              across both ports
DR-5   ``test=inflight``,     32 back-to-back same-set lookups, a quarter READ hits in pairs on one block, must give
       ``test=workload``      WAIT_CYCLES less TAG_WRITES equal to LOOKUPS; back-to-back READ, WRITE with aging,
                              INVALIDATE and FILL in one set; the hot-set phase of the lookup-rate window
DR-6   ``test=frames``        1,023 one-unit FILLs after one 8-unit WRITE leave no class above 6 on every slice, so
                              classes 8, 7 and 6 are split in turn; a 7-unit WRITE reuses the 8-unit way in place
                              and evicts it, also where another way of the set is invalid; a 7-unit WRITE into a set
                              of one-unit ways fails; with every unit free an 8-unit WRITE fails; the rebuild
                              restores it; rebuilds refused while not empty and while not idle
DR-7   ``test=core_reset``    core reset at 0.05, 0.3, 0.5, 0.75 and 0.9 of a period in mid-traffic, the 0.75 case with
                              the clock stopped; lookups and a stream packet presented from the release are taken in
                              the first ready cycle after the clear and served
DR-8   ``test=core_reset``    continuous AHB reads of ID, each judged against the core reset windows; reads waiting
                              when the reset arrives must end with ERROR
DR-9   none                   layout run
DR-10  none                   layout run
DR-11  none                   layout run
DR-12  ``test=inflight``,     invalidate and re-install in one set; frees and pops of classes 1 to 3 and pops of the
       ``test=frames``        split remainders of classes 5 to 7, whose links share words with them; every run
                              reads back SRAM contents that were rewritten
DR-13  none                   layout run
DR-14  ``test=registers``,    every slice and the payload registers over their own register links, back to back
       ``test=core_reset``,   and under traffic, with an access to each cut by each reset; each reset alone in
       ``test=fab_reset``     mid-traffic; the first ready cycle after the core reset
DR-15  none                   documents
RV-8   every run, in four     all twelve runs in four states, with the unknown-value check (section 4.1)
       states
RV-9   ``test=frames``,       the rebuild hold, the install rates and an INSTALL among later READs (section 1.4)
       ``test=order``
SR-1   ``test=frames``        a one-unit block rewritten with 7 units while no class of 7 exists ends with
                              ALLOC_FAIL, and the block is removed and its unit freed; the same with 8 units in a
                              set whose way 0 holds an 8-unit block, which stays valid with its data
SR-2   ``test=inflight``      a READ right after a shrinking rewrite, behind six split-causing installs, on the same
                              port and from the other port, streams the new data
SR-3   ``test=ring``          a READ of a dirty block whose eviction waits on a full ring is not answered until the
                              host advances RING_TAIL; the MISS comes after the descriptor's write response
SR-4   ``test=frames``        a rebuild asked while an INVALIDATE's free waits behind a held READ of the same block
                              is refused; SLICE_STATUS reads empty and not idle
SR-5   ``test=core_reset``,   a core reset during an AHB read wait state ends the read with ERROR; a fabric reset
       ``test=fab_reset``     during traffic with a read or write waiting, then a read of ID in the first cycle the
                              front end takes, registers unchanged except for the cut write
=====  =====================  =========================================================================================

The model also runs in every other case: SEC-DED injection, allocation
failure and splits, payload order on one frame, both ports and all slices,
evictions, and the random runs.

2.2 Ready patterns
------------------

The next speed grade of stepping B (1.111 ns core period) registers
``lookup0_rsp_ready``, ``lookup1_rsp_ready``, ``stream_out_tready`` and
``noc_wready`` behind two-entry skid buffers, whose spare word is written only
when a ready falls while its valid is high. One ``cbc_ready_monitor`` per
ready samples it at the core sample point and counts the patterns of the
following table. Every run prints the counts on lines that begin with
``- ready patterns``, together with the cycles in which the valid was high
and the longest low.

==============  ==========================================================================
Pattern         Counted when, with the valid high in every cycle of the pattern
==============  ==========================================================================
one-cycle drop  ready is high, low and high in three consecutive cycles
toggling        ready changes in every cycle of six consecutive cycles, once per stretch
long low        ready is low for three consecutive cycles, once per stretch
==============  ==========================================================================

Every pattern comes from the random back-pressure of the partners: the
profiles of the random and workload runs, the 40% response ready in the
inflight run's step on held-back responses, the 30% ``stream_out`` ready in
the order run, and the held ``stream_out`` of stepping B's ring run. The
scoreboard and the port checks run through all of them. The counts are
printed and not judged, so a run passes whatever they are. The following
table gives them as drops / toggling / long lows for every run in which any
of them was seen, at 1.25 ns on commit 423a53c (``make phase-runs``). No
other run sees any of the three on these readies.

=====================  =========================  ================  ================
Ready                  Run                        Stepping A        Stepping B
=====================  =========================  ================  ================
``lookup0_rsp_ready``  ``+test=inflight``         147 / 18 / 157    153 / 18 / 136
                       ``+test=random +seed=1``   27 / 1 / 6        19 / 2 / 6
                       ``+test=random +seed=2``   12 / 0 / 2        17 / 0 / 3
                       ``+test=workload``         19 / 1 / 3        17 / 3 / 5
``lookup1_rsp_ready``  ``+test=inflight``         145 / 21 / 162    158 / 24 / 152
                       ``+test=random +seed=1``   13 / 0 / 6        21 / 1 / 5
                       ``+test=random +seed=2``   14 / 1 / 2        11 / 0 / 5
                       ``+test=workload``         21 / 1 / 5        12 / 1 / 4
``stream_out_tready``  ``+test=order``            76 / 12 / 116     76 / 11 / 115
                       ``+test=random +seed=1``   278 / 12 / 53     291 / 14 / 59
                       ``+test=random +seed=2``   983 / 87 / 209    976 / 84 / 193
                       ``+test=ring``             0 / 0 / 0         0 / 0 / 7
                       ``+test=workload``         643 / 60 / 133    646 / 58 / 129
``noc_wready``         ``+test=random +seed=1``   943 / 44 / 88     982 / 47 / 95
                       ``+test=random +seed=2``   2101 / 142 / 258  2138 / 139 / 271
                       ``+test=workload``         1021 / 40 / 80    1032 / 47 / 70
=====================  =========================  ================  ================

Stepping B's random run with seed 2 is in its run list but not among its
sign-off runs. At 1.111 ns every pattern is still seen on every ready, and
counts of 50 or more differ by 22% at most, because ``fab_clk`` keeps its
period and the register accesses that pace each step fall on other core
cycles. Toggling of the lookup ports thins out most. On
``lookup0_rsp_ready`` the inflight run gives 14 stretches in A and 17 in B,
and every other run one at most.

The counts were seen to fall to zero on a copy of the lookup driver whose
response ready stays high, in the inflight and seed-1 random runs, both of
which still passed. Copies that drive only one pattern on the lookup ports
(a drop every fourth cycle, a five-cycle low in every eight, toggling) each
gave counts of their own pattern alone, apart from the one-cycle drops that
toggling contains. On stepping A's bench, a copy of the RTL whose
``stream_out`` receiver pops on the ready of the cycle before failed the
order, workload and both random runs on the ``stream_out`` stability check,
and the other eight runs passed. With ``+max_errors`` raised, the order run
also fails on the beat count of a READ (49 beats streamed of 50).

3. Figures
==========

The runs print the figures in the following table.

======================================  ================  ===================================================================
Figure                                  Run               Measurement
======================================  ================  ===================================================================
``hit_latency_cycles``                  latency           the largest of eight READ hits, one per port and slice, each alone:
                                                          rising edges from the one that accepts the request to the first one
                                                          with ``rsp_valid``; the run fails above 11
``payload_write_bytes_per_cycle``       workload          16 installs of 256 beats into free ways, NoC with no added latency
                                                          and no back-pressure; 32 times the W beats between the beat at one
                                                          eighth and the beat at seven eighths, over the cycles between them
``payload_read_bytes_per_cycle``        workload          the same over ``stream_out`` beats of 16 READ hits of those blocks
``slice_lookup_pct``                    workload          LOOKUPS, WAIT_CYCLES and TAG_WRITES of every slice read at quiet
                                                          points around 1,600 lookups, most to slice 2 from both ports, the
                                                          second half to one set; 100 times LOOKUPS over WAIT_CYCLES less
                                                          TAG_WRITES, for the slice with most lookups
``free_way_miss_cycles``                latency,          the larger mean of the miss stream rate check (section 1.4), of
                                        install_stream    responses and of acceptances, over the four slices; the run fails
                                                          above 2.00
``clean_victim_miss_cycles``            install_stream    320 one-unit WRITE misses to slice 2, four rounds over 80 sets that
                                                          each hold four clean one-unit blocks, with 192 frames in class 1 and
                                                          the NoC and ports as in the miss stream rate check; mean cycles
                                                          between the responses of misses 100 and 300, after the free queue
                                                          has filled; printed, not judged
``staging_miss_cycles_bN``              latency, staging  the worst mean of the staging miss streams of N-beat packets (section
                                                          1.4), of responses and of acceptances, over their leads and slices;
                                                          the run fails above max(2, N)
``staging_write_bytes_per_cycle_bN``    latency, staging  the lowest rate of W beats over the same streams, from the first beat
                                                          of miss 20's install burst to that of miss 140's; the run fails below
                                                          32 for N of 2 or more
``staging_read_bytes_per_cycle_bN``     latency, staging  the lowest ``stream_out`` rate of the READ hits of N-beat blocks after
                                                          a hold (section 1.4); the run fails below 32
``cycles``                              every run         core cycles of the run
======================================  ================  ===================================================================

The clean-victim stream gives 4.50 cycles a miss on both steppings at 1.25,
1.111 and 1.13 ns, the figure of the interface specification, section 2.5.
Its first 20 misses come 2.05 cycles apart, while the free queue has room,
and those from the 40th on 4.50 cycles apart.

The lookup-rate window uses one-beat blocks, and no more than a quarter of its
lookups are READ hits. Heavier streams of small READ hits back up into the
slice through the payload command queue, which the interface specification
(section 2.5) counts as a wait.

4. Building and running
=======================

``make test`` builds the bench and runs every line of ``tests/cases/runs.txt`` with
``+period_ns=1.25``. It fails when a run's last line is not ``BENCH PASS``.
``make sim TEST=name ARGS=...`` runs one test, and ``make sim-4state
TEST=name`` runs one in four states. The simulator command lines are set in
``tools/tools.mk``. Output goes to ``build/tb/``.

4.1 Four states
---------------

The workload run was reported not to finish in four states (design review
finding RV-8). It was not seen to hang. ``make sim-4state TEST=workload``
ended with BENCH PASS on commit 0ee5d81 at simulator seeds 1 to 6 and bench
seeds 1 to 4, and on commit 6af32c4, with the register links and the
registered command handshake, at seeds 1 to 3, in about 2 s each. The other
eleven runs also pass in four states on commit 6af32c4. The design was not
found to read an unknown value into a control decision. The bench now fails
on any unknown control output (section 1.3), which was seen to fire on an RTL
copy whose response collection register keeps its unknown start value through
reset. A four-state run of the workload takes about 430 cycles fewer than the same
run in two states (61,091 against 61,517 on commit 0ee5d81). The runs part
in the start-up, where the first step begins 4 cycles later in four states.
The cause of that was not traced, and no unknown output was seen in it.

4.2 Frame allocator unit bench
------------------------------

``make alloc-cycles`` runs a directed bench of the frame allocator alone
(``tb/unit/``), which measures the cycle figures of the plan, section 3.5,
that the top bench cannot see: the pop interval of one class (2 cycles), the
cycles a split adds (1) and the distance from a head's link read to the head
update (1 cycle). Every frame that it is given is checked against a map of
units. It reads registers inside the unit, so it runs on the RTL only.
``make alloc-cycles-b`` runs it on stepping B's copy, and ``ALLOC_BREAK=1``
on a copy whose direct pops go through the class search, where it fails
(record ``alloc_cycles_001``).

5. Choices where the specification is open
==========================================

The bench makes the choices in the following table.

=============================================  ==================================================================
Point                                          Choice of the bench
=============================================  ==================================================================
which invalid way an install takes             the lowest-numbered
referenced bits after a reuse in place         unchanged
MISSES for a request ending with ECC_ERROR     counted or not
a growing rewrite that ends with ALLOC_FAIL    counted in HITS and ALLOC_FAILS
a corrected error in an invalid way            counted in ECC_CORRECTED and scrubbed
descriptor write QoS                           the eviction AWQOS
which end of a split frame is allocated        either
REBUILD_s after an accepted request            bit 0 set and bit 1 clear
first AHB transfer after a fabric reset        in the third ``fab_clk`` cycle after ``fab_rst_n`` rises
=============================================  ==================================================================

6. Not covered
==============

The bench does not cover the following:

- scan shift and test mode, which are held low;
- other values of ``IN_FLIGHT_ENTRIES`` than the design's, because the bench
  overrides no parameter;
- exhaustion by 512 incompressible blocks and by 585 shrinking rewrites, which
  take too long; exhaustion is reached by fragmentation instead;
- errors of three or more bits, link parity errors and the parity status bit;
- protocol errors of the host (packets of the wrong length, RING_SIZE changed
  while slots are unconsumed) and the host rules H2 to H4, which the random
  runs do not keep;
- the exact values of WAIT_CYCLES and TAG_WRITES, which are used only in
  figures;
- burst and BUSY AHB transfers;
- a fabric reset during the clear after a core reset;
- a REBUILD_s write during the clear after a core reset, which must be
  refused;
- the mutant survivors that no input can reach, which section 8 lists with
  their reasons;
- in stepping B, the fallback reuse in place on slices 0, 1 and 3. Best fit
  keeps class 8 frames whole, so a slice has no class 8 frame left only
  after about 130,000 cycles of 5-unit installs, and the best_fit run does
  this on slice 2 alone;
- the design's own assertions before the second ``core_clk`` edge of a
  run: the core logic's reset asserts on the first edge, so until then it
  holds its unknown starting value, and the bench switches the assertions on
  after the second edge (random-start runs of the netlists fired them on
  garbage state at edge 1);
- the ECOs, which have their own bench patches;
- a run time that holds under any load. Stepping B's sign-off runs take
  35.8 s of the 40 s at a load of 8 to 9 and more under heavier load, and
  the frames and best_fit runs, whose length is set by stream beats, were
  not shortened.

7. Floorplan and ECO measurements
=================================

Three scripts of the project measure the floorplan and ECO targets that
sign-off does not judge. Each prints one verdict line an item and exits
non-zero on a miss and on an input that it cannot read whole. A miss listed
in ``signoff/pending`` under the item's key is reported as open, and a listed
item that passes fails as a stale row. The following table gives the
scripts and their targets.

========================  ===============================  ==================================================
Target                    Script                           Reads
========================  ===============================  ==================================================
``make spine-count``      ``scripts/spine_count.tcl``      the top after global route (``6_1_grt.odb``), or
                                                           any top database or routed DEF as ``SPINE_DB``
``make abstract-check``   ``scripts/check_floorplan.tcl``  the slice abstract, or the LEF ``ABSTRACT_LEF``
``make top-check``        ``scripts/check_floorplan.tcl``  the placed top with its slice master
``make eco-bounds``       ``scripts/eco_bounds.tcl``       the DEFs ``ECO_DEF_A`` and ``ECO_DEF_B`` of one
                                                           level in steppings A and B
========================  ===============================  ==================================================

7.1 Spine and band count
------------------------

The spine is the gap between the north and south slice rows, read from the
boxes of the slice instances, and runs from the west edge of the west slices
to the east edge of the east slices (x = 75.600 to 325.512 um). A vertical
cut is placed every 0.5 um along it (``SPINE_STEP``), both ends included,
and the die centre and the cuts at x = 76, 200 and 325 um of design review
row DR-13 are added (``SPINE_CUTS``). A signal net counts once at a cut when
one of its horizontal runs that reaches into the spine rows crosses the cut.
A routed wire runs between the centres of its ends, and a global route guide
between the centres of its first and last gcell, so a guide of one gcell
crosses no cut. Nets are read from their routed wires where they have them
and from their guides otherwise. Supply nets are left out, and clock nets
count.

The bands are the spans of the slice height that no M6 obstruction or pin
shape of the slice abstract reaches, placed with the orientation of each
copy. Band 1 is the one nearer the spine. The capacity of a band is the
number of the top's M6 tracks that fit in it, and its use is the largest
number of nets with M6 runs in the band at any cut across the slice. The
report (``reports/spine_count.rpt`` of the top, or ``SPINE_REPORT``) lists
every cut by layer, the nets at the worst cut grouped by the slice pins,
register units or ports that they connect through repeaters, and each band.
The following table gives the items and their limits (specification,
section 6.4).

==================  ===================================  ================================
Item                Limit                                Key in ``signoff/pending``
==================  ===================================  ================================
``cut_wires``       300 signal wires at every cut        ``spine_count_cut_wires``
``band_SLICE_N``    70% of the M6 tracks of the band     ``spine_count_band_SLICE_N``
==================  ===================================  ================================

The count was run on the databases of the following table. Run
``top_route_010`` has the first floorplan, with the east slices mirrored in
x. The third database is a copy of its global route in which two nets of
every three lost their guides, made to see the count pass, and was not kept.

================================  =======  ==============  ===============  ==============  =======
Database                          Source   Worst cut       x = 76, 200.448  Bands over 70%  Verdict
                                                           and 325 um
================================  =======  ==============  ===============  ==============  =======
``top_route_010``, global route   guides   676 at 227.5    361, 302, 401    5 of 8, up to   fail
                                                                            99.4%
``top_route_010``, routed         wires    675 at 226.5    373, 280, 383    5 of 8, up to   fail
                                                                            100.0%
global route with a third of the  guides   238 at 226.0    119, 105, 133    none, up to     pass
guides kept                                                                 36.1%
================================  =======  ==============  ===============  ==============  =======

The guides and the routed wires of the same layout agree within 22 wires at
every named cut and within one at the worst. The worst cut of 941 wires that
the top floorplan document gives (section 7) counts the pin boxes of the
placed nets, which give every net the whole span of its pins, and the
floorplan check's ``spine_wires`` item still counts that way. The bands
nearer the spine carry the payload buses and use 87.1 to 99.4% of their
tracks by the guides of run ``top_route_010``.

7.2 Slice abstract and orientations
-----------------------------------

The slice owns M1 to M5 over its whole outline and M6 outside the two
reserved bands (specification, section 6.3). The floorplan check reads the
slice abstract alone at the level ``abstract`` and, at the top, as the master
of the placed slices. On each of M1 to M5 no area of the outline may be left
without an obstruction or a pin shape, except within 0.2 um of a signal pin,
where the obstruction can stand back so that the top's wire reaches the pin.
On M6 the spans of the height that no shape reaches must be exactly two
bands, of equal height within one pitch and a third of the height together,
and every point outside them must be covered. The top check also holds the
slices to their orientations. The following table gives the items.

=====================  ==========================================================================
Item                   Rule
=====================  ==========================================================================
``slice_m1_m5``        no open area on M1 to M5 farther than 0.2 um from a signal pin
``slice_m6``           two equal M6 bands, a third of the height, and M6 covered outside them
``slice_orientation``  ``u_slice0`` NW R0, ``u_slice1`` NE R0, ``u_slice2`` SW MX, ``u_slice3`` SE
                       MX, each with its pins on the spine edge
=====================  ==========================================================================

The abstract items were seen on the abstracts of the following table. The
last three are copies of the first, edited to see each rule pass and fail,
and were not kept.

==================================================  ===================================  ========================
Abstract                                            ``slice_m1_m5``                      ``slice_m6``
==================================================  ===================================  ========================
slice views of run ``top_route_010``                fail, 780 (M4) to 6,265 um2 (M5)     pass, bands at 50.032 to
                                                    open a layer                         69.936 and 84.656 to
                                                                                         104.560 um, 33.4%
the same with M1 to M5 obstructed over the slice    pass                                 pass
the latter with one M6 obstruction cut to half      pass                                 fail, 2,647 um2 open
the width
the latter without the M6 obstruction between the   pass                                 fail, five openings
bands
==================================================  ===================================  ========================

The placed top of run ``top_route_010``, with ``u_slice1`` in MY and
``u_slice3`` in R180, fails ``slice_orientation``, and a copy of that
placement with the two turned to R0 and MX passes it.

7.3 ECO bounds
--------------

The specification limits each ECO to 150 added gates, 10 added flops and 1%
of the instances moved (Kippen-CBC requirements, section 5). ECO 1 changes
only the slice and ECO 2 only the top, so the DEFs of one level in steppings
A and B measure one ECO. Instances are matched by name. The following table gives the
counts.

===================  =============================================================================
Count                Definition
===================  =============================================================================
gates added          instances of B that A does not have, of kit cells other than fill, tap and
                     decap cells; buffers, inverters and flops are gates
flops added          gates added that are flip-flops or latches (``DFF``, ``SDF``, ``ASYNC_DFF``,
                     ``DHL`` and ``DLL`` cells)
instances moved      instances of A other than fill and decap cells that B places at another
                     location or orientation or no longer has, as a share of those instances
===================  =============================================================================

A cell that B resizes in place is reported and not counted. Fill and decap
cells are not counted as moved, because an ECO may take them out to make
room. The items are ``gates``, ``flops`` and ``moved``, with the keys
``eco_bounds_DESIGN_ITEM`` in ``signoff/pending``. No stepping B layout
exists yet, and the script was seen on the DEFs of the following table. The
edited copies were made in a build folder and were not kept.

==========================================  ================================  =====  =====  ===============  =======
Stepping A                                  Stepping B                        Gates  Flops  Moved            Verdict
==========================================  ================================  =====  =====  ===============  =======
``top_route_010``, detailed route           ``top_route_010`` after the       22     0      55 (0.08%)       pass
                                            flow's ECO stage
``top_route_010`` after the ECO stage       the same with 200 buffers added   200    0      0                fail
the same                                    the same with 11 flops added      11     11     0                fail
the same                                    the same with 700 cells moved     0      0      700 (1.02%)      fail
                                            by one site
the same                                    the same with 140 buffers and 9   149    9      600 (0.87%)      pass
                                            flops added and 600 cells moved
==========================================  ================================  =====  =====  ===============  =======

The flow's ECO stage repairs timing and is not a functional ECO. Its row
shows the counts on a real change of a routed database.

8. Mutant survivors
===================

Sign-off draws 30 mutants of the RTL over all modules and 20 more in control
logic at each level, and a mutant that no run fails is a survivor. Draws were
run at both levels of both steppings, with the default seed and with seed 2
(run record ``mutants_002``). A mutant is named by the draw that found it
(stepping, level and seed) and its number in that draw.

8.1 Survivors with a test
-------------------------

The survivors in the following table now fail the run named, on the bench
of commit 749446f and stepping B's bench patches, and the draws run again on
that bench report each of them as caught.

=====================  ==================================================  ========================================
Draw and mutant        Place and change                                    Run that fails, and how
=====================  ==================================================  ========================================
A slice default, 90    frame allocator, count of the two-unit class: bit   ``test=frames``, two-unit class phase: the
                       10 of the decremented count stuck at 0 on a pop     third install splits a 4-unit frame while
                                                                           1,024 two-unit frames are listed
B slice default, 96    in-flight table, set wait: the set compare of one   ``test=frames``: the split stream takes
                       entry inverted                                      3.36 cycles a miss in stepping B and 5.26
                                                                           in stepping A
B top default, 12      in-flight table of slice 2, fallback decision: the  ``test=best_fit`` (stepping B), now on
                       miss term stuck at 0, so no fallback is taken       slice 2: frame 0 given to the 8-unit miss
                                                                           was never free
A slice seed 2, 20     tag pipe, compare stage: the referenced bit of way  ``test=inflight``, last step: a READ of
                       2 forwarded from S5 inverted                        the block in way 2 misses after the FILL
                                                                           miss took way 2
A slice seed 2, 90     in-flight table, set wait: the set compare of one   ``test=frames``: the split stream takes
                       entry stuck at 1                                    5.19 cycles a miss
A slice seed 2, 106    frame allocator, search: the wait for the last      ``test=frames``: the split stream takes
                       remainder left out                                  3.00 cycles a miss
A top seed 2, 8        slice 2, blocked install command flag held at 0     ``test=order``: 80 of the 80 later READs
                                                                           of slice 2 read ahead of the install
A top seed 2, 19       payload registers, bit 7 of the ring slot mask      ``test=ring``: a payload write to slot 128
                       inverted                                            of the eight-slot ring
A and B slice seed 2,  in-flight table, frame request stage: the decide    ``test=latency``, miss latency: the
100; A and B top seed  term of the head entry stuck at 0 (slice 3 at the   one-unit WRITE miss from a stocked class
2, 106                 top)                                                is answered after 14 cycles, not 13
A and B slice seed 2,  frame allocator, pending push flag: the push        ``test=latency``, end of a push: a push
101                    engine term stuck at 0                              behind a class tail keeps the slice busy
                                                                           0 cycles longer than one into an empty
                                                                           class, not 3
A and B top seed 2,    NoC master, write burst choice: the eviction term   ``test=ring``, burst order: 4 install
105                    stuck at 0                                          bursts between units 3 and 4 of one
                                                                           eviction
=====================  ==================================================  ========================================

The last four rows were survivors without a test until the bench of
release 1.2 (run record ``mutants_003``). The miss latency and the rule on
the write channel were added to the interface specification (sections 2.5
and 4) for them.
The draws of release 1.3, on the bench whose rebuild hold and end of a push
are held to one clock phase, report them caught by the same runs (run record
``mutants_004``), and so do the seed-2 draws of release 1.4, on the bench
with the miss stream check, which leave the same survivors (run
``mutants_s2_r14``), and the seed-2 draws of both tops on the release 1.5
bench, which leave survivor 4 (run ``mutants_s2_r15``).

Mutant 96 of stepping A's default slice draw is the same change as the
first stepping B entry and was caught there by the split stream at 5.26
cycles, only 0.01 above the old limit. Mutant 90 of the default draws is
also caught in stepping B's slice draw.

8.2 Survivors that no input reaches
-----------------------------------

The survivors in the following table change no output under any input that
the interface specification allows. Sign-off could not prove them within
its time, so they stay in the draws.

=====================  ==================================================  ========================================
Draw and mutant        Place and change                                    Reason
=====================  ==================================================  ========================================
A and B top default,   slice 3, ``ready_seen``: the allocator busy term    The tag clear and the link clear start at
15                     stuck at 1                                          the same reset and end in the same cycle,
                                                                           so the clear never ends while the
                                                                           allocator is busy. Once set, the flag is
                                                                           cleared only by reset, and a rebuild
                                                                           makes the allocator busy only in a slice
                                                                           that is ready.
A and B top default,   slice 0, eviction order queue: empty stuck at 0     The top acknowledges only an EVICT that
93                                                                         has left the slice, which was pushed onto
                                                                           the queue as it left, so the queue is
                                                                           never empty when an acknowledge arrives.
A and B slice seed 2,  in-flight table, installed flag: the completion     An entry's INSTALL or DROP is queued by
0                      term of one entry inverted                          its own install step in the cycle that
                                                                           completes it and leaves the slice a cycle
                                                                           later at the earliest. The release also
                                                                           needs that command to have left, so an
                                                                           early installed flag frees no entry early.
A and B top seed 2, 4  NoC master, write response flag: its reset lost     The NoC shares ``core_rst_n`` with the
                                                                           design and abandons its bursts, and the
                                                                           design queues no write while in reset, so
                                                                           BVALID is low in every reset cycle and
                                                                           the flag takes zero either way.
A and B slice seed 2,  slice registers: bit 25 of the default read data    Sign-off names the REBUILD_s line, whose
10                     inverted (word addresses 3, 5, 6 and 7)             zero constant the synthesized read mux
                                                                           shares with the default. REBUILD_s reads
                                                                           take a branch of their own and read zero
                                                                           in bits 31:2 on every slice. The
                                                                           register bridge answers a read of
                                                                           INJECT_GO_s itself, and the AHB-Lite
                                                                           slave ends every access to offsets
                                                                           0x094 to 0x09C of a slice window with
                                                                           ERROR, so no access reaches the default.
=====================  ==================================================  ========================================

8.3 Survivors without a test
----------------------------

No reachable survivor of the release 1.1 draws is left without a test.
Mutant 10 of the slice draws cannot be reached (section 8.2), but the bench
now reads REBUILD_s and INJECT_GO_s as whole words on every slice.
