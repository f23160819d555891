===========================
Kippen-CBC design review
===========================

The plan was reviewed before design work by reading it against the
requirements, from three sides: ordinary operation; limits, errors and mode
changes; and budgets. A second reading of the plan added the cases marked
SR. The changes that the top's routing called for (the square slice, the
request queues in the slices, the units held to their ends and the port gate
copies) were reviewed in the same way and added the cases marked CR. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.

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
     - Router and command arbiter at the die centre, one merged command bus east, registers on a narrow bus; at most 300 wires per spine cut.
     - floorplan check script, spine wires per cut (open: 796 at the worst cut of the placed top, listed in the sign-off's pending list); top global route without overflow (run ``top_route_002``)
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
     - The core reset synchronizer stands at the die centre. Timing-driven placement moves the register bridge to the die centre (run ``top_route_002``, trial ``e14``). The response registers stay with the router in the west. These paths meet at the routed top (run ``top_signoff_004``). Flat timing found the reset ports' paths into the far slices 140 ps over their bound (run ``flat_002``); the logic reset now asserts on a clock edge and the test-mode bypass is a kept gate, so the ports reach only the synchronizers and port gates, and those paths meet by over 250 ps (runs ``flat_004`` and ``flat_005``).
     - top sign-off ``slack``; flat timing
   * - CR-3
     - high
     - With the units in the ends the spine cuts carry 368 to 415 wires by count, over the bound of 300.
     - Open. The placed top carries 406 to 941 wires a cut; global route finds room over the slices with one track of overflow, and the router leaves about 15,600 markers over the east slices' pin clusters and in the spine there (runs ``top_route_009`` and ``top_route_010``).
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
