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
floorplan. The slice figures come from sign-off run slice_signoff_010
(commit c77d064, slice sources of cb9cec9, layout slice_route_004), whose
result the same slice gave again in the build of top_signoff_005. The top
figures come from sign-off run top_signoff_005 on commit 4696ee7 (layout
top_route_018) and flat timing run flat_007. Stepping B figures come from
the ECO stage runs eco_001 (ECO 1 on the slice of slice_route_004) and
eco_002 (ECO 2 on the top of top_route_018). Sign-off figures are from
`signoff run`, flow figures are the layout flow's own estimates, and bench
figures are from `make test`. Each run is recorded in `runs/`. Figures that
rest on the typical-only SRAM models are estimates.

| Target (specification) | Required | Stepping A | Run | Stepping B | Run |
|---|---|---|---|---|---|
| Slice setup at SS, 1.25 ns, 5% OCV | >= 0 | +183.9 ps | slice_signoff_010 | +183.9 ps (sign-off slack only) | eco_001 |
| Slice hold at FF | >= 0 | +12.6 ps | slice_signoff_010 | +12.6 ps (sign-off slack only) | eco_001 |
| Slice static IR drop | <= 1% | 0.54% | slice_signoff_010 | not run | - |
| Slice DRC, LVS | no class beyond a stock block's | pass (sampled windows) | slice_signoff_010 | drc pass, lvs not run | eco_001 |
| Slice verdict | SIGNOFF PASS | SIGNOFF PASS | slice_signoff_010 | not signed off (partial run) | eco_001 |
| Top setup at SS, func and shift | >= 0 | +4.7 ps, +86.7 ps | top_signoff_005 | +12.7 ps (flow) | eco_002 |
| Top hold at FF, TT and SS | >= 0 | +10.5, +15.2, +26.8 ps | top_signoff_005 | +8.2 ps at FF (flow) | eco_002 |
| Top static IR drop | <= 2% | 1.15% | top_signoff_005 | not run | - |
| Top routing, LVS shorts and opens | none | 0, 0, 0 | top_signoff_005 | 0 router markers | eco_002 |
| Top DRC | no class beyond a stock block's | 1,900 M4.W.3 (open) | top_signoff_005 | not run | - |
| Top LVS wells | every n-well tapped | open (`tool:` row); `make well-taps` passes | top_signoff_005 | not run | - |
| Top slew, capacitance | within the libraries' limits | pass | top_signoff_005 | not run | - |
| Top verdict | SIGNOFF PASS | not signed off: drc and lvs open, record failed on old figures | top_signoff_005 | not signed off | - |
| Flat timing, SS setup and FF hold, func and shift | >= 0 | +23.8 ps and +8.5 ps, every corner and mode | flat_007 | not run | - |
| Spine wires at any cut (routed) | <= 300 | 381 at x = 76.0 um, 82 at the centre (open) | top_route_018 | - | - |
| Band tracks in use | <= 70% | 66.8 to 76.5% (open on 6 of 8 bands) | top_route_018 | - | - |
| Top global route | no overflow | 0 | top_route_018 | - | - |
| ECO gates, flops, instances moved | <= 150, <= 10, <= 1% | - | - | slice 22, 0, 0.03%; top 81, 8, 0.01% | eco_001, eco_002 |
| ECO netlist equal to patched RTL | proved | - | - | both levels proved | eco_001, eco_002 |
| Top own cells at synthesis | planned by unit (plan, section 5.4) | 40,171 | top_signoff_005 | - | - |
| Outlines (frozen) | slice 119.016 x 119.340 um, top 400.896 x 250.560 um | met (die-area goals pass) | both sign-offs | unchanged | - |
| Scan chain length | <= 1,000 flops | slice 898, top 897 | `make scan-shift` | slice 898, top 898 | eco_001, eco_002 |
| Hit latency without contention | <= 11 cycles | 10 | `make test` | 10 | `make stepping-b-test` |
| Payload write and read | 32 bytes a cycle each way | 32.00 and 32.00 | `make test` | 32.00 and 32.00 | `make stepping-b-test` |
| RTL line and branch coverage, top bench | >= 90% | 99.6% and 99.3% | top_signoff_005 | 99.6% and 99.3% | bench of stepping B |
| Mutants caught, slice and top: all and control | >= 85% and >= 70% | slice 100% and 95%, top 96.7% and 95% | both sign-offs | not run | - |

## RTL freeze and outlines

RTL freeze was declared on `rtl/` as of commit 107ffd7. Since then the RTL
has changed only for reasons from reports: the serial register links with a
die-centre stage (spine count, run top_route_010), the arbiter's input
buffers (setup miss of top_signoff_004) and two more top scan chains (chain
length). The outlines stay frozen at 119.016 x 119.340 um for the slice and
400.896 x 250.560 um for the top, and the locked limits carry them as
die-area goals.

## Status

Signed off: the slice of stepping A (SIGNOFF PASS, slice_signoff_010).

Not signed off, with every miss listed in `signoff/pending`:
- The top of stepping A (top_signoff_005): 27 checks pass, `levels`
  among them on the slice's PASS. DRC finds 1,900 M4.W.3 markers, all on
  the M4 pads of the slice grid's via4-5 arrays in all four copies, which
  the slice's own sampled DRC windows did not show; the remedy
  is in the slice grid. The LVS wells item fails on the east copies,
  while the west copies in the same orientations and with the same layout
  pass; it stays open
  as a fault of the sign-off command, and `make well-taps` stands in. The
  record check failed only because `runs/signoff.csv` still held the first
  floorplan's figures, which were then replaced; no second run confirmed
  the OPEN verdict.
- The spine carries 381 routed wires at its west end (x = 76.0 um) against
  300, where the lane pair to all four slices, the west slices' responses
  and the register links enter it; six of eight bands are 0.7 to 6.5
  points over 70% beside the channel (`make spine-count`).
- Stepping B: both ECOs are scripted stages on stepping A's routed
  databases, proved equal to the patched RTL and within their bounds
  (eco_001, eco_002). Only part of the slice's sign-off and none of the
  rebuilt top's have run on B, so B is not signed off, and release 1.0 is
  not tagged.
- ECO approval material: the fragmentation traces show best fit with 507
  allocation failures against stepping A's 502 on the same workload, and
  the AWQOS trace is built by the bench (eco/README.rst, section 4). Both
  ECOs await their approvals.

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
