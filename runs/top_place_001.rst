Top placement on the synthesized netlist
========================================

The top of top_synth_001 was taken through floorplan, pins, power grid,
scan swap, global placement with stitching, repair and detailed placement,
with the slice LEF and views of slice_005. Each placement took 50 to 90 s on
8 threads. The records top_pdn_bands and top_place_first ran a stand-in
netlist and are superseded by this one.

Spine wires
-----------

The first placement gave 981 signal wires at the worst cut of the spine. The
first count by bus, taken once the bus registers were held to the end
regions, still showed the two payload buses on the spine:

.. code-block:: text

   spine nets at x = 219.4 um by bus:
       256  u_payload_engine.u_ingress.link_data -> 5 ends
       211  u_payload_engine.u_egress.link_data -> 5 ends
        78  u_slice3/cmd_data -> logic
        72  u_slice1/cmd_data -> logic

The bus registers sat on the side of their band, but the repair buffered
each bus along its straight course, and the only rows between the ends are
those of the spine, so the repeaters were legalized into it. Moving the repeaters to the channel cost 400 ps of slack.
The buses are now kept from buffering: the bus registers and receivers are
held by regions next to the spine on the side of their band, and the one
inverter that synthesis put behind each bus register is held to the channel
between the slice columns in the same half. The regions are only as tall as
their members need, because every region is closed to the other cells
(regions over whole end quarters pushed the rest of the logic onto the spine
and gave 1,622 wires). The regions are removed before legalization.

The following table gives the runs that decided the scheme. Timing is at SS
with ideal clocks and placement parasitics.

====================================  =========  =========  ===============  ============
Run                                   WNS (ps)   TNS (ps)   Worst cut        Payload nets
====================================  =========  =========  ===============  ============
No regions, first slice outline       -9.0       -15.1      981 at 150.9     not counted
Quarter regions, buffered buses       -61.0      -91.3      1,622 at 219.4   479
Repeaters moved to the channel        -400.6     -591.0     1,348 at 200.9   334
Sized regions, unbuffered buses       -22.6      -97.5      1,085 at 155.4   22
====================================  =========  =========  ===============  ============

The count still fails. At the worst cut of the last run the nets are these:

.. code-block:: text

   spine nets at x = 155.4 um by bus:
       129  logic -> logic
        76  u_slice2/cmd_data -> logic
        74  u_slice0/cmd_data -> logic
        60  u_lookup_router.g_slice\[0\].u_queue.out_data -> u_slice0/req_data
        56  u_lookup_router.g_slice\[2\].u_queue.out_data -> u_slice2/req_data
        32  u_slice0/reg_rdata -> logic
        32  u_slice2/reg_rdata -> logic
        31  u_slice1/rsp_data -> u_lookup_router.g_collect\[1\].value
        31  u_slice3/rsp_data -> u_lookup_router.g_collect\[3\].value
        30  u_slice2/rsp_data -> u_lookup_router.g_collect\[2\].value
        30  u_lookup_router.g_t0\[1\].req_value -> logic
        25  u_slice0/rsp_data -> u_lookup_router.g_collect\[0\].value
        23  u_lookup_router.g_t0\[0\].req_value -> logic
        22  u_lookup_router.g_slice\[1\].u_queue.out_data -> 2 ends
        22  u_payload_engine.u_ingress.link_data -> 6 ends

The cut lies inside the pin clusters of the west slices. The slice
interfaces (283 signal pins a slice, at least 27 um of edge at two tracks a
pin) run from the pins to the router queues, the command arbiter and the
response collection at the centre, and every cut inside a cluster carries
the interfaces of the pins on its far side. Logic under each cluster could
shorten them, but the per-slice request queues alone hold 538 registers
each, and the spine rows under a cluster hold about 290 um2 of cells at 60%.

Timing
------

The first runs were limited by ``fab_rst_n`` to ``ahb_hresp``, which the
reset bound of the constraints (one core period from the reset ports)
covered together with the 1.1 ns output budget, leaving 150 ps:

.. code-block:: text

   max_delay/setup group path delay
   ahb_hresp (output)                    150.0  492.6 -342.6 (VIOLATED)

The bound now applies to the paths from the reset ports into registers, and
the paths through the synchronizer's asynchronous clear to the gated
handshake outputs are timed on the reset's own clock against the interface
budget, hold included (1,362 ps for ``ahb_hresp``).

The following table gives the last placement.

=============================  ==========================
Figure                         Value
=============================  ==========================
Worst setup slack              -22.6 ps (bound -62 ps)
Total negative slack           -97.5 ps
Worst hold slack               +0.4 ps
Standard cells                 45,886 (7,859.7 um2)
Utilization of the free area   50.1%
SLVT share                     8.2%
Worst path                     ``scan_en`` to ``u_slice1/scan_en``
=============================  ==========================

Unchecked and failing
---------------------

- The unbuffered bus nets break the slew limit: 500 pins over 320 ps, 468 of
  them at the receivers, the worst at 1,144 ps. The estimate takes the
  average signal layer (32 ohm/um) where the bands are on M6 (12 ohm/um), but
  a pipeline register in the channel, which the plan allows, would remove the
  misses.
- The top chains are too long (top_synth_001).
- Clocks are ideal and hold is not repaired. Routing, IR drop and sign-off
  beyond the early run were not done. The slice and SRAM views rest on the
  typical-only SRAM model, so all figures are estimates.
