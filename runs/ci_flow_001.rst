CI flow from a clean build folder
=================================

``make ci-flow FLOW_THREADS=8`` was run with the build folders of both
levels removed. It runs, in order, ``ci-slice`` (synthesis to global
placement with the checks in three modes and the equivalence proof), the
slice placement and views, the top synthesis and placement, both early
sign-off runs and the floorplan check of both placed levels. Every step runs
even after a failure, and the target fails if one did.

=================================  ==========
Run                                Wall time
=================================  ==========
Clean build, all steps             5 min 58 s
Misspelt port in the slice SDC     54 s
=================================  ==========

The clean run ended as follows.

.. code-block:: text

   ci-flow: failed: early-slice early-top top-check

The two early runs fail on the missing port entries of the sign-off
configurations (slice_006, top_early_001), and the top check on the chain
length and the spine count (top_place_001). Every other step passed.

Bad input
---------

A copy of the slice constraints with ``[get_ports req_valids]`` in place of
``req_valid`` was given on the command line
(``SLICE_SDC=build/scratch/cbc_slice_bad.sdc BUILD=build/badinput``).
Synthesis stopped on the name that matches nothing (the synthesis log
excerpt is kept with the tool notes), and every later step failed behind it:

.. code-block:: text

   ci-flow: failed: ci-slice slice-place slice-views top-synth top-place early-slice early-top slice-floorplan-check top-check
