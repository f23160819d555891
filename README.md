# Kippen-CBC

Kippen-CBC is a compressed block cache controller for a storage DPU, built on
ASAP7 for 800 MHz. It caches 16 KB host blocks in DRAM after compression, in
frames of one to eight 2 KB units. Four hardened `cbc_slice` partitions each
hold four SEC-DED protected tag ways, the in-flight entries and a frame
allocator with eight size-class free lists. The `cbc_top` level routes two
lookup ports to the slices, stages payload between 256-bit AXI4-Stream ports
and a 256-bit AXI4 master on the NoC, and holds the AHB-Lite registers. The
design has 32 SRAMs: six in each slice and eight at the top.

![Top level after placement, the four slices beside the west-east spine](doc/images/cbc_top_placed.png)

The documents are in `doc/`: the plan, which is the specification with its
floorplan and clocking, the interface specification, the integration notes,
the design review, the protocol models, the verification plan and the flow.

## Targets and results

The figures below come from commit cde2173. Sign-off figures are from
`signoff run`, flow figures are the layout flow's own estimates, and bench
figures are from `make test`. Each run is recorded in `runs/`
(`runs/runs.csv` and a record for each run that decided something).
Figures that rest on the typical-only SRAM models are estimates.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +211.5 ps (sign-off) | slice_signoff_003 |
| Slice hold at FF | >= 0 | +10.9 ps (sign-off) | slice_signoff_003 |
| Slice static IR drop | <= 1% (3% shared out) | 0.93% VDD, 0.90% VSS | slice_signoff_003 |
| Slice clock latency, skew at SS | - | 238 ps, 17 ps | slice_signoff_003 |
| Slice DRC, LVS | no class beyond a stock block's | pass, pass | slice_signoff_003 |
| Slice cells at synthesis, `IN_FLIGHT_ENTRIES` = 12 | about 22,000 | 20,257 | slice_signoff_003 |
| Slice outline at 46% start utilization | - | 124.200 x 109.620 um | slice_005 |
| Top placed setup at SS | >= -62 ps | +78.3 ps | top_place_002, rerun at cde2173 |
| Top own cells at synthesis | about 16,000 | 45,019 (15,586 registers) | top_place_002 |
| Top outline | 1.6:1 | 369.792 x 231.120 um | top_place_002 |
| Channels between slices | <= 12 um | 11.88 um | top_place_002 |
| Spine wires at any cut | <= 300 | 927 (open) | top_place_002, rerun at cde2173 |
| Top global route | no overflow | 12,165 tracks over (open) | top_route_001 |
| SLVT share | <= 32% | slice 1.2%, top 7.3% | ci-flow at cde2173 |
| Scan chain length | <= 1,000 flops | slice 939, top 912 | `make scan-shift` |
| Hit latency without contention | <= 11 cycles | 10 | `make test` |
| Slice lookup rate | one a cycle less tag writes | 100.00% | `make test` |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | `make test` |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.3% | cov1 |
| Mutants caught, slice: all and control | >= 85% and >= 70% | 90% and 85% | slice_signoff_003 |
| Mutants caught, top: all and control | >= 85% and >= 70% | 96.7% and 95% | mutants_002 |

## Status

Closed:
- The RTL at full size, the reference model, the self-checking testbench
  (11 runs, about 10 s) and the two Murphi models.
- The slice from RTL to GDS and its hand-off views: `SIGNOFF PASS` at
  both modes, every check (run slice_signoff_003, excerpt in `runs/`).
- The top placed at full size within the placement target, with the
  floorplan and scan checks passing except the spine wire count.
- Scan shift through every chain of the routed slice and the placed top,
  and the four-state reset check on the RTL.

Open, each listed in `signoff/pending` where a check judges it:
- The spine: 927 wires at the worst cut against 300, and the top's global
  route stops on overflow there. The lookup router is too large to sit at
  the die centre as planned, so its buses run along the spine
  (run top_route_001). The fix is an RTL change to the router.
- The top has no routed database, GDS or sign-off beyond the early run, so
  flat timing across the levels (`make flat-timing`) has not run either.
- Top own cell count: 2.8 times the plan's 16,000, mostly payload staging,
  dispatch and router registers.
- RTL freeze is not declared, because the spine needs an RTL change.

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
| `make flow` | every level to its layout, views and GDS (the top stops at global route) |
| `make signoff` | `make flow`, then the full sign-off of the slice and the top |
| `make flat-timing` | timing of the routed top with every slice copy flat |
| `make scan-shift`, `make reset-xcheck` | the project's scan and reset checks |
| `make pictures` | layout pictures in `doc/images/` |

`build/` holds every result and may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff/`). Synthesis, layout, simulation and equivalence tools
and their versions are listed in `tools/README.rst`, which also gives the
tool that runs each step. KLayout merges the GDS and OpenROAD draws the
pictures. `scripts/install_deps.sh` installs the distribution packages that
the build uses.
