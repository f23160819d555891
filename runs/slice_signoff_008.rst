Slice sign-off of the register link: IR drop over the limit
===========================================================

``signoff run signoff/cbc_slice.toml -j 4 -D build=build/h_slice --out
build/h_slice/signoff`` was run on the layout of run ``slice_route_003``
(commit a9d6a3c, the first with the register link). It took 13 minutes.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 38 s
           fail bench/inside: 15 places where the bench reaches inside the design:
             tb/cbc_tb.sv:3430 dut.u_slice1, ...
   PASS  slack        36 of 36 items passed, 186 s
   FAIL  ir           1 of 2 items passed, 644 s
           fail drop/VSS: 1.0909 % (at most 1), 7.64 mV at clkbuf_leaf_22_core_clk (34.506, 51.84)
   FAIL  drc          3 of 4 items passed, 681 s
           fail pending/rule/V1.S.3: nothing fails under the pending row
             cbc_slice:drc:rule/V1.S.3: remove the row
   FAIL  record       15 of 19 items passed, 0 s
           fail power_mw: 4.0675, recorded as 4.1784 (within 0.0836)
           fail setup_slack_ns: 0.16713, recorded as 0.20311 (within 0.025)
   SIGNOFF FAIL cbc_slice (not signed off): 25 passed; failed: design, ir, drc, record

Design. The bench in the shared working tree held an edit that was not yet
committed and read signals inside the design. The next run, on the
committed bench, passed this check. It is no fault of the slice.

IR drop. The 13 nodes over 1% lie on one row boundary, y = 51.84 um, from
x = 34.5 to 35.5 um, at the east end of the allocator channel's rows. Those
rows end at the halo of link bank 1, and the nearest VSS strap stood at
31.05 um, while the next one, at 36.45 um, lies over the halo, where there
is no rail. A clock leaf buffer and four rebuffers there drew their current
over 4.5 um of M1 rail. The same dead end, 3.9 to 4.5 um long, stood at one
net of each of the four channel ends. The cure, one more strap of that net
inside each such end, is given in run ``slice_route_003``, and
``signoff run --only power,ir`` on the new layout read 0.54% (VDD) and
0.51% (VSS).

The following table gives the figures before and after the straps.

===================  =========================  =========================
Figure               slice_signoff_008          --only power,ir after
===================  =========================  =========================
Worst drop, VSS      1.09% (7.64 mV)            0.51% (3.57 mV)
Worst drop, VDD      below 1%                   0.54% (3.79 mV)
Power (workload)     4.07 mW                    4.26 mW
===================  =========================  =========================

Drc and record fail as in run ``slice_signoff_007``. The record is renewed
on the final layout.
