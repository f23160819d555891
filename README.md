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

The slice figures come from commit 12ff7b1 and the top figures from commit
a0a7bb7; the commits between them change no source of the slice. Sign-off
figures are from `signoff run`, flow figures are the layout flow's own
estimates, and bench figures are from `make test`. Each run is recorded in
`runs/` (`runs/runs.csv` and a record for each run that decided something).
Figures that rest on the typical-only SRAM models are estimates.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +203.1 ps (sign-off) | slice_signoff_005 |
| Slice hold at FF | >= 0 | +10.0 ps (sign-off) | slice_signoff_005 |
| Slice static IR drop | <= 1% (3% shared out) | 0.74% VDD, 0.75% VSS | slice_signoff_005 |
| Slice clock latency, skew at SS | - | 236 ps, 18 ps | slice_signoff_005 |
| Slice DRC, LVS | no class beyond a stock block's | 2 V1.S.3 markers (open), pass | slice_signoff_005 |
| Slice cells at synthesis, `IN_FLIGHT_ENTRIES` = 12 | about 22,000 | 22,057 | slice_signoff_005 |
| Slice outline at 46% start utilization | - | 119.016 x 119.340 um | slice_signoff_005 |
| Top setup at SS | >= 0 | -21.7 ps, 2 endpoints (open) | top_signoff_002 |
| Top hold at FF | >= 0 | -12.3 ps, 2 endpoints (open) | top_signoff_002 |
| Top static IR drop | <= 2% (3% shared out) | 0.95% VDD, 0.97% VSS | top_signoff_002 |
| Top routing | no violation | 16,877 router violations (open) | top_route_004 |
| Flat timing, func, SS setup and FF hold | >= 0 | -140.5 ps (reset ports) and -4.4 ps (open) | flat_002 |
| Top own cells at synthesis | about 16,000 | 38,584 (13,468 registers) | top_route_004 |
| Top outline | 1.6:1 | 400.896 x 250.560 um | top_route_004 |
| Channels between slices | <= 12 um | 11.88 um | top_route_004 |
| Spine wires at any cut | <= 300 | 413 to 774 (open) | top_route_004 |
| Top global route | no overflow | 0 | top_route_004 |
| SLVT share | <= 32% | slice 2.1%, top 7.4% | top_route_004 |
| Scan chain length | <= 1,000 flops | slice 893, top 956 | `make scan-shift` |
| Hit latency without contention | <= 11 cycles | 10 | `make test` |
| Slice lookup rate | one a cycle less tag writes | 100.00% | `make test` |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | `make test` |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.1% | top_signoff_002 |
| Mutants caught, slice: all and control | >= 85% and >= 70% | 90% and 90% | slice_signoff_005 |
| Mutants caught, top: all and control | >= 85% and >= 70% | 96.7% and 95% | top_signoff_002 |

## Status

Closed:
- The RTL at full size, the reference model, the self-checking testbench
  (11 runs, about 10 s) and the two Murphi models.
- The slice from RTL to GDS and its hand-off views, with every sign-off
  check passing at both modes except two DRC markers
  (run slice_signoff_005, excerpt in `runs/`).
- The top from RTL to a routed database and GDS (run top_route_004), its
  full sign-off run (run top_signoff_002, excerpt in `runs/`), flat timing
  across both levels (`make flat-timing`, run flat_002), scan shift through
  all 51 top chains and the 9 slice chains of the final netlists, and the
  four-state reset check.

Open, each listed in `signoff/pending` where a check judges it:
- The top's detailed route leaves 16,877 violations, most in the spine and
  among the slice pin clusters at the die centre, where the spine carries up
  to 774 wires against the plan's 300 (runs top_route_002 and
  top_route_004). The routing, DRC, LVS and parasitics checks of the top
  fail on them.
- Timing at the top misses by tens of picoseconds on routes that detour
  round the full spine, and flat timing finds the reset ports' paths into
  the far slices 140 ps over their one-period bound.
- Two V1.S.3 markers in the slice, between via cuts that the router put on
  pins of neighbouring rows.
- The synchronized core reset asserts asynchronously into clock gate
  enables (sign-off crossings); a synchronous assertion for the logic is
  the fix, an RTL change.
- RTL freeze is not declared and the outlines are not frozen, because the
  spine count, the reset assertion and the reset ports' timing still call
  for RTL work (design review rows CR-1 to CR-3).

## Building and testing

The test command, run by CI (`.ci/run`), is:

    make check

It runs the sign-off's function checks (`lock`, `design`, `bench`,
`mutants`, `coverage`) at both levels, the layout flow of the slice to its views and of the
top to placement, equivalence of the slice netlist, the early sign-off of
both levels, the floorplan and scan checks, the four-state reset check and
the scan shift. Other targets:

| Target | Result |
|---|---|
| `make test` | every testbench run (`tb/runs.txt`) |
| `make model` | both Murphi models (needs `rumur`) |
| `make flow` | every level to its layout, views and GDS |
| `make signoff` | `make flow`, then the full sign-off of the slice and the top |
| `make flat-timing` | timing of the routed top with every slice copy flat |
| `make scan-shift`, `make reset-xcheck` | the project's scan and reset checks |
| `make pictures`, `make routed-pictures` | layout pictures in `doc/images/` |

`build/` holds every result and may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff/`). Synthesis, layout, simulation and equivalence tools
and their versions are listed in `tools/README.rst`, which also gives the
tool that runs each step. KLayout merges the GDS and OpenROAD draws the
pictures. `scripts/install_deps.sh` installs the distribution packages that
the build uses.
