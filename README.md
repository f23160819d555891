# Kippen-CBC

Kippen-CBC is a compressed block cache controller for a storage DPU, built on
ASAP7 for 800 MHz. It caches 16 KB host blocks in DRAM after compression, in
frames of one to eight 2 KB units. Four hardened `cbc_slice` partitions each
hold four SEC-DED protected tag ways, the in-flight entries and a frame
allocator with eight size-class free lists. The `cbc_top` level routes two
lookup ports to the slices, stages payload between 256-bit AXI4-Stream ports
and a 256-bit AXI4 master on the NoC, and holds the AHB-Lite registers. The
design has 32 SRAMs: six in each slice and eight at the top.

![Top level after routing, the four slices beside the west-east spine](doc/images/cbc_top_routed.png)

The documents are in `doc/`: the plan, which is the specification with its
floorplan and clocking, the interface specification, the integration notes,
the design review, the protocol models, the verification plan and the flow.

## Targets and results

Stepping A is the frozen design with the revised slice interface and top
floorplan, from release 1.4 six install entries a slice in payload
dispatch, and from release 1.5 staging buffers that give a bank to their
reader first. Stepping B is stepping A's routed layout with ECO 1 in the
slice and ECO 2 at the top (`eco/README.rst`). Every layout, timing, drop,
power, bench, coverage and verdict figure below comes from release 1.5
(`runs/release_006.rst`, "Release 1.5 sign-off"), unless a row names another
run: the whole sign-off of both levels of both steppings in the project's
build after `make flow` (runs slice_signoff_015, top_signoff_012,
slice_b_signoff_005 and top_b_signoff_005), the project's checks (`make
project-checks`) and the drop with 1.2 mW a SRAM (`make ir-sram`). The tops
of both steppings were laid out again for the staging buffers
(`runs/top_route_022.rst`); the slices' databases are byte for byte those
of release 1.2. Figures that rest on the typical-only SRAM models are
estimates.

The following table gives the targets that sign-off judges.

| Target (specification) | Required | Stepping A | Stepping B |
|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +183.9 ps | +183.9 ps |
| Slice hold at FF | >= 0 | +12.6 ps | +12.6 ps |
| Slice static IR drop, VDD and VSS | <= 1% (the slice's share of 3%) | 0.541%, 0.514% | 0.541%, 0.512% |
| Slice DRC, LVS | no class beyond a stock block's | pass; five draws on these same databases in releases 1.0 to 1.2, 80 of 144 windows, and the default draw again in this release, no judged marker | pass; as stepping A |
| Slice verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top setup at SS, func and shift | >= 0 | +39.0 ps, +98.6 ps | +40.7 ps, +100.3 ps |
| Top hold at FF, TT and SS | >= 0 | +10.7, +17.4, +29.4 ps | +10.7, +17.4, +29.4 ps |
| Top static IR drop, VDD and VSS | <= 2% (the top's share of 3%) | 0.888%, 1.176% | 0.887%, 1.175% |
| Static IR drop of both levels together | <= 3% a rail, with 1.2 mW a SRAM | VDD 1.72%, VSS 2.10% (slice 0.541% and 0.514%, top 1.182% and 1.589%; `make ir-sram`, run ir_sram_006) | VDD 1.72%, VSS 2.10% (slice 0.541% and 0.512%, top 1.181% and 1.589%; `make ir-sram-b`, run ir_sram_007) |
| Top routing, LVS shorts and opens | none | 0, 0, 0 | 0, 0, 0 |
| Top DRC | no class beyond a stock block's | pass; three draws (the default and `--seed` 2 and 3), 373 of 1,066 windows, no judged marker | pass; as stepping A, 373 of 1,066 windows |
| Top LVS wells | every n-well tapped | open (`tool:` row); `make well-taps` passes | open (`tool:` row); `make well-taps` passes |
| Top slew, capacitance, port buffers | within the limits | pass | pass |
| Top verdict | SIGNOFF PASS | SIGNOFF OPEN (lvs wells only; 28 checks pass) | SIGNOFF OPEN (lvs wells only; 29 checks pass) |
| Clocks: core 800 MHz, `fab_clk` 400 MHz asynchronous to core, scan shift 100 MHz | as stated | 1.25 ns and 2.5 ns in func, both 10 ns in shift; the crossings between them pass | as stepping A |
| Port budgets: streams 500 ps, lookup 560 ps, NoC 625 ps, AHB-Lite 1.1 ns | no easier than stated, and met | `sdc` passes; worst port slack at SS in flat timing (setup, worst of inputs and outputs): streams +84.8 ps, lookup +43.3 ps, NoC +72.6 ps, AHB-Lite +751.7 ps; hold at FF +10.4 ps or more | `sdc` passes; streams +84.8 ps, lookup +43.3 ps, NoC +72.4 ps, AHB-Lite +692.6 ps; hold at FF +9.9 ps or more |
| Uncertainty | setup 38 ps, hold 8 ps | `sdc` passes in both modes, on both clocks | as stepping A |
| Frozen layout against stepping A | `[frozen]` judged | - | pass at both levels |
| ECO netlist equal to patched RTL | proved | - | both levels proved (`equiv` of both sign-offs) |
| Top own cells at synthesis | planned by unit (plan, section 5.4) | 43,110 | 43,188 |
| Outlines (frozen) | slice 119.016 x 119.340 um, top 400.896 x 250.560 um | met (die-area goals pass) | unchanged |
| Hit latency without contention | <= 11 cycles | 10 | 10 |
| Stream of one-beat one-unit misses to one slice, into free ways | 2 cycles a miss (interface specification, section 2.5) | 2.00 on every slice (`bench_free_way_miss_cycles`) | 2.00 |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | 32.00 and 32.00 |
| Misses of 1 to 4 beats into free ways with `stream_in` held by its ready; READ hits after a hold of `stream_out` | max(2, b) cycles a miss and a W beat every cycle; 32 bytes a cycle out (interface specification, section 2.5) | 2.00, 2.00, 2.83, 3.84 cycles a miss, W at 32.00 bytes a cycle; reads 32.00 after holds, two and four beats (`bench_staging_*`, latency run) | as stepping A |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.3% | 99.6% and 99.3% |
| Mutants caught, slice and top: all and control | >= 85% and >= 70% | slice 100% and 100%, top 96.7% and 95% (survivors 15 and 93, verification plan, section 8.2); seed 2: slice 93.3% and 100% on the release 1.4 bench (run mutants_s2_r14), top 96.7% and 100% on the release 1.5 bench (run mutants_s2_r15) | slice 100% and 100%, top 96.7% and 95% (survivors 15 and 93); seed 2: slice 93.3% and 100% on the release 1.4 bench, top 96.7% and 100% on the release 1.5 bench |

The following table gives the targets that the project's own checks and
benches measure, because sign-off does not.

| Target (specification) | Required | Stepping A | Stepping B | Check |
|---|---|---|---|---|
| Flat timing, SS setup and FF hold, func and shift | >= 0 | SS setup +43.3 ps (shift +72.0), FF hold +10.4 ps in both modes, with the scan input repeaters into the slices at SLVT (`runs/top_route_021.rst`, section 4) | SS setup +43.3 ps (shift +76.7), FF hold +9.9 ps in both modes | `make flat-timing`, `flat-timing-b` |
| SLVT share of the final cells, slice and top | <= 32% | 1.4% (478 of 33,694), 5.6% (3,647 of 64,596) | 1.4% (478 of 33,705), 5.6% (3,647 of 64,671) | `make floorplan-check-final`, `floorplan-check-b` |
| Slice lookup acceptance | one a cycle, less one a tag write | a lookup in 100% of the busiest slice's cycles not taken by a tag write (`slice_lookup_pct`) | 100% | workload run of sign-off's bench and `make test` |
| Class pop, and the split's added cycle | one frame every two cycles; a split adds one | 2 cycles, 1 cycle | 2 cycles, 1 cycle | `make alloc-cycles`, `alloc-cycles-b` (`runs/alloc_cycles_001.rst`) |
| Class head update after its link read | in the next cycle | 1 cycle; head-update paths +240.1 ps (class search) and +305.8 ps (class registers) at SS | 1 cycle; +182.4 ps and +305.8 ps | `alloc-cycles`; the slice views' ECO 1 provision report |
| Full scan, chain length | every flop but the reset synchronizers on a chain, <= 1,000 flops a chain | slice 8,082 of 8,082 scan flops on 9 chains (longest 898), top 15,281 of 15,281 on 53 (longest 950); every chain shifts | slice as A, top 15,289 of 15,289 (longest 953); every chain shifts | floorplan check, `make scan-shift`, `slice-b-scan-shift`, `top-b-scan-shift` |
| Clock gating | clock gates with a scan test enable | 112 clock gates in each slice and 170 at the top, each behind the clock gate wrapper with `scan_en` on its test enable (plan, section 7) | as stepping A | final netlists; sign-off times them (`slack`, gating) |
| Slice start utilization | 46% | 45.8% of the synthesized cells (plan, section 9); 56.2% placed, within 44 to 58% | stepping A's placement (`[frozen]`) | `make floorplan-check` |
| Channels between slices | <= 12 um | spine and channel 11.880 um | as stepping A | floorplan check |
| Port sides | streams, lookup west, NoC east, AHB-Lite north; slice pins facing the spine | 1,640 top ports on their edges, 295 slice ports on the south edge | as stepping A | floorplan check |
| Slice M6 left for the top | a third of the tracks | two bands of 19.904 um, 33.4% of the slice height | as stepping A | `make abstract-check`, `abstract-check-b` |
| Four-state reset | no control output unknown after reset | pass | pass | `make reset-xcheck`, `reset-xcheck-b` |
| Spine wires at any cut (routed) | <= 300 | 415 at x = 76.0 um, 89 at the centre (open; 386 in release 1.4, `runs/top_route_022.rst`) | 415 at x = 76.0 um (open) | `make spine-count-final`, `spine-count-b` |
| Band tracks in use | <= 70% | 65.8 to 74.6% (open on 5 of 8 bands) | as stepping A | as above |
| Every n-well tapped, merged GDS | a tap in each | 380 of 380 (slice), 2,872 of 2,872 (top) | as stepping A | `make well-taps`, `well-taps-b` |
| ECO gates, flops, instances moved | <= 150, <= 10, <= 1% | - | slice 22, 0, 0.03%; top 81, 8, 0.01% | `make slice-b-bounds`, `top-b-bounds` |
| ECO flops on existing clock leaves and scan chains | required | - | the ECO stage puts the 8 flops of ECO 2 on the clock leaf nets and scan chains of neighbouring flops (`eco/README.rst`); the frozen clock tree passes and every chain shifts | `frozen`, `top-b-scan-shift` |

## RTL freeze and outlines

RTL freeze was declared on `rtl/` as of commit 107ffd7. Since then the RTL
has changed only for reasons from reports: the serial register links with a
die-centre stage (spine count, run top_route_010), the arbiter's input
buffers (setup miss of top_signoff_004), two more top scan chains (chain
length), in release 1.4, six install entries a slice in payload
dispatch (a miss stream slower than the interface specification's rate,
run install_entries_001), and in release 1.5 a deferred-beat register in
each staging buffer, which gives its bank to the reader first (payload
below 32 bytes a cycle while `stream_in` runs ahead or after a hold of
`stream_out`, run staging_banks_001). The outlines stay frozen at 119.016 x 119.340 um
for the slice and 400.896 x 250.560 um for the top, and the locked limits carry them as
die-area goals.

## Status

Signed off: the slice of both steppings (SIGNOFF PASS).

Not signed off, with every miss listed in `signoff/pending`:
- The top of both steppings: SIGNOFF OPEN. Every other check passes,
  `levels` among them on the slice's PASS, and no other sign-off item is
  pending. The LVS wells item of the sign-off command counts 1,488 n-wells
  without a tap, all in the two copies of the east column, while the west
  copies with the same layout pass; it was run again on releases 1.1, 1.2,
  1.3 and on the new tops of releases 1.4 and 1.5, and named the same
  places. It stays open as a fault of the command (`tool:` row), and `make
  well-taps`, which reads the merged GDS flat, finds a tap in every one of
  its 2,872 n-wells.
- The spine carries 415 routed wires at its west end (x = 76.0 um) against
  300, 386 in release 1.4, and five of eight bands are 1.9 to 4.6 points
  over 70% beside the channel (`make spine-count-final`, run top_route_022).
  At the west end the spine and the four bands together are over their
  budget, so only fewer signals across that cut, a change of the plan, can
  close it. Three attempts on the release 1.2 layout are recorded for each
  (top_route_016, top_route_019, top_route_020); the last closed every band
  but raised the spine to 410 and was not taken into stepping A.
- ECO approval material: the fragmentation traces show best fit with 507
  allocation failures against stepping A's 502 on the same workload, and the
  AWQOS trace is built by the bench (eco/README.rst, section 4). Both ECOs
  await their approvals.
- Checks that sample: sign-off's DRC draws windows. On the slices, whose
  databases are those of release 1.2, five draws (the default and `--seed` 2
  to 5) cover 80 of the 144 windows. On the new tops of release 1.5 three
  draws (the default and `--seed` 2 and 3) cover 373 of the 1,066 windows at
  each stepping (runs drc_top_s2_r15 to drc_top_b_s3_r15). No draw found a
  judged marker, and the rest of each die (64 slice and 693 top windows) was
  not drawn. The top's DRC does not draw the pins of the SRAMs inside a
  slice copy, which the slice's own DRC checks. Stepping B's slice has eight
  markers of a rule that stock blocks break too (LIG.LISD.S.7) beside ECO
  1's two tie cells, which sign-off does not judge.
- Mutants: every reachable survivor of the draws has a check that fails on
  it; the three left in the draws cannot be reached (doc/verification.rst,
  section 8.2).
- Bench run time: the miss stream and staging checks lengthen the latency
  run to 99,541 cycles. Stepping A's twelve runs at the grade's 1.111 ns
  took 22.2 s of CPU time together at a load of 12 on this machine (the
  latency run 6.1 s), within the 40 s that sign-off advises. Stepping B's
  thirteen runs of its run list were not timed on the release 1.5 bench; on
  the release 1.4 bench they took 25.4 s at the same load.
- Rate checks without margin: the miss stream check and the staging checks
  of the latency run meet their limits exactly, so one lost cycle in 120
  misses fails them. The staging checks run the leads of the interface
  specification's input (36 to 64 cycles) and one seed; the split and
  clean-victim rows of its rates table are checked with one-beat packets,
  and with two-beat packets only by a probe (run staging_banks_001).
- Open points of the specification found while it was revised: the lookup
  rate formula of section 6.3 counts tag writes made while nothing waited,
  so it reads high in light traffic; the error weight of INJECT_HI_s and
  INJECT_LO_s is registered one cycle after the mask, so a tag write in the
  cycle after a mask write uses the new mask with the old weight; the bench
  does not cover host rules H6 and the two-port part of H3, nor the minimum
  reset width of section 1.2; an RTL comment in `cbc_top.sv` on valids held
  low while the clock is stopped holds only under that minimum width.
- Bench checks that hold at any core period: the rebuild hold and the end of
  a push run at the one clock phase that each check's first probe finds, so
  other phases of a period are not tried (`runs/phase_runs_001.rst`; on the
  release 1.5 bench, 825 of 825 runs pass, run phase_runs_003). A statistics
  read finds a missed carry only when it falls in the cycle after the low
  part wraps, which the runs hit for a 5-bit low part and are not likely to
  hit for 8 bits or more. The ready-pattern counts are printed and not
  judged.
- Stepping B's drop with 1.2 mW a SRAM (`make ir-sram-b`) is not part of
  `make signoff`; it ran by hand on the release 1.5 databases (run
  ir_sram_007).
- Released steppings: `make flow` builds the tops of release 1.5. `make
  release-flow` rebuilds a release's databases in a clone of the commit that
  holds its last layout change and compares 180 files with its checksums:
  release 1.2 from 25ebb3a (`runs/release_1.2.sha256`, passed in 7 minutes)
  and, with `RELEASE=1.4` and `RELEASE=1.5`, release 1.4 from e4441d4
  (`runs/release_1.4.sha256`) and release 1.5 from b2b9152
  (`runs/release_1.5.sha256`), which passed in 8 and 7 minutes on the
  release 1.5 tree (runs release_flow_14b and release_flow_15). GDS files
  are not compared, because they carry time stamps.

## Releases

Each release is named by the commit on which its `make signoff` ran and by
the title of its record in `runs/`. The tags `v1.0` and `v1.1` are kept on
the commits that carry each release's documents, but a clone need not hold
them, so the table names the commits.

| Release | `make signoff` on commit | Record | Outcome |
|---|---|---|---|
| 1.0 | 259601c | `runs/release_001.rst`, "Release 1.0 sign-off from a clean checkout" | slices SIGNOFF PASS, tops SIGNOFF OPEN (wells row); flat timing of stepping B not run |
| 1.1 | 8debcee | `runs/release_002.rst`, "Release 1.1 sign-off from a clean checkout" | slices SIGNOFF PASS, tops SIGNOFF OPEN (wells row); every project check passes or is open in `signoff/pending` |
| 1.2 | 25ebb3a | `runs/release_003.rst`, "Release 1.2 sign-off from a clean checkout" | slices SIGNOFF PASS, tops SIGNOFF OPEN (wells row); every project check passes or is open in `signoff/pending`; `--release`: `cbc_slice_b` PASS, `cbc_top_b` FAIL on the wells row |
| 1.3 | 25ebb3a; function checks on aabb845 | `runs/release_004.rst`, "Release 1.3 bench checks from a clean checkout" | databases byte for byte release 1.2's; design, bench, coverage, mutants and gatesim pass at every level of both steppings; release 1.2's verdicts stand |
| 1.4 | whole sign-offs level by level: slices on 8012e5f, tops on e4441d4; after the merge, 84f82d9 from a clean checkout | `runs/release_005.rst`, "Release 1.4 sign-off" | six install entries a slice, tops laid out again; slices SIGNOFF PASS, tops SIGNOFF OPEN (wells row); every project check passes or is open in `signoff/pending`; the clean checkout gives the same verdicts and figures; `--release` on stepping B: slice PASS, top FAIL on the wells row |
| 1.5 | whole sign-offs level by level: slice on c71f37c, top and both levels of stepping B on 94780a7; 4315c72 from a clean checkout | `runs/release_006.rst`, "Release 1.5 sign-off" | staging buffers that give a bank to their reader first, tops laid out again; slices SIGNOFF PASS, tops SIGNOFF OPEN (wells row); every project check passes or is open in `signoff/pending`; the clean checkout gives the same verdicts and figures |

Release 1.5 gives each staging buffer a deferred-beat register, so that its
reader has the bank first and payload moves 32 bytes a cycle each way
whatever the phase of `stream_in` and `stream_out` (design review, DR-22;
run staging_banks_001). The latency run checks miss streams of one to four
beats with `stream_in` held by its ready and READ hits after a hold of
`stream_out` on every slice, and the interface specification, section 2.5,
states its rates for packets of one or two beats and the rate of longer
packets. The tops of both steppings were laid out again from synthesis with
the same floorplan and settings (`runs/top_route_022.rst`), and the slices'
databases are byte for byte release 1.2's. The top's ECO stage and
stepping B's ECO 2 stage ran on the new layout as they are, so no ECO
script or patch of release 1.4 is left without use. Each level was signed
off by a whole run with `--record` in the project's build. The slices were
signed off again because their bench holds the top's RTL. `make signoff` of
commit 4315c72 from a clean checkout with an empty build folder (110
minutes) gave the same verdicts, with every recorded figure equal.

Release 1.4 gives payload dispatch six install entries a slice, sized from
their loop (plan, section 5.2), so that a stream of one-unit misses of one
beat to one slice runs at the two cycles a miss of the interface
specification, section 2.5, where four entries gave 2.35. The latency run
checks the stream on every slice. The tops of both steppings were laid out
again from synthesis with the same floorplan and settings. The top flow now
keeps the port nets from its repairs and moves the scan input repeaters into
the slices to SLVT, and the ECO 2 stage puts back a port buffer that the
splice removed. The slices' databases are byte for byte release 1.2's, and
`make release-flow` rebuilds release 1.2 from its commit. The interface
specification and the plan also state the minimum reset width, host rules
H3 and H6, when the ring and region registers may be written, and the open
points of their sections 2.4 to 6.4. Each level was signed off by a whole
run with `--record` in the project's build. After the merge, `make signoff`
of commit 84f82d9 from a clean checkout with an empty build folder (127
minutes) gave the same verdicts, with every recorded figure equal, and the
four DRC seed draws, the seed-2 mutant draws and `make phase-runs` ran on
the release databases and bench (record, section 6).

Release 1.3 changes no RTL, constraint or layout stage and fixes the bench
for the 900 MHz grade of stepping B, which will run it unchanged at
1.111 ns. The rebuild hold and the end of a push no longer depend on the
phase of the core clock against the fabric clock, and `make phase-runs`
passes every run of both steppings at eleven core periods from 1.100 to
1.250 ns, from the default, all-ones and a random starting state (825 runs,
`runs/phase_runs_001.rst`). Statistics counters are read during
traffic against bounds from the ports, with the interface specification's
rule for such reads (section 6.3), and a monitor counts the ready patterns
of the four ready inputs that the grade registers (verification plan, section
2.2). Its function checks ran on the release 1.2 databases, which `make
flow` found up to date, and no whole sign-off ran.

Release 1.2 changes no RTL, floorplan, pin, macro, grid or clock tree. Its
databases are byte for byte those of releases 1.0 and 1.1, and its GDS files
equal them in every shape. It adds checks for the last reachable mutant
survivors, with the interface specification's sentences that they check
(miss latency, write burst order, the zero bits of REBUILD_s and
INJECT_GO_s), stepping B's drop with 1.2 mW a SRAM and remaining DRC draws,
and the timing profile of the final databases
(`runs/timing_profile_001.rst`). `signoff run --release` on stepping B gives SIGNOFF PASS for `cbc_slice_b` and SIGNOFF FAIL for `cbc_top_b`, whose one open item, the wells row, fails under the release bars, so release 1.2 goes out with the top not signed off. The hand-off views are those of
release 1.0 (doc/integration.rst, section 8). Release 1.1 added the
project's checks to `make signoff` (`runs/release_002.rst`).

## Building and testing

The test command, run by CI (`.ci/run`), is:

    make check

It runs the sign-off's function checks (`lock`, `design`, `bench`,
`mutants`, `coverage`) at both levels, the layout flow of the slice to its
views and of the top to placement, equivalence of the slice netlist, the early sign-off of
both levels, the floorplan and scan checks, the four-state reset check and
the scan shift. Other targets:

| Target | Result |
|---|---|
| `make test` | every testbench run (`tests/cases/runs.txt`) |
| `make model` | both Murphi models (needs `rumur`) |
| `make flow` | every level of both steppings to its layout, views and GDS |
| `make signoff` | `make flow`, then the full sign-off of the slice and the top of stepping A, then of stepping B, then `make project-checks` and `make ir-sram`; fails if any of them fails |
| `make ir-sram` | power and static drop of stepping A with 1.2 mW added to every SRAM (after `make signoff`'s slice run) |
| `make ir-sram-b` | the same for stepping B, outside `make signoff` |
| `make project-checks` | the project's checks of both steppings (`flow/signoff_checks.mk`), each run after any failure, with a summary in `build/checks/project/` |
| `make handoff`, `make handoff-b` | the hand-off views of each stepping (doc/integration.rst, section 8) |
| `make release-flow` | release 1.2's databases rebuilt from its sign-off commit and compared with `runs/release_1.2.sha256`; `RELEASE=1.4` and `RELEASE=1.5` do the same for releases 1.4 and 1.5 (`runs/release_1.4.sha256`, `runs/release_1.5.sha256`) |
| `make spine-count` | spine and band wire counts of the globally routed top |
| `make stepping-b-sources`, `make stepping-b-test` | stepping B's sources from the patches in `eco/`, and its bench |
| `make flat-timing` | timing of the routed top with every slice copy flat |
| `make timing-profile` | worst paths and endpoint groups of the final databases, also at a core period of 1111 ps (`runs/timing_profile_001.rst`); `PROFILE_BUILD` may name a release build |
| `make phase-runs` | every run of both steppings' run lists at eleven core periods from 1.100 to 1.250 ns and three starting states (`runs/phase_runs_001.rst`), outside CI |
| `make scan-shift`, `make reset-xcheck` | the project's scan and reset checks |
| `make alloc-cycles` | the frame allocator's pop, split and head-update cycles (unit bench) |
| `make floorplan-check`, `make floorplan-check-final` | floorplan, Vt and scan targets of the placed and the final databases |
| `make well-taps` | every n-well of each level's merged GDS holds a tap |
| `make pictures`, `make routed-pictures` | layout pictures in `doc/images/` |

`build/` holds every result and may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff/`). Synthesis, layout, simulation and equivalence tools
and their versions are listed in `tools/README.rst`, which also gives the
tool that runs each step. KLayout merges the GDS and OpenROAD draws the
pictures. `scripts/install_deps.sh` installs the distribution packages that
the build uses.
