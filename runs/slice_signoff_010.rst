Slice sign-off with the stale V1.S.3 row removed
================================================

``signoff run signoff/cbc_slice.toml -j 6 -D build=build/h_slice --out
build/h_slice/signoff_010`` was run on the same layout as run
``slice_signoff_009`` (layout of ``slice_route_004``, slice sources as of
commit cb9cec9), after commit c77d064 took the row
``cbc_slice:drc:rule/V1.S.3`` off the pending list. It took 10 minutes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 61 s
   PASS  routing      6 of 6 items passed, 121 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  drc          3 of 3 items passed, 484 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cbc_slice: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Every check passes in both modes. The figures are those of run
``slice_signoff_009``: setup +183.9 ps at SS, hold +12.6 ps at FF, static
IR drop 0.54%, 22,183 cells at synthesis, die area 14,203 um2 (the frozen
outline), mutants 100% and 95%.

The drc check ran on the sampled windows of its default draw. Runs
``slice_signoff_009`` and its two seeded drc runs covered at least 64 of the
144 windows of this GDS without a judged marker; the other windows were not
checked. Paths that touch the SRAMs rest on their typical-only views and
are estimates, as the sign-off notes.
