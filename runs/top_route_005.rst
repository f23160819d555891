Top spine: rows, straps and the slice abstract
==============================================

Runs ``top_route_005`` to ``top_route_008`` took the top from the RTL of
commit cfd2f54 (core logic reset asserted on a clock edge) to a detailed
route, each with ``make FLOW_THREADS=7`` in a build folder of its own and
one change of the spine against ``top_route_004``, which left 16,877
router violations. They decided how the spine is built.

1. What ``top_route_004`` showed
================================

Of its top cells, 4,400 stood on the spine rows between the ends (1,226 of
them the payload dispatch's, which spilled west out of the east end). The
spine's 44 rows carried M1 and M2 rails, and each M5 strap at 5.4 um stacked
vias from M2 to M5 on every rail, so the spine's M2 to M4 tracks were cut
every 5.4 um. The router's report put 565 violations on supply shapes on M4
alone, and 851 on the slice pins' M5.

2. The four runs
================

==============  ===============================================  ==========  =========  ==========  ===========  ===========
Run             Spine                                            GR overflow GR repair  Violations  Final setup  Slew pins
==============  ===============================================  ==========  =========  ==========  ===========  ===========
top_route_004   rows, logic on them, M5 straps at 5.4 um         0           -72.4      16,877      -25.5        99
top_route_005   no rows, no M5 or M6 straps beside the slices    23          -55.0      6,348       -40.8        911
top_route_006   as 005, slice abstract closed on M1 to M5        1,322       -272.9     stopped     -            -
top_route_007   rows for repeaters only, M5 straps at 21.6 um    2           -65.7      12,118      +16.5        111
top_route_008   rows for repeaters only, M5 straps at 5.4 um     1           -114.6     10,080      -135.1 (DR)  -
==============  ===============================================  ==========  =========  ==========  ===========  ===========

Setup is the flow's own figure at SS in ps; "Slew pins" counts the pins over
320 ps in the final report. Run 008's last figure is that of the detailed
route stage, since it was stopped there.

- ``top_route_005``: the router's violations fell to 6,348, but every
  repeater of a spine net had to stand in the channel at the die centre:
  1,270 repeaters filled the channel rows within 20 um of the spine, the
  violations gathered there, and 911 pins broke the slew limit, up to 797 ps
  on slice outputs that drive the whole spine unbuffered.
- ``top_route_006``: the slice abstract showed the gaps between the slice's
  own M2 to M5 wires, and the top's router had used them (1,797 violations
  on one M5 track over the east slices in run 005). Closed on M1 to M5, the
  abstract left global route with 1,322 tracks of overflow at the die centre
  and the router above 30,000 violations, so the top needs those gaps; the
  abstract stays as it was.
- ``top_route_007`` and ``008``: the spine's rows are kept but closed to
  global placement by a blockage, and opened for repair, so that only the
  repeaters of spine nets (about 3,000, spread along the spine) and clock
  buffers stand there. With the M5 straps at 21.6 um beside the slices the
  router left 12,118 violations, most on M4 and M6 at 225 to 250 um, where
  the east slices' pin clusters meet the spine; the flow's final timing met
  setup and hold. With the straps at 5.4 um it left 10,080 and missed setup
  by 135 ps after the route.

3. Decision
===========

The flow takes the spine of ``top_route_007``: rows for repeaters only and
M5 straps at 21.6 um beside the slices. It is the only variant whose timing
and slews are within reach of sign-off; the router's violations, fewer than
in ``top_route_004`` but more than with no rows at all, stay open. Every
variant puts the violations where the four slices' pin clusters meet the
die centre, where all slice interface wires converge: the cause named in the
pending list (spine wires over 300 at a cut) stands.
