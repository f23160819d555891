=====================
Stepping B ECO sources
=====================

Stepping B is stepping A with two functional ECOs, the best-fit split in the
slice and the eviction QoS at the top, whose behaviour is specified in the
Kippen-CBC interface specification, section 8. Stepping A's RTL, bench,
constraints and flow stay as they are in the repository. Every change that
stepping B makes to the RTL, the register map or the bench is a patch in this
folder, and make applies the patches to a copy.

1. Patches
==========

The patches are applied in the order of the following table, each ECO's RTL
patch before its bench patch.

===  ==========================  =================================================================
#    Patch                       Content
===  ==========================  =================================================================
1    ``eco1_best_fit.patch``     ``cbc_alloc_class_search``: the split takes the smallest nonempty
                                 class of at least the asked size
2    ``eco1_bench.patch``        reference model and directed runs for the best-fit split
3    ``eco2_eviction_qos.patch`` EVICT_QOS_THRESHOLD at 0x070 in ``cbc_payload_registers`` and the
                                 AHB-Lite map, raised eviction AWQOS in ``cbc_noc_master``
4    ``eco2_bench.patch``        reference model and directed runs for the eviction QoS
===  ==========================  =================================================================

A bench patch that does not exist yet is left out. A patch in this folder that
the order does not name stops the build.

2. Making the RTL patches
=========================

The RTL patches are generated, and are never edited by hand. The RTL of each
ECO is one commit on a branch of its own (``eco-rtl``), ECO 1 first and ECO 2
on top of it, which changes nothing outside ``rtl/``. The patches are then
written by

::

    eco/make_patches.sh eco-rtl

which takes the branch's merge base with ``main`` as stepping A, refuses a
branch of more or fewer than two commits or one that changes files outside
``rtl/``, and writes each patch with ``git diff``. Each patch starts with a
few lines that name the commit it was made from, which ``patch`` skips. When
stepping A's RTL changes on ``main``, the branch is rebased onto it and the
patches are written again. Each bench patch is made against the copy as the
patches ahead of it in the order leave it.

3. Make targets
===============

The targets in ``eco/eco.mk`` are listed in the following table. ``STEPPING_B``
is ``$(BUILD)/stepping_b``.

==========================  ==========================================================================
Target                      Result
==========================  ==========================================================================
``stepping-b-sources``      a fresh copy of ``rtl/``, ``tb/``, ``designs/``, ``design.json`` and the
                            two sign-off configurations, as committed at ``STEPPING_A_REF``
                            (``HEAD``), in ``STEPPING_B`` with every patch applied, the design files
                            rewritten to name the copy, and sign-off configurations
                            ``cbc_slice_b.toml`` and ``cbc_top_b.toml`` in ``STEPPING_B/signoff``
``stepping-b-test``         every run of stepping B's run list, built from the copy
``stepping-b-bench``        the sign-off's design and bench checks of both levels on stepping B
==========================  ==========================================================================

The copy is taken from a commit, so that edits in the working tree that are
not committed yet never reach stepping B. An empty ``STEPPING_A_REF`` takes
the working tree instead. ``stepping-b-sources`` fails when a hunk does not
apply with its whole context, when a patch was applied before, or when a
patch is missing or not in the order.

