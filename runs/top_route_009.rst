Top with the synchronous logic reset, sign-off and the ECO stage
================================================================

Run ``top_route_009`` took both levels from the RTL of commit 107ffd7 to
GDS with ``make FLOW_THREADS=8 flow`` in a fresh build folder: the slice
netlist is the same as that of ``slice_signoff_005``, and the top carries
the core logic reset that asserts on a clock edge (cfd2f54), the spine of
``top_route_007`` (c43df59) and the reset bypass as a kept gate (107ffd7).
Its sign-off is ``top_signoff_003`` (excerpt ``runs/top_signoff_003.txt``)
and its flat timing ``flat_004``; the slice was signed off again as
``slice_signoff_006`` (excerpt ``runs/slice_signoff_006.txt``).

1. What the runs before it called for
=====================================

- Sign-off's gate simulations of the interrupted run top_s003 (commit
  cfd2f54) failed 0 of 22: from a random start the assertion
  ``no_free_overflow`` of ``cbc_frame_alloc`` fired at the first clock edge,
  because the core logic's reset now asserts on that edge and holds its
  unknown starting value until then. RTL runs with
  ``+verilator+rand+reset+2`` fired ``a_credit_range`` of the lookup router
  and an assertion of the payload dispatch in the same way. The bench now
  switches the design's assertions on after the second core clock edge
  (4770159); a frame allocator assertion broken on purpose still fires at
  18 ns.
- Flat timing of ``top_route_007`` (``flat_003``) missed setup at SS in func
  by 121.6 ps on five paths from ``core_rst_n`` through an OA222 into the
  slices' reset. Synthesis had built the test-mode bypass mux of the reset
  synchronizer as one complex gate with a consensus term of the port and
  the flop, which the case analysis ``test_mode`` = 0 does not block. The
  bypass term is now a kept gate (107ffd7).

2. Stages
=========

The following table gives the flow's figures after each stage, setup at SS
and hold at SS and FF, in ps.

==================  =======  =========  =======  =======  ======  ==========
Stage               WNS      TNS        Hold SS  Hold FF  Cells   Area (um2)
==================  =======  =========  =======  =======  ======  ==========
Placement (ideal)   +10.1    0          -7.3              48,837  8,846
Post-tree repair    +59.7    0          -78.6    -48.6    48,330  8,914
Hold repair         +18.8    0          +25.4    +10.0    53,697  9,340
Global route        -259.3   -21,604    -30.8    -57.6    53,697  9,340
Route repair        -140.3   -3,886     -0.5     +3.1     61,860  10,132
Detailed route      -182.6   -7,004     +0.9     +3.0     61,860  10,132
Final, extracted    -15.5    -15.5      +3.5     -3.3     61,860  10,132
==================  =======  =========  =======  =======  ======  ==========

Global route ends with one track of overflow and warns that 11% of the die
asks for more than detailed routing can fill, up to 167% at (229.1, 47.9)
um, over the SE slice next to its pin cluster. The router stops after twelve
passes with 17,200 violations. Binned by position, 7,520 of them lie at x =
220 to 240 um and 4,605 at y = 120 to 140 um: over the west quarter of both
east slices, where their pin clusters (slice x 65 to 100 um, mirrored to die
x 225 to 260 um) meet the spine, and along the spine there. M6 (2,181
shorts), M4 (1,426 end-of-line keep-outs) and M5 carry most of them. The
floorplan check counts 941 wires at the worst spine cut (x = 207.1 um,
against 300), most of them the east slices' command buses (140) into the
command arbiter, the two request lanes from the lookup router (115), the
arbiter's merged link bus (53), and register and response read data.

3. Sign-off
===========

``top_signoff_003`` passed 20 checks, gate simulations 22 of 22 among them.
Crossings passed every item but one: nothing fails any more under the
pending row of the core reset's crossing, which is removed. The following
did not pass.

===========  ====================================================================
Check        Finding
===========  ====================================================================
sdc          ``set_max_delay`` of 10 ns in shift, over the locked 1.25 ns: the
             reset ports' bound of one core period of the mode (d12b12d)
