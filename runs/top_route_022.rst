Top layouts with the staging buffers' deferred-beat registers
=============================================================

The deferred-beat registers of ingress and egress staging
(``runs/staging_banks_001.rst``) change the top's RTL, so the top of stepping
A was laid out again from synthesis, with its floorplan, pins, macros, power
grid and flow settings unchanged, and stepping B's top was made again by the
ECO 2 stage on the new stepping A database. ``make flow FLOW_THREADS=8`` on
commit b2b9152 redid the top's stages from synthesis and stepping B's top
stages, and found the slices of both steppings up to date, so their
databases are byte for byte those of release 1.2. It took 5 minutes 23
seconds for both tops. No ECO script or metal change of the earlier layout
is left unused: the top's ECO stage (SLVT scan input repeaters, 92 of them)
and stepping B's ECO 2 stage, with its port buffers put back, ran on the new
layout as they are.

1. Results
==========

The following table compares the new layout with release 1.4's
(``top_route_021``). Flow figures are from the flow's own reports, the rest
from ``make project-checks`` on the new databases.

=====================================  ======================  ======================
Item                                   top_route_021           top_route_022
=====================================  ======================  ======================
Own cells at synthesis (A)             41,466                  43,110
Registers at synthesis (A)             14,757                  15,287
Placed design area (A)                 77,913 um2, 78%         78,281 um2, 78%
Setup at placement, ideal clocks       -40.2 ps                -31.4 ps
Final SS setup, FF hold (flow)         +30.3 ps, +11.3 ps      +33.5 ps, +10.8 ps
Router markers                         0                       0
Flat timing A: SS setup func, shift    +25.0 ps, +51.0 ps      +43.3 ps, +72.0 ps
Flat timing A: FF hold                 +11.3 ps                +10.4 ps
Flat timing B: SS setup func, shift    +25.7 ps, +50.5 ps      +43.3 ps, +76.7 ps
Flat timing B: FF hold                 +11.3 ps                +9.9 ps
Longest top scan chain (A, B)          917, 920                950, 953
SLVT share of the final top (A)        4.5%                    5.6%
Spine wires at the worst cut           386 at x = 75.6 um      415 at x = 76.0 um
Bands over 70%                         6 of 8                  5 of 8
ECO 2: gates, flops, moved             85, 8, 0.03%            81, 8, 0.01%
=====================================  ======================  ======================

The deferred-beat register adds the reader's grant to the write enable and
address select of each staging SRAM bank, and the layout meets timing with
them.

2. Spine
========

The routed spine carries 415 wires at x = 76.0 um against 386 at x = 75.6 um
in release 1.4, and 51 cuts from 75.6 to 100.1 um are over 300 (47 before).
The same groups cross the cut: 116 lane wires from the lookup router, 59
response wires of the west slices (46 before), 63 register link wires and 20
event wires, and 67 wires between other logic (56 before). The west end
holds 864 more cells of ingress staging, and the new placement runs more of
the west slices' response and logic wires along the spine's west end. The
item stays open in ``signoff/pending``, which now gives these figures; it
needs fewer signals across the cut, a change of the plan. Band
``u_slice3_1`` is now at 68.8% and passes, and its row was taken out of
``signoff/pending``; the other five bands are 71.9 to 74.6%.

3. Not run
==========

No attempt was made to bring the spine back to 386 wires, since the item is
open in both layouts and a plan change is what closes it.
