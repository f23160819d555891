=============================
Kippen-CBC integration notes
=============================

Kippen-CBC is delivered as one hardened top level, ``cbc_top``, that contains
four copies of the hardened slice partition ``cbc_slice``. The chip places
two instances, one for each DDR5 controller pair. These notes give what the
chip integration needs beyond the interface specification.

1. Views
========

The following table lists the hand-off views and where the build leaves them.

==============  ===========================================  ======================================
View            Level                                        Made by
==============  ===========================================  ======================================
GDS             ``cbc_top`` with the slices merged           ``make gds``
LEF abstract    ``cbc_top``, ``cbc_slice``                   ``make views``
Liberty         ``cbc_top``, ``cbc_slice``, SS and FF        ``make views``, one corner a session
Netlist         both levels, after routing                   ``make views``
SPEF            both levels, SS and FF extraction            ``make views``
SDC             both levels, modes ``func`` and ``shift``    ``constraints/``
==============  ===========================================  ======================================

The Liberty views are written one corner at a time, from an SDC without a
driving cell on the clock port, because a view written with several corners
loaded carries the slow clock-to-output into the fast view.

2. Clocks and resets
====================

``core_clk`` enters on the west edge at the spine and ``fab_clk`` on the north
edge. The two clocks are asynchronous to each other. Both resets may be
asserted at any time and independently. The stream and NoC partners must share
``core_rst_n`` with the block, because a burst in flight when the core reset
arrives is abandoned. The host must wait for STATUS[3:0] to read all ones
before it sends lookups; until then the lookup ports do not accept.

3. Host duties
==============

The host must keep the rules of the interface specification, section 2.7:
packet order, the ring search after a READ MISS, FILL only after a fresh
fetch, the storage write after an ALLOC_FAIL, and the consumption of the ring.
Frame regions and the ring must not overlap, and RING_SIZE must be set before
the first eviction.

4. Power
========

The supply is 0.7 V nominal. The static IR-drop budget of 3% per rail is
shared as 1% inside each slice and 2% at the top, because the drops add. The
top is fed at M9 points that model the chip's bump array; the sign-off
configuration lists them as the power sources. The SRAMs are taken at
2.28 mW each when clocked every cycle, which is above the 1.2 mW that the
requirements assume, so the grids are sized for the higher figure.

5. Test
=======

``test_mode`` bypasses both reset synchronizers and the port gate copies with
the reset ports, and
``scan_en`` shifts every chain and enables every clock gate. The top has 51
scan chains: 0 to 14 of its own, and nine for each slice (interface
specification, section 1.3). Scan shift runs at 100 MHz.
