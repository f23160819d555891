Top routability: ends, units, lanes and bands
=============================================

Global route of the top stopped on 12,165 tracks of overflow in the spine
(run ``top_route_001``). This record covers the trials that found the cause
and the changes that took the overflow to zero. Every trial ran the flow from
placement to global route at a fixed thread count, in a build folder of its
own (``e1`` to ``e13``), on the working tree between commit ec8bd72 and the
commit that carries this record.

1. Cause
========

The top's own logic (45,019 cells at synthesis against 16,000 planned) did
not fit the 55 um end regions of the 124 x 110 um slices. A third of it was
placed in the spine and the channel, and the slice interfaces, the command
and register buses and local nets then shared 12 um of rows. A cut of the
placed top that follows each net through its buffers showed where the wires
came from. For the trial with logic kept out of the spine (``e1``):

===============================  ===========  =========  ==========
Wires at the cut                 x = 90 um    165 um     300 um
===============================  ===========  =========  ==========
Lookup requests, four queues     228          151        2
Lookup responses                 124          124        0
Command buses of all slices      0            107        320
Register read data               0            64         127
Statistics counters and events   63           43         63
Other                            218          326        262
**All**                          **633**      **815**    **774**
===============================  ===========  =========  ==========

The placer also put whole units in either end from one run to the next: in
one trial the command arbiter and the dispatch stood in the west end and 213
command wires crossed the west cuts.

2. Trials
=========

The following table gives the trials in order. Overflow is the global
router's count at a layer adjustment of 0, setup the worst SS slack.

=====  ===============================================  ========  ===========  ============
Trial  Change against the one before                    Overflow  Setup place  Setup at GRT
=====  ===============================================  ========  ===========  ============
h17    plan's floorplan (``top_route_001``)             12,165    +78.3        stop
e1     square slice, soft blockage over spine           258       +34.3        -588
e2     e1, slice pins over the whole edge               657
e3     e1, slice pins at the outer end of the edge      585
e5     e1, command arbiter and bridge at the centre     454       +48.2
e6     e1, request queues moved into the slices         858       -268.3       -1,007
e7     e6, units held to their ends by region           0         -28.5        -584
e8     e7, payload stages level with the M6 bands       0         -74.1        -170
e9     e8, reset synchronizers with the west units      1         -136.8       -174
e11    e9, timing-driven placement kept with regions    4         +71.1        -198
=====  ===============================================  ========  ===========  ============

Trial ``e1`` went on to detailed routing and did not converge: 108,085
violations after the first pass, 233,495 after the second and 147,784 after
the sixth, most in the spine. Trial ``e9`` routed to 18,919 violations in
eight passes, nearly all within 40 um of the die centre, where the four slice
pin clusters (three M5 tracks a pin) and the command arbiter meet.

3. Changes kept
===============

- The slice is square at the same 46% start utilization. The ends grow from
  55 to 75 um and hold the top's logic at about 40% of their free rows.
- Each slice holds its own request queue. The router drives two request
  lanes to every slice and reads back each queue's fill, so the top is cycle
  for cycle unchanged at its ports (all eleven bench runs give the same cycle
  counts). The lanes take 154 wires in place of 268.
- Every top register is held by a global placement region to the end of its
  unit, and every other cell joins the unit of most of its neighbours. The
  command arbiter stands at the die centre, because its grant closes a
  loop through all four slices (-268 ps when the placer put it in the west).
- The payload stages stand level with the M6 band of their bus, so that the
  256-bit buses run straight over the slices. Global route demand fell from
  2.12 to 1.69 million track segments.
- The port handshake outputs are gated by a copy of the synchronized reset
  at each edge, which clears asynchronously, in place of the reset tree.
- The slice pins are spread over six M5 tracks a pin, nearly the whole spine
  edge, to ease the pin escape at the die centre.

4. Open
=======

Global route estimates are 200 to 320 ps worse than placement, because the
routes that leave the spine detour over the slices on M7 and the M6 bands,
and because cells between two units sit in the end of the larger share of
their neighbours. Detailed routing has not converged at the die centre. The
spine count stays above 300 wires at every cut. An independent review of
these changes (design review, rows CR-1 to CR-5) found slice port budgets
that the ends no longer meet.
