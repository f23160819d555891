===========================
Kippen-CBC design review
===========================

The plan was reviewed before design work by reading it against the
requirements, from three sides: ordinary operation; limits, errors and mode
changes; and budgets. A second reading of the plan added the cases marked
SR. The changes that the top's routing called for (the square slice, the
request queues in the slices, the units held to their ends and the port gate
copies) were reviewed in the same way and added the cases marked CR. The
first full pass of both levels to sign-off was then reviewed against its run
records and reports, which added the cases marked RV. The revision of the
slice interface and top floorplan that answers them (Kippen-CBC architecture
plan, section 11) was reviewed by reading, from one side: whether it routes
within the layer plan and meets timing without breaking what worked. That
reading added DR-13 to DR-15. The plan of the 900 MHz grade of stepping B
(Kippen-CBC architecture plan, section 12) was read against the
requirements, the credit loops, the cycle counts of the interface
specification and the timing profile of release 1.2, which added DR-16 to
DR-20. A measurement of the rates of the interface specification, section
2.5, against the arrays of payload dispatch added DR-21 and DR-22. Each row
gives the failing case, its severity, the fix now in the
specification or, for the grade, in its plan, and the test or run that
covers it. A run that has not yet been made is marked "to be run".

1. Findings
===========

The findings are listed in the following table. Bench runs are named by their
plusargs, as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Port 0 accepts WRITE X (512 beats) and port 1 WRITE Y (40 beats) in one cycle, both for slice 2. Round-robin gives Y first, so X's packet lands in Y's one-unit frame.
     - Each slice takes its requests in acceptance order, port 0 first within a cycle.
     - ``test=order``
   * - DR-2
     - high
     - An entry counted at S0 but claimed at S5 lets six WRITE misses issue while five are still in S1 to S5. The ninth claim finds no entry, the request is lost and ``stream_in`` deadlocks.
     - The entry is reserved at S0 and held until the request's INSTALL or DROP has left the slice.
     - ``test=inflight``; assertion in the in-flight table; pipeline model
   * - DR-3
     - high
     - A 40-beat rewrite of a 512-beat block stays in place and records class 1; INVALIDATE then frees one unit and seven are lost for good.
     - A shrinking rewrite frees the units beyond its new class as a frame of their own. Frees and hazards compare unit ranges.
     - ``test=frames``; protocol model
   * - DR-4
     - high
     - READ X misses, WRITE X installs D1, FILL X with D0 overwrites D1 and may mark it clean.
     - A FILL that hits changes nothing and its packet is dropped.
     - ``test=order``
   * - DR-5
     - high
     - Two READ hits of one block back to back wait five cycles at S0, so a hot block runs at one lookup in six.
     - Tag writes of S5 are forwarded per way to younger same-set requests; only in-flight entries cause a wait.
     - ``test=inflight``; ``slice_lookup_pct`` in ``test=workload``; pipeline model
   * - DR-6
     - high
     - Incompressible blocks fill all 4096 units while half the ways are invalid; after many one-unit installs and invalidations every 7 and 8 unit request fails with all units free.
     - A miss that cannot be served reuses a large enough victim frame of its set in place; a register command rebuilds an empty slice's free lists.
     - ``test=frames``
   * - DR-7
     - medium
     - ``core_rst_n`` falls just after an edge while a ready is high from a flop, and a request is accepted as T0 is reset. With the clock stopped in reset, AXI valids hold their old values.
     - Every ready and valid output is gated by a copy of the synchronized reset at its edge, which clears asynchronously from the reset port.
     - ``test=core_reset``
   * - DR-8
     - medium
     - An AHB write is waiting when the core reset arrives, the bridge resets on both sides, and the write ends OKAY without landing.
     - The AHB front end is reset by ``fab_rst_n`` alone, only the toggles reset from both sides, and a waiting access ends with ERROR.
     - ``test=core_reset``
   * - DR-9
     - high
     - About 400 horizontal wires in a 12 um spine against 437 long tracks before local nets, clock and pin clusters.
     - Router and command arbiter at the die centre, one merged command bus east, registers on a narrow bus; at most 300 wires per spine cut. Replaced by the fix of RV-1 and DR-13.
     - floorplan check script, spine wires per cut (open in stepping A: 941 at the worst cut, run ``top_route_010``); top global route without overflow (run ``top_route_002``)
   * - DR-10
     - medium
     - The SRAM Liberty gives 2.28 mW per SRAM clocked every cycle, twice the 1.2 mW assumed, and adding ``power.macro_mw`` would count it twice.
     - The grid is sized for 2.28 mW per SRAM, SRAM clocks are gated when idle, and ``power.macro_mw`` is not set.
     - sign-off ``ir`` at both levels (slice: 0.75% against 1%, run ``slice_signoff_005``; top: 0.97% against 2%, run ``top_signoff_002``)
   * - DR-11
     - medium
     - With halos counted, the planned slice starts at 41 to 44% utilization, not 46%.
     - Halos are counted and the slice outline is set from the measured cell area.
     - floorplan check script in CI
   * - DR-12
     - medium
     - The platform's SRAM models OR a write into the old word, so clears, invalidates and link rewrites cannot clear bits.
     - The project writes its own SRAM models, in which a write replaces the word.
     - every bench run, with ``test=inflight`` and ``test=frames`` rewriting tag and link words; sign-off ``gatesim`` of the slice (22 runs pass)
   * - SR-1
     - high
     - A growing rewrite that gets no frame has already freed its old frame, so the tag points at a freed frame that a later install reuses.
     - The new frame is allocated before the old one is freed; on ALLOC_FAIL the block is removed and its frame freed, since the protocol model showed a kept old copy to go stale. The fallback victim serves misses only.
     - ``test=frames``; protocol model
   * - SR-2
     - high
     - A shrinking rewrite releases its entry at S5 while its INSTALL waits behind slower installs, so a READ of the block reaches the payload engine first and streams old data.
     - The entry of every WRITE and FILL is held until its INSTALL or DROP has left the slice.
     - ``test=inflight``
   * - SR-3
     - high
     - An evicted dirty block is in neither the cache nor the visible ring while it is being copied, so a READ answers MISS and the host reads stale data from storage.
     - The evicting request holds its entry until the ring write response has arrived and RING_HEAD has advanced; the host looks in the ring after a MISS.
     - ``test=ring``
   * - SR-4
     - high
     - A rebuild accepted while an INVALIDATE's free is unacknowledged puts the unit on two lists once the free is pushed.
     - The rebuild needs an empty and idle slice: no request in the pipeline, no entry, no unacknowledged free, no queued push.
     - ``test=frames``
   * - SR-5
     - medium
     - The other domain's reset asserts asynchronously into running AHB logic, so some flops see it at an edge and others do not.
     - The other domain's reset is seen through its synchronizer and two plain flops on the local clock, so both edges are synchronous where it is used.
     - ``test=core_reset``, ``test=fab_reset``
   * - CR-1
     - high
     - ``queue_used`` of a far slice crosses the spine to the router's room test at the west end and into ``ready_q``. At 0.83 ps/um the 36% budget (450 ps) is exceeded by 35 to 97 ps when the router stands 182 to 257 um from the pin.
     - The router is held to the west end, and the path meets at the routed top: only one endpoint misses setup there, on the command arbiter's grant loop through the slices, by 22.4 ps (run ``top_signoff_004``). A thermometer of the registered fill would take the adder off the path if it is needed.
     - top sign-off ``slack``; flat timing
   * - CR-2
     - high
     - The slice reset, the register bus and the responses launch or capture at top registers that the unit regions put in the ends, up to 180 um from the far slice pins, against budgets of 20% and 28%.
     - The core reset synchronizer stands at the die centre. Timing-driven placement moves the register bridge to the die centre (run ``top_route_002``, trial ``e14``). The response registers stay with the router in the west. These paths meet at the routed top (run ``top_signoff_004``). Flat timing found the reset ports' paths into the far slices 140 ps over their bound (run ``flat_002``); the logic reset now asserts on a clock edge and the test-mode bypass is a kept gate, so the ports reach only the synchronizers and port gates, and those paths meet by over 250 ps (runs ``flat_004`` and ``flat_005``). In the revision the bridge moves west (RV-4), and a core reset copy and the register link stage stand at the die centre (DR-14).
     - top sign-off ``slack``; flat timing
   * - CR-3
     - high
     - With the units in the ends the spine cuts carry 368 to 415 wires by count, over the bound of 300.
     - Open in stepping A. The placed top carries 406 to 941 wires a cut; global route finds room over the slices with one track of overflow, and the router leaves about 15,600 markers over the east slices' pin clusters and in the spine there (runs ``top_route_009`` and ``top_route_010``). The revision of RV-1 and DR-13 replaces this floorplan.
     - floorplan check, spine wires (pending list); top global and detailed route
   * - CR-4
     - medium
     - Plan, interface and flow documents still described the router queues, the port gating and the slice outline of the earlier plan.
     - Documents brought in line, with the lane order and the queue limit stated for the slice ports.
     - document review
   * - CR-5
     - low
     - The east port gate joined the west units by its neighbours and was placed in the west end.
     - Both port gates are named in their unit regions.
     - placed location in the floorplan check log
   * - CR-6
     - high
     - The synchronized core reset asserted through the synchronizer's asynchronous clear, so the raw ``core_rst_n`` reached clock gate enables and nearly every core register as an unsynchronized crossing (sign-off crossings, run ``top_signoff_002``).
     - A third, plain flop behind the core reset synchronizer: the logic's reset asserts on the first clock edge, and only the two port gates keep the asynchronous clear. The bench checks the design's assertions from the second edge, since the logic reset holds its starting value until the first.
     - sign-off crossings and gate simulations (run ``top_signoff_004``); ``test=core_reset``; ``make reset-xcheck``
   * - RV-1
     - high
     - Slices 1 and 3 are mirrored in x (MY and R180), so the pin cluster of every slice ends at the die centre, while the units that the slices talk to stand in the two end regions. Every slice interface runs along the spine: 406 to 941 wires a cut against 300 (top floorplan, section 9), and the router's markers gather at x = 215 to 250 um, where the east slices' pins meet the spine (run ``top_route_010``).
     - North slices in R0 and south slices in MX. Slice pins in two groups by destination (lookup group at the slice's west end, payload group at its east end), top units by side, and the two bundles that cross the column gap routed over the other column in band tracks reached on M7 (DR-13). Slice port budgets are set from the new pin map, up to 36% (DR-14).
     - derived spine and band counts (top floorplan, section 8); ``make spine-count`` on the routed top (run ``top_route_018``: 381 wires at x = 76 um, over the bound and listed as pending); top detailed route without markers (run ``top_route_018``)
   * - RV-2
     - high
     - The top routed through free M2 to M5 tracks inside the slices, which the layer plan does not give it. With the abstract closed on M1 to M5, global route overflowed by 1,322 tracks (run ``top_route_006``).
     - The abstract is closed: M1 to M5 are obstructed over the whole slice and M6 outside the two reserved bands. The floorplan check fails on an abstract that leaves any of these open.
     - floorplan check of the slice abstract (``make abstract-check``, run ``slice_signoff_009``); top global route without overflow on the closed abstract (runs ``top_route_012`` to ``top_route_018``)
   * - RV-3
     - high
     - The command arbiter's grant closes a combinational path from one slice's ``cmd_valid`` to another slice's ``cmd_ready``. It misses setup by 22.4 ps at sign-off (run ``top_signoff_004``) and by 16.8 ps flat (run ``flat_005``).
     - The arbiter takes each slice's command into an input buffer of its own (two entries, so that one command a cycle can be taken), and ``cmd_ready`` comes from flops. No combinational path runs from one slice's pins to another's, or from a slice input pin to a slice output pin through the top.
     - top sign-off ``slack`` (run ``top_signoff_006``) and flat timing (run ``flat_007``); the payload figures of ``test=workload`` at 32 bytes a cycle and the random runs, whose commands come from all four slices
   * - RV-4
     - medium
     - The register bus carries 32-bit write and read data to every slice from a bridge in the east, and the AHB-Lite slave to bridge path crosses the die: 240 and 77 wires at the spine cuts.
     - The register bridge stands beside the AHB-Lite slave in the west. Each target (the four slices and the payload registers) has a register link of its own, a 5-wire request line and a 5-wire response line, with one register stage on every line at the die centre.
     - register accesses of ``test=latency``, ``test=ecc``, ``test=frames`` and ``test=registers`` to every slice and the payload registers; ``make spine-count`` (run ``top_route_018``: 51 register link wires at the spine's west end)
   * - RV-5
     - medium
     - The top's sign-off does not tie its verdict to the slice's: its ``levels`` item reads N/A, because the slice's macro entry names no GDS.
     - The slice's macro entry in the top's sign-off configuration gives its LEF, GDS and Liberty views.
     - top sign-off ``levels`` (runs ``top_signoff_005`` and ``top_signoff_006``)
   * - RV-6
     - medium
     - The layout flow's extraction reads hold several picoseconds more optimistic than sign-off: -2.8 ps at FF in the flow against -19.5 ps at sign-off on the same database (runs ``top_route_010`` and ``top_signoff_004``).
     - The difference between the two is measured on the routed top and the flow's hold margin is set from it.
     - comparison of flow and sign-off hold on one routed top (runs ``top_route_018`` and ``top_signoff_005``, flow document section 14)
   * - RV-7
     - medium
     - The top's own cells are 38,335 at synthesis, 13,469 of them registers, against the plan's 16,000. The planned size did not count the flop arrays that the 256-bit buses, the dispatch queues and the statistics need.
     - The planned size is corrected in the specification with a table by unit (section 5.4), and the depth of each large flop array is derived from the pipeline and the protocols (section 5.2). No function is cut to meet the old estimate and nothing is added.
     - specification, sections 5.2 and 5.4 (synthesis of run ``top_route_010``); synthesis of the revised RTL (40,171 cells, run ``top_signoff_006``)
   * - RV-8
     - high
     - The workload run does not finish in the four-state simulator, so the sustained run has no four-state result.
     - The hang did not reproduce on the RTL of the first pass or of the revision, and no control decision was found to read an unknown value. The bench now fails on any unknown control output, which was seen to fire on an RTL copy whose response register keeps its unknown start value through reset.
     - ``test=workload`` and the other eleven runs in four states, with the unknown-value check (verification plan, section 4.1)
   * - RV-9
     - medium
     - Three behaviours were left open in the interface specification: where the rebuild's count of cycles starts, the bound on how long an install can be held back, and the install throughput.
     - Each is settled in the interface specification (sections 2.5 and 6.5) and in the reference model, with a bench check.
     - bench checks of the three behaviours in ``test=frames`` and ``test=order`` (verification plan, section 1.4)
   * - DR-13
     - high
     - With the east slices' lookup groups running west and the west slices' payload groups running east in the spine, both bundles cross the channel: about 420 wires at x = 200 um, about 340 at the spine's west end where all four lookup groups converge, and about 355 at its east end, against 300 and 432 long tracks.
     - The two crossing bundles route over the other column's slices in the free band tracks (311 a row), reached on M7. The spine count is taken from global route guides or routed wires, not from pin boxes, and band use is counted as well. Derived from the pin map, the spine peaks at 285 wires and the free bands at 69.6%, with one lane of the pair in each row (top floorplan, section 8).
     - ``make spine-count``, spine and band tracks at every 0.5 um of the spine and at x = 76, 200 and 325 um, on the routed top (run ``top_route_018``: 381, 82 and 277 wires, six bands over 70%, both listed as pending); global route without overflow (runs ``top_route_012`` to ``top_route_018``)
   * - DR-14
     - medium
     - The slice gives the top 250 ps on ``cmd_ready``, the acknowledges, ``rst_n`` and the register inputs. From the arbiter in the east end to the west slices' payload pins is 131 to 155 um, about 247 to 267 ps; a reset or register line launched in the west end reaches the east slices' pins over 155 to 180 um, about 267 to 288 ps.
     - Slice port budgets are set from the new pin map, up to 36% for far pins. A core reset copy and the register link stage stand at the die centre. A difference of one cycle in reset release between the slices and the top, if any, is stated in the interface specification.
     - flat timing across both levels at SS and FF (run ``flat_007``); ``test=core_reset``, ``test=fab_reset`` and register access to every slice
   * - DR-15
     - medium
     - Sections 4.2, 5.1 and 8 of the architecture plan still put T1, the slice hash, response collection, the command arbiter and the four slice clock pins at the die centre, which would bring back the path that the revision removes.
     - The specification gives T1 as the slices' own request queue, the units by side and the slice clock pins mid-edge between the pin groups (specification, sections 3.2, 4.1, 6.2 and 7).
     - this specification and the top floorplan; placement by region per unit (floorplan check, run ``top_route_018``)
   * - DR-16
     - high
     - In the 900 MHz grade of stepping B, a register slice on the NoC write address channel lets the two install bursts of a 100-beat install leave the two-burst queue while AWREADY is low. The eviction burst of a dirty 40-beat victim is then judged at an egress occupancy of 20 units instead of 70, so with THRESHOLD 69 the ECO 2 bench expects AWQOS 15 and sees the install QoS. A register slice on R adds a cycle to the occupancy lag, which the ECO 2 bench bounds at 4 cycles.
     - Only the failing ready inputs are registered (``lookup*_rsp_ready``, ``stream_out_tready``, ``noc_wready``). AW, AR, B and R stay as in stepping B, and the write address queue keeps exactly two bursts.
     - the ECO 2 runs of the fixed bench on the grade; the grade's timing reports (to be run)
   * - DR-17
     - high
     - The release 1.2 bench on stepping B's RTL passes every run at 1.111 ns and 1.25 ns, but the rebuild hold (``test=frames``) and the end of a push (``test=latency``) fail at 1.105, 1.117, 1.130 and 1.200 ns, because both checks count core cycles from a fabric edge as if the phase of ``core_clk`` there were the same in every register transfer, which holds only at a ratio of two.
     - Every probe of both checks starts at a fabric sample point with the core clock at the phase of the check's first probe (verification plan, section 1.5).
     - ``make phase-runs``: every run of both steppings at eleven core periods from 1.100 to 1.250 ns (run ``phase_runs_001``)
   * - DR-18
     - medium
     - The specification sets 14 response credits as an 11-cycle loop plus 3 cycles behind the other slices' responses. With ``rsp_ready`` registered in the grade the loop is 12 cycles, so when four slices' responses reach port 0 together and the last waits three cycles, the port runs out of credits and drops ``req_ready`` while the host has requests.
     - The grade gives each lookup port 15 response credits, held by the 13 queue entries and the two words at T3.
     - the grade's specification derives the count from the loop; the workload run's lookup rate on the grade (to be run)
   * - DR-19
     - medium
     - The grade adds about 1,100 core flops to the top. The 16 core-clock top chains hold about 14,350 flops (longest 964 in stepping B), so stitching by location pushes the longest past 1,000, and the 53 chain ports are fixed.
     - A chain table before stitching, in which the top segments of the 36 slice chains (at most 898 flops each) take the surplus, with no chain over 1,000.
     - the grade's scan-shift check with its chain lengths (to be run)
   * - DR-20
     - medium
     - A rule of no logic between any input pin and its flop would move the slice hash and the accept gate after T0, onto ``lane_valid``, which crosses the west column into a slice pin budgeted at 450 ps with +65.8 ps at 1.111 ns. The other way is a stage that makes the hit latency 11 and the idle-slice miss 14, against the 13 that the bench checks.
     - The registered boundary applies only to the three failing ready inputs and the ingress order queue write. The hash and the accept gate stay ahead of T0.
     - the grade's flat timing at 1.111 ns; ``test=latency`` of the fixed bench (10 and 13 cycles) on the grade (to be run)
   * - DR-21
     - high
     - A stream of 150 one-unit WRITE misses of one beat to one slice, into free ways from a stocked class, with the fastest NoC, runs at 2.35 cycles a miss against 2. Dispatch holds each install entry from dispatch to the write response, a loop of 10 cycles for one beat, and has four a slice, so it carries one install every 2.5 cycles at most, and the slice's commands back up into its install step. Depths 5 and 6 hang, because the entry pointers wrap only at a power of two.
     - Six install entries a slice, derived from the loop of 9 + b cycles for b beats (specification, section 5.2), with pointers that wrap at the last entry.
     - ``test=latency`` (and ``test=install_stream``): the stream on every slice, 2.00 cycles a miss, fails at 2.35 on four entries (run ``top_route_021``)
   * - DR-22
     - medium
     - The same stream with packets of two beats runs at 2.82 cycles a miss, 21 bytes a cycle on the NoC against 32, once ``stream_in`` runs far enough ahead to fill ingress staging's limit of 16 whole packets; with the first request 36 to 64 cycles after the first packet, three-beat packets run at 3.83 cycles a miss, and four-beat packets at 6.88 from 45 to 64 cycles. Input at the ports: reset and configuration; 160 one-unit WRITE misses of one beat to slice s and an INVALIDATE of each, so that class 1 holds 160 frames, and a wait until SLICE_STATUS_s reads idle; then all 150 two-beat packets (``beats_m1`` = 1) offered back to back on ``stream_in`` from 32 cycles before the first of their 150 one-unit WRITE misses into free ways is presented, ``stream_in_tvalid`` high until the last beat is taken, the misses back to back on lookup port 0, ``lookup0_rsp_ready`` high and the NoC of the interface specification, section 2.5. Ingress staging then holds 15 whole packets and lowers ``stream_in_tready`` one cycle in three, since it admits a packet only as one leaves; its writer, which had the bank first, starts every packet in the bank that the reader needs next, and both move two beats every three cycles. Egress staging loses a cycle in the same way after a hold of ``stream_out``: READ hits of two-beat blocks then leave at 27.4 bytes a cycle.
     - Both staging buffers give a bank to the reader first. A beat that meets the reader in its bank waits one cycle in a deferred-beat register and is written into the bank that the reader has just left, so neither side waits whatever the phase in which the writer resumes (specification, section 5.1). ``stream_in_tready``, the 16-packet limit and the egress reservation are unchanged.
     - ``test=latency``: miss streams of one to four beats with ``stream_in`` held by its ready (2.00, 2.00, 2.83 and 3.84 cycles a miss, a W beat every cycle) and READ hits after holds of ``stream_out`` (32 bytes a cycle), on both steppings; fails on the release 1.4 RTL (run ``staging_banks_001``)

2. Sound on review
==================

The review found these parts of the plan sound: the 10-cycle hit latency
against 11, the 57-bit tag entry in a (64,57) code, the address split, the link
addressing of 4096 units, the post-reset clear in 256 cycles, the staging
banks at 32 bytes per cycle each way, the sizes of both ECOs, the toggle
bridge against one-sided reset release, wires across the die, the pin counts
on the west and east edges, and the outline ratio and channels. Eviction and
install writes share the AXI4 write channel, so the payload write figure is
measured in a window without evictions.

The reading of the revision found these parts sound: the R0 and MX column
origins on the 0.432 um grid, with the rails aligned in 442 rows; band
heights that are the same in every copy, so that the payload buses and their
channel stages stay as they are; M7 straps that land on the slice's M6 straps
in either orientation; the hit latency of 10 cycles; the arbiter's input
buffers, which remove the 22.4 ps miss and leave the command path at about
260 ps of its 450 ps budget; end regions that place their units at about
43%; ECO 2 within the east end and ECO 1 within the slice; and the 77 AHB-Lite
wires and 240 register bus wires, which leave the spine.
