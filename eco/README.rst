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
that they name, so they serve the function checks. A full sign-off of
stepping B also needs its own netlist, layout and ``[frozen]`` table, which
these configurations do not yet give.
