Early sign-off of the top
=========================

``signoff run signoff/cbc_top.toml --early build/cbc_top/4_place.def`` was
run on the placed top of top_place_001, with the slice given by its LEF and
its SS, TT and FF views. It took 2.5 to 3 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          19 of 23 items passed
           fail input_delay/func: core_rst_n, fab_rst_n: no [[timing.port]] gives
             input_ns (the SDC has [0, 0] ns as written at SS); scan_in[0], ...
           fail input_delay/shift: ahb_haddr[0], ... no [[timing.port]] gives input_ns
   SIGNOFF FAIL cbc_top (not signed off): 4 passed; failed: sdc

Cause
-----

The locked limits give port budgets for the func mode only, and none for the
resets and the scan ports. The constraints time every port in both modes, so
the configuration must give the missing entries. A first run also stopped
because the slice views had no typical corner, which is now written.

Check
-----

A copy of the configuration in the build folder added entries for the scan
ports in the func mode (0.5 ns, the stream budget that the constraints
give them), for every port in the shift mode (0.5 ns) and for the two
resets (0 ns). On the same DEF it gave:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed
           fail input_delay/func: core_rst_n, fab_rst_n: [0, 0] ns as written at SS (max above 0)
           fail input_delay/shift: core_rst_n, fab_rst_n: [0, 0] ns as written at SS (max above 0)

The reset ports need an input budget above zero, and the specification gives
none. A budget equal to the stream interface's (500 ps for ``core_rst_n``)
was tried: the NoC valids, which the synchronized reset gates at the east
edge, then missed by 358 ps at placement (``core_rst_n`` to ``noc_awvalid``
has 1,250 - 500 - 625 - 38 = 87 ps). The reset inputs stay at 0 ps until the
budget is decided, so the early run of the top fails on this item.
