Early sign-off of the slice
===========================

``signoff run signoff/cbc_slice.toml --early build/cbc_slice/3_2_place.def``
was run on the placed slice of slice_005. It took 1.5 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          12 of 20 items passed
           fail input_delay/func: cmd_ready, evict_ack, free_ack and 112 more:
             no [[timing.port]] gives input_ns (the SDC has [0, 0.25] ns ...)
   SIGNOFF FAIL cbc_slice (not signed off): 4 passed; failed: sdc

Cause
-----

The slice's port budgets are the top's share of the period, which the
constraints derive. The locked limits of the slice have no port entries, so
the sign-off configuration must give them, and it gives none. The eight
failing items are the input delay, output delay, driver and load of every
port in both modes. The constraints themselves passed every other item.

Check
-----

A copy of the configuration in the build folder, with port entries that
repeat the budgets of the constraints (inputs 20% of the period, ``rsp_*``
and ``scan_out*`` 28%, the other outputs 36%, BUFx2 drivers and 5 fF
loads), gave the following verdict on the same DEF.

.. code-block:: text

   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL cbc_slice_ports (not signed off): 5 passed

The committed configuration still lacks these entries, so the early run
fails until they are added.
