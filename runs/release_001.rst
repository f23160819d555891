Release 1.0 sign-off from a clean checkout
==========================================

Commit 259601c was cloned into an empty folder and built and signed off
with one command, ``HOME=<empty folder> make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8``, which took 86 minutes. Every final database, GDS file
and timing view came out byte for byte equal to those of ``build/final``
(runs ``top_route_018`` and ``eco_003``). The four whole sign-offs are named
in the following table.

===================  ===========  =========================================
Run                  Level        Verdict
===================  ===========  =========================================
slice_signoff_011    cbc_slice    SIGNOFF PASS, 28 checks
top_signoff_007      cbc_top      SIGNOFF OPEN, 28 checks pass, lvs open
slice_b_signoff_001  cbc_slice_b  SIGNOFF PASS, 29 checks
top_b_signoff_001    cbc_top_b    SIGNOFF OPEN, 29 checks pass, lvs open
===================  ===========  =========================================

.. code-block:: text

   SIGNOFF PASS cbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cbc_top_b (not signed off): 29 passed; open: lvs; not applicable: lock, antenna, rebuilt, faults

The one open item at both tops is the wells item of lvs, a ``tool:`` row in
``signoff/pending`` (1,488 n-wells at x = 266.004 um in the east column's
copies, while ``make well-taps`` finds a tap in each of the merged GDS's
2,872 n-wells). The ``lock`` check reads N/A in a clone outside the
project's own folder, because the locked files are not beside it there;
``signoff lock`` passes in the project's folder on the same commit.

1. Figures
==========

The following table gives the main figures of the four runs.

==========================  ==============  ==============  ==============  ==============
Figure                      cbc_slice       cbc_top         cbc_slice_b     cbc_top_b
==========================  ==============  ==============  ==============  ==============
Setup at SS, func / shift   +183.9 ps       +4.7 / +86.7    +183.9 ps       +4.7 / +86.7
Hold at FF / TT / SS        +12.6 / +22.4   +10.5 / +15.2   +12.6 / +22.4   +9.3 / +15.2
                            / +38.4 ps      / +26.8 ps      / +38.5 ps      / +26.8 ps
Static IR drop              0.54%           1.15%           0.54%           1.14%
Power (workload)            4.26 mW         34.70 mW        4.26 mW         34.66 mW
Placed cells                33,694          60,188          33,705          60,260
Judged DRC markers          0               0               0               0
Mutants, all / control      100% / 95%      96.7% / 95%     100% / 90%      93.3% / 95%
Line / branch coverage      99.8% / 99.7%   99.6% / 99.3%   99.8% / 99.7%   99.6% / 99.3%
==========================  ==============  ==============  ==============  ==============

The slice's DRC ran on 36 of its 144 windows and the top's on 214 of 1,066;
other draws (``--seed``) were not run. The ``frozen`` check of both
stepping B levels passed 7 of 7 items against stepping A's databases.

2. Release bars
===============

``signoff run --release`` was then run on both levels of stepping B in the
same clone, each into a folder of its own (``build/signoff/release_cbc_slice_b``
and ``build/signoff/release_cbc_top_b``).

.. code-block:: text

   SIGNOFF PASS cbc_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 574 s
           fail wells: 1488 n-wells reach no tap (fill every row): 266.004,160.65 um, ... [open: tool: ...]
   SIGNOFF FAIL cbc_top_b (not signed off): 29 passed; failed: lvs; not applicable: lock, antenna, rebuilt, faults

The slice of stepping B passes the release bars. The top fails them only
because an open item fails under ``--release``, and its one open item is the
wells row. Release 1.0 goes out from these databases with the top not signed
off, as the README says, and the row stays in ``signoff/pending``.
