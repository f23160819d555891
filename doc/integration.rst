=============================
Kippen-CBC integration notes
=============================

Kippen-CBC is delivered as one hardened top level, ``cbc_top``, that contains
four copies of the hardened slice partition ``cbc_slice`` and eight staging
SRAMs. The chip places two instances, one for each DDR5 controller pair.
These notes give what the chip integration needs beyond the interface
specification.

1. Outline
==========

The block is a rectangle of 400.896 x 250.560 um (100,448.5 um2) with its
origin at the lower left corner. Die and core coincide, and the standard-cell
rows (0.27 um) fill the die to its edges, so no keep-out is left inside the
outline. The block has no I/O cells and no seal ring. It was built and
checked in R0 only.

The block uses M1 to M7 for its signals and M8 and M9 for its power grid over
the whole die, so chip wires do not cross it. They reach its ports at the
edges.

2. Pins
=======

Signal ports are placed by ``flow/top/pins.tcl`` on the edge that faces
their logic, on the two horizontal layers at the west and east edges and the
two vertical ones at the north and south edges. The following table gives
them as placed in the routed top of run ``top_route_010``.

=========================================  =====  ======  ====================  ==========
Ports                                      Count  Edge    Range (um)            Layers
=========================================  =====  ======  ====================  ==========
``core_clk``                               1      west    y = 125.29            M4
``core_rst_n``                             1      west    y = 135.95            M4
``lookup0_*``, ``lookup1_*``               216    west    y = 112.33 to 138.26  M4, M6
``stream_in_*``                            291    west    y = 139.31 to 249.52  M4, M6
``stream_out_*``                           303    west    y = 23.31 to 111.28   M4, M6
``noc_*``                                  632    east    y = 8.72 to 240.53    M4, M6
``ahb_*``, ``fab_clk``, ``fab_rst_n``      88     north   x = 1.04 to 74.51     M5, M7
``scan_*``, ``test_mode``                  104    south   x = 195.18 to 205.97  M5, M7
=========================================  =====  ======  ====================  ==========

The lookup ports and ``core_rst_n`` sit around the spine at the middle of the
west edge, ``stream_in`` above them and ``stream_out`` below. ``fab_clk``
stands at x = 71.34 um on M5 and ``fab_rst_n`` at x = 69.65 um on M7. The
scan ports leave through the channel between the south slices.

The supply pins are the block's M9 straps: 19 for VDD at x = 5.4 + 21.6k um
and 19 for VSS at x = 7.4 + 21.6k um (k = 0 to 18), each 1.6 um wide and as
tall as the die.

3. Clocks and resets
====================

The clocks are listed in the following table. The two are asynchronous to
each other, and every crossing between them is inside the block.

============  ==========  ==========  ==============================================
Clock         ``func``    ``shift``   Tree
============  ==========  ==========  ==============================================
``core_clk``  1.25 ns     10 ns       trunk along the spine past the four slice
                                      clock pins, branches into both end regions
``fab_clk``   2.5 ns      10 ns       inside the register block in the west end
============  ==========  ==========  ==============================================

Port budgets are counted from the mean clock arrival at the block's
registers: streams 500 ps, lookup 560 ps, NoC 625 ps and AHB-Lite 1.1 ns in
``func``, 100 ps on both reset ports, and 500 ps for every port in
``shift``. Inputs are assumed driven
by a BUFx2 cell and outputs loaded with 5 fF.

Both resets are active low and may be asserted at any time and
independently. Each must be held low, with both clocks running, for the
minimum width of the interface specification, section 1.2, and is released
through a synchronizer in its own domain. The stream and NoC partners must
share ``core_rst_n`` with the block, because a burst in flight when the core
reset arrives is abandoned. The host must wait for
STATUS[3:0] to read all ones before it sends lookups; until then the lookup
ports do not accept.

4. Host duties
==============

The host must keep the rules of the interface specification, section 2.7:
packet order, the ring search after a READ MISS, FILL only after a fresh
fetch and never overlapping a WRITE or INVALIDATE of the block at the other
port, the storage write after an ALLOC_FAIL, the consumption of the ring,
and taking ``stream_out`` beats without waiting for responses.
Frame regions and the ring must not overlap. The region and ring registers
can be set before the first lookup, and later only in the quiet state that
the interface specification, section 6.2, asks for.

5. Power
========

The supply is 0.7 V nominal. The static IR-drop budget of 3% per rail is
shared as 1% inside each slice and 2% at the top, because the drops add. The
grid runs from the M1 and M2 rails through M5 to M9 straps across the whole
die, and the slices take their supply from M7 straps that land on their M6
straps.

