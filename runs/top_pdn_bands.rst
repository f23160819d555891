Top grid over the slice M6 bands
================================

The first top grid was built on a stand-in of the slice abstract (outline, spine-edge pins on M5, M6 power straps and two 17.024 um bands with no M6 obstruction) and a stand-in top netlist. The floorplan check then failed on one item.

.. code-block:: text

   FAIL top_m6_over_slices     20 top M6 supply shapes over slices (target none)

Cause
-----

pdngen trims core straps only where a macro obstructs the layer. The reserved bands carry no M6 obstruction, so the core M6 straps of VDD ran straight through them across both slice columns (for example VDD at y = 24.156, 67.356 and 142.956 um from x = 0 to 345.6 um). They would have taken payload tracks in every band.

Fix
---

The grid stage now places an M6 obstruction over each slice before pdngen and removes it afterwards, so the router still sees the bands as free. The M7 straps still land on the slice M6 pins, and check_power_grid reports every VDD and VSS shape connected.

The following table gives the check before and after the change.

============================  ==========  =========
Item                          Before      After
============================  ==========  =========
Top M6 supply shapes          20          0
Core M6 straps in channel     kept        kept
Power grid connected          not run     yes
============================  ==========  =========

Not checked: IR drop and the via rules of the M6 to M7 and M8 to M9 connections, which need a routed layout and sign-off.
