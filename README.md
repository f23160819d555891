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

The slice figures come from sign-off run slice_signoff_006 on commit
4770159, whose slice netlist is that of commit 12ff7b1 (the later commits
change no slice source). The top figures come from commit 57adf24 (layout run
top_route_010, sign-off run top_signoff_004). Sign-off figures are from
`signoff run`, flow figures are the layout flow's own estimates, and bench
figures are from `make test`. Each run is recorded in `runs/`
(`runs/runs.csv` and a record for each run that decided something). Figures
that rest on the typical-only SRAM models are estimates.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +203.1 ps (sign-off) | slice_signoff_006 |
| Slice hold at FF | >= 0 | +10.0 ps (sign-off) | slice_signoff_006 |
| Slice static IR drop | <= 1% (3% shared out) | 0.74% VDD, 0.75% VSS | slice_signoff_006 |
| Slice clock latency, skew at SS | - | 236 ps, 18 ps | slice_signoff_006 |
| Slice DRC, LVS | no class beyond a stock block's | 2 V1.S.3 markers (open), pass | slice_signoff_006 |
| Slice cells at synthesis, `IN_FLIGHT_ENTRIES` = 12 | about 22,000 | 22,057 | slice_signoff_006 |
| Slice outline at 46% start utilization (frozen) | - | 119.016 x 119.340 um | slice_signoff_006 |
| Top setup at SS | >= 0 | -22.4 ps, 1 endpoint (open) | top_signoff_004 |
| Top hold at SS, TT and FF | >= 0 | -19.5 ps at FF, -15.2 ps at SS, 2 to 3 endpoints (open) | top_signoff_004 |
| Top static IR drop | <= 2% (3% shared out) | 0.99% VDD, 0.92% VSS | top_signoff_004 |
| Top routing | no violation | 15,567 router markers (open) | top_route_010 |
| Top slew and capacitance | within the libraries' limits | 198 slew pins at SS (worst 920 ps), 1 capacitance pin (open) | top_signoff_004 |
| Flat timing, SS setup and FF hold, func and shift | >= 0 | -16.8 ps (func setup) and -2.8 ps (open); shift setup +21.1 ps | flat_005 |
| Top own cells at synthesis | about 16,000 | 38,335 (13,469 registers) | top_signoff_004 |
| Top outline (frozen) | 1.6:1 | 400.896 x 250.560 um | top_route_010 |
| Channels between slices | <= 12 um | 11.88 um | top_route_010 |
| Spine wires at any cut | <= 300 | 406 to 941 (open) | top_route_010 |
| Top global route | no overflow | 1 track (open) | top_route_010 |
| SLVT share | <= 32% | slice 2.1%, top 5.0% | top_route_010 |
| Scan chain length | <= 1,000 flops | slice 893, top 956 | `make scan-shift` |
| Hit latency without contention | <= 11 cycles | 10 | `make test` |
| Slice lookup rate | one a cycle less tag writes | 100.00% | `make test` |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | `make test` |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.3% | top_signoff_004 |
| Mutants caught, slice: all and control | >= 85% and >= 70% | 90% and 90% | slice_signoff_006 |
| Mutants caught, top: all and control | >= 85% and >= 70% | 96.7% and 95% | top_signoff_004 |

## RTL freeze

RTL freeze is declared on `rtl/` as of commit 107ffd7: since commit 12ff7b1
only the two reset modules of `rtl/common`, which the slice does not use,
and `cbc_top` have changed. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit.
The frozen outlines, which can join the limits, are:

| Level | Die (width x height) | Core (width x height) | Area | Derived from |
|---|---|---|---|---|
| `cbc_slice` | 119.016 x 119.340 um | 119.016 x 119.340 um, 442 rows | 14,203.4 um2 | 46% start utilization of the synthesized cells (45.8% at 22,057 cells) |
| `cbc_top` | 400.896 x 250.560 um | 400.896 x 250.560 um | 100,448.5 um2 | the four slices 2x2 with an 11.88 um spine and channel, at 1.6:1 |

Die and core coincide at both levels: the rows fill the die, and the
supply reaches them from the grid above. The top's routing is still open
(below); its remedy is physical first, with the slice interfaces spread
over more of the die or their wires led round the die centre, and an RTL
change for it would come with the router's report as its reason.

## Status

Closed:
- The RTL at full size, the reference model, the self-checking testbench
  (11 runs, about 10 s) and the two Murphi models.
- The slice from RTL to GDS and its hand-off views (LEF, Liberty for SS, TT
  and FF, each written in a session of its own), with every sign-off check
  passing at both modes except two DRC markers (run slice_signoff_006,
  excerpt in `runs/`).
- The top from RTL to a routed database, an ECO stage on it and GDS (run
  top_route_010), its full sign-off at both modes (run top_signoff_004,
  excerpt in `runs/`), flat timing across both levels (`make flat-timing`,
  run flat_005), scan shift through all 51 top chains and the 9 slice
  chains of the final netlists, and the four-state reset check.
- Crossings, gate simulations from random starts, equivalence, coverage,
  mutants, IR drop and the constraint checks pass at the top.

Open, each listed in `signoff/pending` where a check judges it:
- The top's detailed route leaves 15,567 markers after the ECO stage, most
  over the west quarter of the east slices, where their pin clusters meet
  the spine, and in the spine there; the spine carries up to 941 wires at
  a cut against the plan's 300 (runs top_route_009 and top_route_010). The
  routing, DRC, LVS and parasitics checks of the top do not pass on them, and the
  layout tool names the wires over the blocks, most over `u_slice1`, as
  the cause.
- Timing at the top misses by tens of picoseconds: setup on the command
  arbiter's grant loop through the slices, and hold on scan paths into the
  payload dispatch, one of them on a net that the router left open; about
  200 pins break the slew limit on nets through the unfinished regions.
- Two V1.S.3 markers in the slice, between via cuts that the router put on
  pins of neighbouring rows.
- Sign-off's LVS well item counts 1,516 n-wells without a tap, all in the
  two slice copies mirrored in x (`u_slice1`, `u_slice3`), while the copies
  in R0 and MX, with the same layout, pass. Read flat through every
  instance in its orientation, every n-well of the merged GDS holds a tap
  (`make well-taps`, which fails when the slice's taps are dropped). The
  item stays open as a fault of the sign-off command (a `tool:` row in
  `signoff/pending`), and the project's check stands in for it.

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
| `make test` | every testbench run (`tb/runs.txt`) |
| `make model` | both Murphi models (needs `rumur`) |
| `make flow` | every level to its layout, views and GDS |
| `make signoff` | `make flow`, then the full sign-off of the slice and the top |
| `make flat-timing` | timing of the routed top with every slice copy flat |
| `make scan-shift`, `make reset-xcheck` | the project's scan and reset checks |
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