The drop at the top is computed with the block fed only at its M9 straps,
under a bump array that the chip is assumed to provide. The feed points are
listed in ``signoff/cbc_top.sources.toml``, which ``scripts/power_sources.py``
writes from the placed grid (``make power-sources``). The bumps stand on a
25 um lattice centred on the die, VDD and VSS alternating, so each rail has a
bump every 50 um in x and y, with VSS offset by 25 um in both. Each pad is
16 um square and at least 8 um inside the die. A bump feeds every M9 strap
whose centre line lies under its pad, at points 4 um apart along the strap.
Where no strap lies under a pad, the nearest strap is fed instead, which
applies to 10 of the 40 VDD bumps and 8 of the 28 VSS bumps. With this feed,
sign-off read 0.99% on VDD and 0.92% on VSS at the top (run
``top_signoff_004``) and 0.74% and 0.75% in the slice (run
``slice_signoff_006``). A coarser bump array or a feed from the die edge
alone is not covered by these figures.

The SRAMs are taken at 2.28 mW each when clocked every cycle, which is above
the 1.2 mW that the requirements assume, so the grids are sized for the
higher figure.

6. Layers over the slices
=========================

Each slice is covered by its abstract: M1 to M5 are obstructed over the whole
slice and M6 everywhere outside two reserved bands of 19.904 um. The top's
nets cross a slice only on M7 and in these bands. The band nearer the spine
carries the payload bus of its slice row, and the band farther out carries
the slice interface wires that cross the other column. Anything added at the
top in an ECO must keep to the same layers over the slices.

7. SRAM models
==============

The 32 SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) are the platform's
abstract memories. They have a typical timing view only, which setup analysis
derates by 10% at every corner, so every timing figure through an SRAM is an
estimate. They have no layout and stay empty cells in the GDS, so the chip
must place real memories of the same size and pins there and check them
again. The simulation models are the project's own, because the platform's
models merge a write into the old word.

8. Steppings and views
======================

Stepping A is the frozen design. Stepping B carries ECO 1 (best-fit split) and
ECO 2 (eviction QoS), which are patches in ``eco/`` that make applies to a
copy of stepping A's sources (``make stepping-b-sources``). Its layout is made
by scripts on stepping A's routed databases (``eco/layout.mk``).

8.1 Files
---------

The hand-off views are written by ``make handoff`` for stepping A and by
``make handoff-b`` for stepping B. Each target builds the final stages of
both levels first, then writes one folder a level under ``build/handoff/A``
or ``build/handoff/B`` and checks it (section 8.3). The following table gives
the files of a level folder, where LEVEL is ``cbc_slice`` or ``cbc_top``.

=========================================  ==================================================================
File                                       Content
=========================================  ==================================================================
``LEVEL.gds``                              layout with the top cell LEVEL; the top's holds the slice layout as
                                           cell ``cbc_slice``, placed four times
``LEVEL.lef``                              abstract
``LEVEL_SS.lib``, ``_TT``, ``_FF``         timing model, one corner a session
``LEVEL.v``                                netlist without supply pins, fillers, taps and decaps
``LEVEL_pg.v``                             netlist with VDD and VSS and every cell
``LEVEL_SS.spef``, ``_TT``, ``_FF``        parasitics, one extraction a session
``LEVEL.sdc``, ``sdc.tcl``                 the level's constraints and the port-budget procedures they source
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    the constraints of one mode
``manifest.txt``                           size, SHA-256 checksum and commit of every file above
=========================================  ==================================================================

The slice folder takes the abstract, timing views and SPEF files that the
slice flow wrote (``make slice-views``), because these are the views that
the top was built and signed off on. The slice's Liberty views are written
from an SDC without a driving cell on the clock port, one corner a session,
because a view written with several corners loaded carries the slow
clock-to-output into the fast view.

The top's views are written from its final database in the same way: the
timing models from a copy of ``constraints/cbc_top.sdc`` without its
``set_driving_cell`` line, since that file has no switch for it, and each
corner in a session of its own. Such a session, extraction included, takes
under half a minute for the whole top. Both levels' models are written in the
layout flow's mode, with the ``func`` periods and ``scan_en`` free, and
``test_mode`` is held at 0 at the top and left free in the slice. Path
exceptions with ``-through`` or ``-to`` are not carried into a model, so a
model can be tighter than its level's own timing.

The top's abstract keeps the drawn shapes within 1 um of the die edge, where
the chip's wires reach the ports. Inside that band it closes M1 to M7, it
closes M8 over the whole die, and it closes M9 everywhere but on the 38
supply straps, which are the pins VDD and VSS. Neither abstract carries
antenna areas, so the chip's antenna check does not see the gates behind a
block pin.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics and the corners differ in their libraries alone.
The top is extracted in the mode that keeps grounded parasitics of a layout
with opens or shorts, which the top's route still has (section 8.4).

