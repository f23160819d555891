Stepping B on the signed-off stepping A
=======================================

Both ECO stages of ``eco/layout.mk`` were run on the final databases of
stepping A (slice of commit 5c34615, top of run ``top_route_018``) with
``make BUILD=build/final FLOW_THREADS=4 stepping-b stepping-b-checks``.
The stages from stepping B's synthesis to both GDS files took under six
minutes, the checks included. Both levels of stepping B were then signed off
whole with ``-j 8 -D build=build/final --record``.

1. ECO figures
==============

The following table gives the bounds from ``make slice-b-bounds`` and
``make top-b-bounds``, against stepping A's DEF.

=====================  ============  ============  ============
Level                  Gates added   Flops added   Moved
=====================  ============  ============  ============
Slice (ECO 1)          22            0             11 of 35,632 (0.03%)
Top (ECO 2)            81            8             9 of 67,190 (0.01%)
Limit                  150           10            1%
=====================  ============  ============  ============

Both netlists were proved equal to the patched RTL, and the scan shift
passes through all 9 slice chains and all 53 top chains of stepping B.

2. Port buffers
===============

The first whole sign-off of the stepping B top failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 437 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between:
             ahb_haddr[2], ahb_haddr[3], ahb_haddr[5], ahb_haddr[6], ahb_haddr[7] and 1 more
   SIGNOFF FAIL cbc_top_b (not signed off): 28 passed; failed: electrical; open: lvs

ECO 2's address decode for the threshold register comes from synthesis,
where the ports drive logic directly, and the cone splice put its gates on
the port nets beside stepping A's port buffers. The ECO stages now move every
new gate input on a buffered input port's net to the buffer's output (9 pins
at the top, none in the slice). The rebuilt top was again proved equal to
the patched RTL and stayed within the same bounds. The other classes of that
run passed: setup +4.7 ps at SS, hold +9.3 ps at FF, IR drop 1.14%, no judged
DRC marker, ``frozen`` and ``levels`` on the slice's PASS, and lvs open only on
the wells row.

3. Slice
========

The slice of stepping B gave SIGNOFF PASS in its first run with
``--record`` (29 checks, ``frozen`` 7 of 7): setup +183.9 ps at SS, hold
+12.6 ps at FF, IR drop 0.54%, mutants 100% and 90% (control), line and
branch coverage 99.8% and 99.7%. The run before it failed only on ``record``,
because ``runs/signoff.csv`` had no rows for stepping B yet.

The sign-off of both steppings from a clean checkout, with the rebuilt top,
is recorded in ``runs/release_001.rst``.
