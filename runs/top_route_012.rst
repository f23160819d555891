First clean route of the top
============================

Run ``top_route_012`` (commit 7d679cf, ``make BUILD=build/h_top
FLOW_THREADS=8 top-gds``) put the first repeater of every crossing net in
the spine row next to its slice pins instead of in the channel, so that the
net rises on M7 over the pin's slice and meets the far repeater through the
band. The layout was copied to ``build/h_top/r012`` and its timing and
routing checks run there as ``build/h_top/so_r012_timing`` (``signoff run
signoff/cbc_top.toml --only routing,parasitics,slack,electrical,clocks -j 4
-D build=build/h_top/r012``).

1. Route and ECO
================

Global route kept the spine under 300 wires beside the channel (at most
305 at x = 190 um and under 300 from x = 205 to 222 um, where run
``top_route_011`` had 351 to 366), and detailed route ended with no
violation, against 15,567 markers after the ECO stage of run
``top_route_010``. The ECO stage had no marker to mend and kept two of its
rounds:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 22.938, total 0.000, hold slack
   10.017, pins at or over limits 94.
   [WARNING RCX-0952] 69 pin(s) are past their library's limit of slew or
   load (71 when the repair began), the worst by 49 %:
   band_south_west_310_far2149/A.

2. Sign-off checks
==================

Routing, parasitics and slack passed every item but the pending rows that
no longer fail (routing, parasitics, setup and hold), which the lead's
pending list should drop. Slack passed in both modes at SS, TT and FF.
Electrical failed on slew alone:

.. code-block:: text

   fail slew/func/SS: 79 pins over; worst band_south_west_252_far2033/A
   0.471 ns (at most 0.32), band_south_west_310_far2149/A 0.4653 ns

Every pin over the limit is the input of a band repeater. The band runs,
kept from buffering, are 230 to 370 um of wire, and a BUFx4 does not drive
that within 320 ps. Run ``top_route_013`` takes BUFx12f. Clocks passed all 16 items (latency
458 ps and skew 38 ps at SS).

The following table compares the run with the first pass, in sign-off
figures.

========================  ==============  ==============
Figure                    top_route_010   top_route_012
========================  ==============  ==============
Router markers            15,567          0
Sign-off routing          fail (20 open)  pass
Setup, worst corner       -22.4 ps        +27.8 ps at SS
Hold, worst corner        -19.5 ps        +5.3 ps at FF
Slew pins over, SS        198             79
Capacitance pins over     1               0
Cells of the top          61,882          58,510
========================  ==============  ==============

DRC, LVS, IR drop and the function checks were not run on this layout.
