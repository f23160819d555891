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
floorplan. Stepping B is stepping A's routed layout with ECO 1 in the slice
and ECO 2 at the top (`eco/README.rst`). Every sign-off figure below comes
from one `make signoff` on a clean checkout of commit 259601c, recorded in
`runs/release_001.rst` (runs slice_signoff_011, top_signoff_007,
slice_b_signoff_001 and top_b_signoff_001). Its layouts are byte for byte
those of runs top_route_018 and eco_003. Flat timing is run flat_007 on the
same databases, the spine counts come from `make spine-count` on them, and
bench figures are from `make test` and `make stepping-b-test`. Figures that
rest on the typical-only SRAM models are estimates.

| Target (specification) | Required | Stepping A | Stepping B |
|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +183.9 ps | +183.9 ps |
| Slice hold at FF | >= 0 | +12.6 ps | +12.6 ps |
| Slice static IR drop | <= 1% | 0.54% | 0.54% |
| Slice DRC, LVS | no class beyond a stock block's | pass (36 of 144 windows) | pass (36 of 144 windows) |
| Slice verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top setup at SS, func and shift | >= 0 | +4.7 ps, +86.7 ps | +4.7 ps, +86.7 ps |
| Top hold at FF, TT and SS | >= 0 | +10.5, +15.2, +26.8 ps | +9.3, +15.2, +26.8 ps |
| Top static IR drop | <= 2% | 1.15% | 1.14% |
| Top routing, LVS shorts and opens | none | 0, 0, 0 | 0, 0, 0 |
| Top DRC | no class beyond a stock block's | pass (214 of 1,066 windows) | pass (214 of 1,066 windows) |
| Top LVS wells | every n-well tapped | open (`tool:` row); `make well-taps` passes | open (`tool:` row); `make well-taps` passes |
| Top slew, capacitance, port buffers | within the limits | pass | pass |
| Top verdict | SIGNOFF PASS | SIGNOFF OPEN (lvs wells only) | SIGNOFF OPEN (lvs wells only) |
| Frozen layout against stepping A | `[frozen]` judged | - | pass at both levels |
| Flat timing, SS setup and FF hold, func and shift | >= 0 | +23.8 ps and +8.5 ps, every corner and mode (flat_007) | not run |
| Spine wires at any cut (routed) | <= 300 | 388 at x = 76.0 um, 82 at the centre (open) | as stepping A |
| Band tracks in use | <= 70% | 66.8 to 76.8% (open on 6 of 8 bands) | as stepping A |
| Top global route | no overflow | 0 (top_route_018) | - |
| ECO gates, flops, instances moved | <= 150, <= 10, <= 1% | - | slice 22, 0, 0.03%; top 81, 8, 0.01% (eco_003) |
| ECO netlist equal to patched RTL | proved | - | both levels proved (eco_003, `equiv` of both sign-offs) |
| Top own cells at synthesis | planned by unit (plan, section 5.4) | 40,171 | 40,282 |
| Outlines (frozen) | slice 119.016 x 119.340 um, top 400.896 x 250.560 um | met (die-area goals pass) | unchanged |
| Scan chain length | <= 1,000 flops | slice 898, top 897 | slice 898, top 898 |
| Hit latency without contention | <= 11 cycles | 10 | 10 |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | 32.00 and 32.00 |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.3% | 99.6% and 99.3% |
| Mutants caught, slice and top: all and control | >= 85% and >= 70% | slice 100% and 95%, top 96.7% and 95% | slice 100% and 90%, top 93.3% and 95% |

Release 1.0 is the tag `v1.0`. Its commit differs from 259601c only in
records, documents and the wording of project rows in `signoff/pending`, so
that its `make signoff` rebuilds the same layouts. `signoff run --release`
on stepping B, recorded in `runs/release_001.rst`, gives SIGNOFF PASS for
`cbc_slice_b` and SIGNOFF FAIL for `cbc_top_b`, whose one open item, the
wells row, fails under the release bars. Release 1.0 therefore goes out with
the top not signed off. The hand-off views of both steppings (`make handoff`,
`make handoff-b`) were built and checked from the same databases.

## RTL freeze and outlines

RTL freeze was declared on `rtl/` as of commit 107ffd7. Since then the RTL
has changed only for reasons from reports: the serial register links with a
die-centre stage (spine count, run top_route_010), the arbiter's input
buffers (setup miss of top_signoff_004) and two more top scan chains (chain
length). The outlines stay frozen at 119.016 x 119.340 um for the slice and
400.896 x 250.560 um for the top, and the locked limits carry them as
die-area goals.

## Status

Signed off: the slice of both steppings (SIGNOFF PASS).

Not signed off, with every miss listed in `signoff/pending`:
- The top of both steppings: SIGNOFF OPEN. Every other check passes (28 at
  stepping A, 29 at stepping B with `frozen`), `levels` among them on the
  slice's PASS, and no other sign-off item is pending. The LVS wells item of
  the sign-off command counts 1,488 n-wells without a tap, all in the two copies of the
  east column, while the west copies with the same layout pass. It stays
  open as a fault of the command (`tool:` row), and `make well-taps`, which
  reads the merged GDS flat, finds a tap in every one of its 2,872 n-wells.
- The spine carries 388 routed wires at its west end (x = 76.0 um) against
  300, and six of eight bands are 0.7 to 6.8 points over 70% beside the
  channel (`make spine-count`). At the west end the spine and the four bands
  together are over their budget, so only fewer signals across that cut, a
  change of the plan, can close it. Three attempts are recorded for each
  (top_route_016, top_route_019, top_route_020); the last closed every band
  but raised the spine to 410 and was not taken into stepping A.
- ECO approval material: the fragmentation traces show best fit with 507
  allocation failures against stepping A's 502 on the same workload, and
  the AWQOS trace is built by the bench (eco/README.rst, section 4). Both
  ECOs await their approvals.
- Checks that sample: DRC runs on the sign-off's drawn windows only (a
  quarter of the slice, a fifth of the top), and the top's DRC does not draw
  the pins of the SRAMs inside a slice copy, which the slice's own DRC
  checks.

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
| `make signoff` | `make flow`, then the full sign-off of the slice and the top of stepping A, then of stepping B |
| `make handoff`, `make handoff-b` | the hand-off views of each stepping (doc/integration.rst, section 8) |
| `make spine-count` | spine and band wire counts of the globally routed top |
| `make stepping-b-sources`, `make stepping-b-test` | stepping B's sources from the patches in `eco/`, and its bench |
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