The netlists without supplies leave out the cells that have supply pins
alone, so that a timer links them with the kit's Liberty. The top's netlist
instantiates the slices as ``cbc_slice`` (``u_slice0`` to ``u_slice3``).

8.2 Constraints
---------------

Each level's SDC serves both modes and reads the mode from ``SIGNOFF_MODE``
(``func`` or ``shift``). A mode file sets ``SIGNOFF_MODE``, marks the clock
tree as built and sources ``LEVEL.sdc`` from its own folder, which sources
``sdc.tcl`` beside it. Because the tree is marked as built, the port budgets
are counted from the registers' mean clock arrival in the netlist that is
read. The mode files therefore serve the routed netlist and the SPEF of the
same folder, read before them, and not a netlist without a clock tree.

The clock periods of the two modes are those of section 3. ``shift`` holds
``scan_en`` and ``test_mode`` at 1, and ``func`` holds them at 0.

8.3 Checks
----------

Every hand-off is checked before the target ends. The following table gives
the checks, which all run, and the target fails if any of them fails.

==============  ===========  ===========================================================================
Check           Tool         Fails on
==============  ===========  ===========================================================================
GDS             KLayout      a top cell other than LEVEL, or a top that places no slice cell or an
                             empty one
Abstract        layout tool  a read error or warning, a class other than BLOCK, supply pins other than
                             VDD and VSS
Liberty         OpenSTA      a read error or warning, a missing cell or timing arc, pins that differ
                             between the corners
SPEF            OpenSTA      an unannotated driver whose net has a load, or a partly annotated driver,
                             at any corner
SDC             OpenSTA      any message on the handed-off files, read in ``func`` at SS, TT and FF
                             and in ``shift`` at SS
Pins            make         abstract pins, Liberty pins and netlist ports that differ
Slice abstract  layout tool  a handed-off slice abstract whose outline, pins or obstructions differ
                             from the slice master in the top's final database
Manifest        make         a view that is missing or empty, a file that no view names, or a view
                             changed after the manifest was written
==============  ===========  ===========================================================================

A routed netlist leaves a driver unannotated where its net has no wire,
which is the case only for an output that drives nothing. In the hand-off of
both steppings from the databases of release 1.5 (``make handoff handoff-b
FLOW_THREADS=4`` on commit c71f37c, whose layout inputs are those of
b2b9152), every check passed, and the unannotated drivers were 144 in the
slice and 32 at the top, all of them unused outputs of a full adder (the
inverted carry CON, and at the top one sum SN). The top's own views give SS
setup +32.0 ps and FF hold +10.8 ps in ``func`` on both steppings.

8.4 Open items
--------------

The following items are not covered by the views:

- The top of either stepping is not signed off. Its sign-off is open on
  the wells item of the sign-off command alone (``signoff/pending``), and
  its route has no opens, shorts or router markers.
- The SRAMs have a typical timing view only and no layout (section 7), so
  every timing model is an estimate and the GDS holds empty SRAM cells.

8.5 Changes since release 1.0
-----------------------------

Release 1.1 changes no RTL, floorplan, pin, macro, power grid or clock tree.
Its databases and views are byte for byte those of release 1.0, and its GDS
files equal them in every shape, so the hand-off views of section 8.1 stand
as they are. The following table gives
what changed.

======================================  =================================================================
Change                                  Effect on integration
======================================  =================================================================
``make signoff`` runs the project's     none; flat timing of stepping B now runs (SS setup +24.6 ps, FF
checks on both steppings                hold +8.5 ps)
Flat timing reports port paths by       none; the worst port slack of each interface is given
interface
Further DRC and mutant draws            none; no judged DRC marker in any draw
Drop with 1.2 mW a SRAM                 none; both levels together 1.41% (VDD) and 2.07% (VSS)
Allocator cycle bench, bench tests      none; the run list moved to ``tests/cases/``
for mutant survivors
Build stamps hash relative paths        a checkout in another folder no longer rebuilds every stage
Documents and records                   the plan's top size by unit, the README's targets, the band
                                        attempt record
======================================  =================================================================

8.6 Changes since release 1.1
-----------------------------

Release 1.2 changes no RTL, floorplan, pin, macro, power grid or clock tree,
so the hand-off views of section 8.1 stand as they are. The following table
gives what changed.