The generated configurations differ from stepping A's only in the design file
that they name, so they serve the function checks alone. The whole sign-off
of stepping B reads ``signoff/cbc_slice_b.toml`` and ``signoff/cbc_top_b.toml``,
which take the netlists and layouts of the ECO stages in ``eco/layout.mk``
and the ``[frozen]`` exceptions that those stages write (run ``eco_003``).
The ECO stages splice stepping B's cones into stepping A's routed database,
put back a port buffer of stepping A that the splice removed with the old
cone (the top's stage), move new gate inputs on a buffered input port behind
its port buffer, place
the new cells beside their fan-in with stepping A's cells locked, put new
flops on a neighbour's clock leaf and scan chain, and route only the touched
nets.

4. Stepping B bench
===================

Stepping B's bench is stepping A's bench with the two bench patches. The
reference model splits by the rule of the stepping under test, and every
eviction burst's AWQOS is checked against EVICT_QOS_THRESHOLD and the egress
occupancy. With ``+stepping=A`` the patched bench holds stepping A's rules
instead, so that one workload can be run on both steppings. The patches add
what the following table lists.

======================  ==========================================================================
Patch                   Content
======================  ==========================================================================
``eco1_bench.patch``    best-fit split rule and first-unit allocation in the reference model; run
                        ``best_fit`` (smallest larger class while class 8 is free too, only class
                        8 free, none free, with the fallback and ALLOC_FAIL cases that need it);
                        the ``frames`` and ``inflight`` runs made to reach their cases under best
                        fit; the fragmentation trace; ``+test=best_fit`` in ``tests/cases/runs.txt``, and
                        in both design files in place of the second random seed, since the
                        sign-off bench takes at most 12 runs
``eco2_bench.patch``    AWQOS of eviction payload and descriptor bursts; EVICT_QOS_THRESHOLD in
                        the register map checks; cases at, one below and one above the threshold
                        on eviction and install bursts, run at the end of ``ring`` (and alone as
                        ``+test=evict_qos``); the QoS trace
======================  ==========================================================================

4.1 Eviction QoS check
----------------------

The bench cannot see the occupancy register, so it bounds the occupancy from
the ports over every cycle in which a burst can have been queued, from the AW
handshake of the burst two ahead of it to the cycle before AWVALID rises for
it. R beats count in, and stream_out beats and eviction payload W beats count
out. The lower bound takes R beats 4 cycles late and 32 beats less, for beats
that have left the staging but not yet reached a port. These two margins are
the bench's own. A burst whose lower bound exceeds THRESHOLD must carry 15,
one whose upper bound is at most THRESHOLD must carry QOS[7:4], and in between
either value passes. The directed cases hold the occupancy still, read it
from STAGING and decide every payload burst exactly. Stepping B's runs write
THRESHOLD = 24 at start-up, so that every run checks the rule.

4.2 Traces
----------

The traces are made in the copy, where the bench is built a second time on
stepping A's RTL, named by an absolute path:

::

    make stepping-b-sources
    make -C build/stepping_b -f tb/tb.mk BUILD=build TRACE_RTL_A=$PWD/rtl trace

Each trace run is checked like any other run and prints its table as lines
that start with ``CSV``. The target fails when a run does not end with BENCH
PASS or a table has no rows. The tables are written to
``build/stepping_b/build/tb/trace`` as listed in the following table.

=======================  ==================================================================================
File                     Run
=======================  ==================================================================================
``fragmentation_a.csv``  ``+test=fragmentation +stepping=A`` on stepping A's RTL
``fragmentation_b.csv``  ``+test=fragmentation`` on stepping B's RTL, with the same requests
``evict_qos_b.csv``      ``+test=evict_qos_trace`` on stepping B's RTL
=======================  ==================================================================================

The fragmentation workload sends 3,600 requests to slice 2, drawn from the
seed alone: WRITEs of 1 to 8 units (weights 5, 10, 15, 15, 15, 15, 15 and 10
percent) and 15% INVALIDATEs, over 1,024 blocks, four in each set. A row is
written every 100 requests at a quiet point, after the free units and the
statistics of the slice have been compared with SLICE_STATUS_2 and its
counters. Its columns are listed in the following table.

==========================  ===========================================================
Column                      Content
==========================  ===========================================================
``stepping``                A or B
``requests``                requests sent so far
``cycle``                   core cycle of the row
``held_units``              units of valid blocks
``free_units``              units on the free lists
``free_units_classN``       units in free frames of class N, for N = 1 to 8
``largest_free_class``      largest class with a free frame
``allocations``             frames taken from the free lists
``splits``                  allocations that split a larger frame
``alloc_fails``             requests that ended with ALLOC_FAIL
``fallback_reuses``         misses served by reusing a victim's frame in place
==========================  ===========================================================

The QoS trace runs random traffic on every slice in five phases of 300
requests, with THRESHOLD at 0, 8, 24, 48 and 96 and stream_out ready in 25%
of the cycles, so that READ payload builds up in egress staging while
evictions are written. Each write burst is a row with the columns in the
following table.

==========================  ===========================================================
Column                      Content
==========================  ===========================================================
``kind``                    install, eviction (payload) or descriptor
``awvalid_cycle``           first cycle of AWVALID for the burst
``aw_handshake_cycle``      cycle of the AW handshake
``beats``                   burst length
``awqos``                   AWQOS of the burst
``qos_field``               QOS[3:0] for installs, QOS[7:4] for evictions
``threshold``               THRESHOLD in force
``occupancy_low_units``     lower bound of the egress occupancy, in 64-byte units
``occupancy_high_units``    upper bound of the egress occupancy, in 64-byte units
``expected``                base, raised or either, as judged by section 4.1
==========================  ===========================================================

4.3 Making the bench patches
----------------------------

The bench patches are made with ``git diff`` from a branch of two commits on
``main`` (``eco-bench``), ECO 1's bench first, which change nothing outside
``tb/``, ``design.json`` and ``designs/``. The first patch is the diff from
``main`` to the first commit and the second the diff between the two commits,
each written below a few lines that name the commits. When stepping A's bench
changes, the branch is rebased onto ``main`` and both patches are written
again.