slack        setup -20.4 ps at SS in func (``u_slice1/cmd_valid`` through the
             arbiter's grant to ``u_slice3/cmd_ready``); hold -9.3 ps at FF on
             six scan paths between the dispatch's queue words
electrical   193 slew pins at SS (worst 892 ps) and one command bus pin over its
             capacitance limit (24.2 fF against 23.04)
routing      the router's markers, 28 opens among them
drc, lvs     the router's markers; LVS 63 shorts, 17 opens, and 1,516 n-wells at
             x = 266.004 um over the NE slice without a tap
parasitics   28 nets open or partly routed
===========  ====================================================================

IR drop (static) and every function check passed. Flat timing
(``flat_004``) missed setup at SS in func by 15.0 ps on the command
arbiter's path from ``u_slice1``'s command queue into ``u_slice3``'s free
queue clock gate, and hold at FF by 3.3 ps on two dispatch queue words; the
reset ports' paths, 121.6 ps short in ``flat_003``, now meet by 261.5 ps.

4. Decisions
============

- Shift mode: the reset ports are held inactive by case analysis, as the
  scan shift simulation holds them, in place of a 10 ns bound that the
  locked limits do not allow. With the bound left at 1.25 ns in shift, flat
  timing read -192.0 ps from ``core_rst_n`` through the test-mode bypass to
  the fabric domain's synchronizer of the core reset; with the ports held,
  shift setup meets by 23.2 ps in flat timing.
- An ECO stage on the routed database (``6_3_eco``) repairs timing and
  limits on extracted parasitics and routes only the touched nets again. A
  trial on this layout, in a worktree, took the router's markers from
  17,200 to 15,567, flow hold at FF from -3.3 to -2.8 ps and setup at SS
  from -15.5 to -17.4 ps, and left 199 pins over their slew or load limit.
  The layout tool's own diagnosis (tools/excerpts.rst) names the cause: too many wires
  over the blocks, most over ``u_slice1``. The ECO stage stays in the flow
  for the last misses; the wire count over the east slices stays open.

5. The run with the ECO stage
=============================

Run ``top_route_010`` rebuilt both levels at commit 57adf24 (the shift
constraints and the ECO stage) with ``make BUILD=build/r7 FLOW_THREADS=8
flow``. The slice and the top up to detailed route came out the same as in
``top_route_009``, since the flow's constraints did not change and the flow
repeats exactly. A first try of the ECO stage aimed hold at 15 ps: the
repair took back all three rounds, each of which brought new router
markers, and the flow's final hold at FF was -16.3 ps by the repair's own
extraction. Aimed at 5 ps the third round stands.

==================  =======  =======  =======  ========  ===========
Stage               WNS      Hold SS  Hold FF  Markers   Cells
==================  =======  =======  =======  ========  ===========
Detailed route      -182.6   +0.9     +3.0     17,200    61,860
Final, without ECO  -15.5    +3.5     -3.3     17,200    61,860
Final, with ECO     -17.4    +19.9    -2.8     15,567    61,882
==================  =======  =======  =======  ========  ===========

Its sign-off, ``top_signoff_004`` (excerpt ``runs/top_signoff_004.txt``),
passes 22 checks, crossings, sdc and gate simulations among them, and
leaves routing, drc, lvs, parasitics, slack and electrical open, each
listed in the pending list. Against ``top_signoff_003`` the ECO stage
leaves fewer opens (20 against 28 in routing, 12 against 17 in LVS) and
fewer nets without full parasitics (20 against 28), but setup reads -22.4
ps against -20.4, slews 198 pins against 193, and hold now misses at SS and
TT as well as FF (-15.2 to -19.5 ps): its worst path starts on
``u_install_receiver.link_credit``, whose net the rerouting left open.
Flat timing (``flat_005``) reads -16.8 ps of setup in func and -2.8 ps of
hold at FF; shift setup meets by 21.1 ps.

Sign-off's LVS item ``wells`` counts 1,516 n-wells without a tap, all in
the two slice copies that are mirrored in x (``u_slice1`` MY and
``u_slice3`` R180); the first coordinate it names, x = 266.004 um, is the
centre of those copies' full-width rows. The copies in R0 and MX, with the
same layout, pass. Read flat through every instance with its orientation,
every one of the 2,872 n-wells of the merged GDS holds the active of a tap
cell (``make well-taps``, ``scripts/check_well_taps.py``), and the check
fails with 1,540 bare wells when the slice's tap cells are dropped from the
top's copy. The item is listed as a tool fault, and the project's check
stands in for it.
