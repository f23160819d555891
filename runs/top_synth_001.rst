First synthesis of the top RTL
==============================

The top was synthesized at SS from the RTL of commit 9fb6021, with the
payload engine as it stood in the working tree, the four slices as black
boxes timed by the placed slice's SS view (slice_005), and the eight staging
SRAMs as macros. ``verilator --lint-only`` of the whole design, with the
SRAM models, reported no error, only 16 WIDTHEXPAND warnings at
``rtl/common/cbc_fifo.sv`` line 39. Synthesis took 15 s on 8 threads.

Results
-------

The following table gives the figures of the synthesis report against the
plan.

===========================  =================  =========
Figure                       Synthesis          Plan
===========================  =================  =========
Cells of the top's own       37,606             16,000
Registers                    13,007
Standard-cell area           5,876.5 um2
Macros                       4 slices, 8 SRAMs
===========================  =================  =========

The following table gives the registers by unit, from the register names of
the netlist.

=======================================  =========
Unit                                     Registers
=======================================  =========
``u_payload_engine.u_dispatch``          2,193
``u_lookup_router.g_slice`` (4 queues)   2,120
``u_payload_engine.u_egress``            1,425
``u_payload_engine.u_stream_receiver``   1,357
``u_reg_block.u_stat_counters``          1,353
``u_payload_engine.u_install_receiver``  1,292
``u_lookup_router.g_response``           922
``u_payload_engine.u_ingress``           857
``u_payload_engine.u_noc_master``        624
other units                              864
=======================================  =========

Findings for the RTL owners
---------------------------

- The top has 2.35 times the planned cells, and its locked cell ceiling is
  32,000. Its own cells would fail the size check of sign-off.
- ``rtl/top/cbc_top.sv`` sets ``TOP_CHAINS`` = 8, but the top has 13,003
  scan flops (all but the four asynchronous-reset flops of the reset
  synchronizers), 12,919 on ``core_clk`` and 84 on ``fab_clk``. Chains of
  at most 1,000 flops, one clock a chain, need 13 chains for ``core_clk``
  and one for ``fab_clk``, so ``TOP_CHAINS`` must be at least 14 and
  ``SCAN_CHAINS`` at least 46. The flow stitches the eight chains anyway, and
  the longest holds 1,846 flops.
- The synthesis estimate of the worst path is -421.7 ps, from
  ``lookup0_req_valid`` into ``u_payload_engine.u_ingress.order_write_ptr``.
  An earlier synthesis of the same units showed -386.8 ps from
  ``lookup1_rsp_ready`` into
  ``u_lookup_router.g_response[1].u_collect.write_ptr``. Both start at a
  port with 560 ps of budget and run through logic that no port register
  breaks. Placement and repair closed them (top_place_001).
- ``rtl/common/cbc_fifo.sv`` line 50 reads a storage of five entries with a
  pointer that can pass its end: simulation gives x there and the netlist
  any value.
