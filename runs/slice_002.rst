Scan stitching of the slice stops
=================================

``make ci-slice`` was run on the RTL of slice_001. Synthesis, floorplan, power grid, pins and the scan swap passed, and the first global placement ran. The scan stitching step then stopped:

.. code-block:: text

   scan: 6206 + 0 flops need more than 6 chains of 1000

Diagnosis
---------

The chains leave the slice by ``scan_in`` and ``scan_out``, whose width is ``SCAN_CHAINS``, 6 in ``cbc_slice``. Six chains of at most 1,000 flops hold 6,000 flops, and the slice has 6,206. The flow does not lengthen a chain past the limit.

Fix
---

``SCAN_CHAINS`` of ``cbc_slice`` must be at least 7, with the top's scan ports and chain count following. That is an RTL change and is left to the RTL owners. Until then the committed flow stops here, and slice_003 ran a scratch copy of the RTL with 7 chains.

=====================  ===========  ===========
Figure                 6 chains     7 chains
=====================  ===========  ===========
Flops                  6,206        6,206
Longest chain          1,035        887
Within 1,000           no           yes
=====================  ===========  ===========