======================================  =================================================================
Change                                  Effect on integration
======================================  =================================================================
Interface specification, sections 2.5,  none on the design; a WRITE or FILL miss into a free way of an
4 and 6.2                               idle slice is answered in 13 cycles, installs and evictions
                                        alternate on the write channel by a rule stated at the ports,
                                        and REBUILD_s bits 31:2 and INJECT_GO_s read zero
Bench checks for the last mutant        none; the workload's mixed traffic and the random runs are
survivors                               half as long
Drop with 1.2 mW a SRAM on stepping B   none; both levels together 1.41% (VDD) and 2.07% (VSS), as in
                                        stepping A
Timing profile of the final databases   none; the paths behind the margins and the groups that miss at
                                        1.111 ns are listed for the next speed grade
Further DRC draws of stepping B's top   none; no judged marker
======================================  =================================================================

8.7 Changes since release 1.2
-----------------------------

Release 1.3 changes no RTL, constraint, floorplan or layout stage, and its
databases are byte for byte those of release 1.2, so the hand-off views of
section 8.1 stand as they are. The following table gives what changed.

======================================  =================================================================
Change                                  Effect on integration
======================================  =================================================================
Interface specification, section 6.3    none on the design; a statistics counter read while it counts
                                        returns the exact count up to one core cycle inside the access
Bench checks held to one clock phase    none; every run of both steppings passes at core periods from
                                        1.100 to 1.250 ns, from three starting states
Statistics reads during traffic,        none; the bench is fixed for the 900 MHz grade of stepping B
ready-pattern monitor
Locked limits of the 900 MHz grade      none; no configuration uses them yet
======================================  =================================================================

8.8 Changes since release 1.3
-----------------------------

Release 1.4 changes the top's RTL, so the top of both steppings was laid out
again with the same floorplan, pins, macros, power grid and flow settings,
and its hand-off views are new. The slices' databases and views of both
steppings are byte for byte those of release 1.2. Release 1.2's own
databases are rebuilt by ``make release-flow`` from its sign-off commit,
and release 1.4's by ``make release-flow RELEASE=1.4``. The following table
gives what changed.

======================================  =================================================================
Change                                  Effect on integration
======================================  =================================================================
Six install entries a slice in payload  a stream of one-unit misses of one beat to one slice runs at two
dispatch (specification, section 5.2)   cycles a miss, as the interface specification, section 2.5,
                                        states; the top's outline, pins and abstract are unchanged, and
                                        its netlist, timing models, SPEF and GDS are new
Minimum reset width (interface          each reset must stay low across four rising edges of both clocks,
specification, section 1.2)             and a clock may stop in reset only after them
Host rules H3 and H6 (section 2.7)      the host keeps a FILL and a WRITE or INVALIDATE of one block off
                                        the two ports at once, and takes ``stream_out`` beats without
                                        waiting for lookup responses
Ring and region registers (section      RING_SIZE, RING_BASE, RING_DESC_BASE and REGION_BASE_s are
6.2)                                    written only in the quiet state that the section gives
Statements of sections 2.4 to 6.4       none on the design; open points of the specification are stated
Top flow and ECO 2 stage                none; every port keeps its port buffer as its only load
======================================  =================================================================

8.9 Changes since release 1.4
-----------------------------

Release 1.5 changes the top's RTL, so the top of both steppings was laid out
again with the same floorplan, pins, macros, power grid and flow settings,
and its hand-off views are new. The slices' databases and views of both
steppings are byte for byte those of release 1.2. Release 1.4's own
databases are rebuilt by ``make release-flow RELEASE=1.4``, and release
1.5's by ``make release-flow RELEASE=1.5``. The following table gives what
changed.

======================================  =================================================================
Change                                  Effect on integration
======================================  =================================================================
Staging buffers give a bank to their    payload moves 32 bytes a cycle each way whatever the phase of
reader first (specification, section    ``stream_in`` and ``stream_out``: misses of ``b`` beats into free
5.1)                                    ways run at max(2, ``b``) cycles a miss while ``stream_in`` is held
                                        by its ready, and READ hits leave at one beat a cycle after a hold
                                        of ``stream_out``; the top's outline, pins and abstract are
                                        unchanged, and its netlist, timing models, SPEF and GDS are new
Rates table of the interface            stated for packets of one or two beats, with the rate of longer
specification, section 2.5              packets and of READ hits after a hold
======================================  =================================================================

9. Test
=======

``test_mode`` bypasses both reset synchronizers and the port gate copies with
the reset ports, and ``scan_en`` shifts every chain and enables every clock
gate. The top has 53 scan chains: 0 to 16 of its own, and nine for each slice
(interface specification, section 1.3). Scan shift runs at 100 MHz.
