Top layouts with six install entries
====================================

The payload dispatch's six install entries (``runs/install_entries_001.rst``)
change the top's RTL, so the top of stepping A was laid out again from
synthesis, with its floorplan, pins, macros, power grid and flow settings
unchanged, and stepping B's top was made again by the ECO 2 stage on the new
stepping A database. Every run used ``make flow FLOW_THREADS=8``, which took
5 to 7 minutes for both tops. The slices' databases of both steppings are
byte for byte those of release 1.2, since their sources did not change.
Each layout was judged by ``signoff run ... --only slack,electrical``, each
into its own folder.

1. First layout: a port without its buffer
==========================================

The first layout (``top_route_021a``, commit 615b421) routed with no router
marker, but sign-off's port budgets item failed on one port.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 366 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: stream_out_tready
   PASS  slack        39 of 39 items passed, 368 s
   figures: period_ns=1.25 setup_slack_ns=0.001384 hold_slack_ns=0.010953

After placement the port drove one load, its buffer. The setup repair of
``5_2_cts_repair`` then moved a NAND2 load of the port (``_58018_``) in
front of the buffer, and the later stages kept it there.

2. Fix: port nets kept from repair
==================================

The stages behind the clock tree that repair (``cts_repair.tcl``,
``hold.tcl`` and ``global_route.tcl``) now set the signal port nets
dont-touch around their repairs, by a procedure in ``flow/top/stage.tcl``,
and clear the flag before the stage is saved (commit f3a7df6). The second
layout (``top_route_021``) gives every port one buffer.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed, 454 s
   figures: period_ns=1.25 setup_slack_ns=0.007828 hold_slack_ns=0.010912

3. Stepping B: port buffers that went with the cone
===================================================

On the second layout, the ECO 2 stage routed with no router marker, but
sign-off failed three ports of stepping B's top (``q_top_b2``).

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ahb_hsize[2]

The netlist update of the stage had removed the port buffers of these
ports (``input1``, ``input4`` and ``input17``), because every load that
they had in the new stepping A was in the address decode that ECO 2
replaces. The new decode gates then loaded the ports, and the stage's move
of new gate inputs behind a port buffer found none. The stage now records
each input port's buffer before the update and puts a removed one back in
its place, on the same nets, before it moves the new inputs (commit
54a2645). The three ports then have their buffer as their only load, and
``q_top_b3`` passes electrical (13 of 13). The ECO adds 85 cells, 8 of them
flops, and removes 20.

4. Flat timing: scan inputs into the slices
===========================================

Flat timing of the second layout (``make flat-timing``) missed on two paths
at SS, in both modes, while the top's own timing passed them.

.. code-block:: text

   Startpoint: scan_in[34] (input port clocked by fab_clk)
   Endpoint: u_slice1/u_command_queue.g_slot[3].value[14]$_DFF_P_
      1250.3   data arrival time
      1233.4   data required time   (max_delay 1250, setup 16.6)
       -16.9   slack (VIOLATED)
   scan_in[32] to u_slice1/u_command_queue.g_slot[3].value[19]: -1.9

Both run under the crossing bound (1,250 ps, clock latency ignored) from a
scan_in port timed on fab_clk into a slice chain. The top's run with the
slice's timing model gave the same path +182 ps to ``u_slice1/scan_in[8]``,
because the model's setup at the pin (-71.7 ps) is taken against the slice
clock pin and so carries the slice's clock latency, about 200 ps at SS, as
credit that flat timing does not give. The scan inputs of the slice chains
are the only paths into a slice under that bound. The ECO stage of the top
now moves the repeaters between those ports and their slice pins to SLVT
once its repairs are done (100 cells, commit e4441d4), which keeps their
footprints and wires. A trial on the final database first gave the figures
below, and the flow then gave the same.

==================================  ============  ============
Flat timing, stepping A             Before        After
==================================  ============  ============
SS setup, func                      -16.9 ps      +25.0 ps
SS setup, shift                     -16.9 ps      +51.0 ps
FF hold, func and shift             +11.3 ps      +11.3 ps
Top SLVT share (final report)       4.5%          4.5%
==================================  ============  ============

Stepping B gives +25.7 ps, +50.5 ps and +11.3 ps after the change. A first
try that swapped the repeaters ahead of the stage's repairs left 73 swapped
and two paths at -24.1 and -0.8 ps, because the repairs then sized the
scan inputs' first buffers down; it was not kept.

5. Figures
==========

The following table gives the figures of the layouts. The flow's figures
come from its final report, the sign-off figures from the runs named.

==============================  ==============  ==============  ==============  ==============
Figure                          Release 1.2 A   021a            021 (A)         021 ECO 2 (B)
==============================  ==============  ==============  ==============  ==============
Synthesized top cells           40,171          41,466          41,466          41,708
Placed top cells                60,188          62,088          62,882          -
Cell area, um2                  10,403.6        10,728.9        10,813.4        -
Flow SS setup / FF hold, ps     +12.7 / +10.3   +16.3 / +11.6   +15.7 / +11.3   +15.7 / +11.3
Router markers                  0               0               0               0
Sign-off setup / hold, ps       +4.7 / +10.5    +1.4 / +11.0    +7.8 / +10.9    +7.9 / +10.9
Port buffers                    pass            fail (1 port)   pass            pass after the
                                                                                fix (3 ports)
==============================  ==============  ==============  ==============  ==============

The worst setup path of ``021a`` runs from ``lookup0_req_valid`` through
the lookup router to ``credit[0]``, and that of ``021`` from ``scan_in[34]``
to the scan input of ``u_slice1``, both inside their port budgets. The
whole sign-off of every level is in the release record.
