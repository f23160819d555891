Top size by unit from the released synthesis
============================================

The top's size in the design specification (sections 5.3 and 5.4) still came
from the synthesis of run ``top_route_010`` (commit 57adf24), on the RTL
before the revision of the slice interface. The synthesis of release 1.1,
from commit 293a848 (make flow), was read in its place. The RTL is unchanged
since release 1.0 (commit 259601c). The netlist's cell report gives 40,183
cells, of which 4 are ``cbc_slice`` and 8 are ``fakeram_256x128``, so the top
has 40,171 cells of its own. Its 14,433 flops are 14,411 ``DFFHQNx1``, 12
``DFFHQNx2``, 4 ``DFFHQNx3`` and 6 ``DFFASRHQNx1``, and it holds 168 ICG cells.

The unit table is now computed by ``scripts/unit_cells.tcl``, run with the
layout tool on the netlist (``UNIT_NETLIST``), the slice's abstract and SS
Liberty view (``UNIT_SLICE_LEF``, ``UNIT_SLICE_LIB``) and the ASAP7 platform
under ``FLOW_HOME``. It labels every flop and clock gate by its name, then
gives each remaining cell the unit of most of its neighbours on nets of up to
32 pins, round by round as the first placement pass does, and prints the
table, the sums by place and the largest register array of each unit. It
stops with exit code 1 and a message when an input is missing. A run with
``UNIT_NETLIST`` on a missing file gave the following line and exit code 1.

.. code-block:: text

   unit_cells: UNIT_NETLIST: cannot read /work/main/build/cbc_top/missing.v

The run on the released netlist took under 3 s and ended as follows.

.. code-block:: text

   all      Total                                   40,171     14,433
   netlist: 40,171 standard cells, 14,433 flops, macros 8 fakeram_256x128, 4 cbc_slice
   labels: 14,601 by name, 25,513 by neighbours in 6 rounds, 57 by no unit (row other)
   unit_cells: rows add up to the netlist's standard cells and flops

The 57 cells that no label reached are 32 ``HB1xp67``, 24 inverters and one
``TIEHIx1``, each of them only on nets of more than 32 pins. They stand in
the last row of the table.

Results
-------

The following table gives the figures of the specification before and after
the update, with the registers in parentheses.

=============================  =================  =================
Figure                         ``top_route_010``  ``top_synth_002``
=============================  =================  =================
Cells of the top's own         38,335 (13,469)    40,171 (14,433)
West end                       16,973 (5,486)     17,950 (5,701)
East end                       20,476 (7,444)     21,477 (8,143)
Channel stages                 808 (533)          554 (533)
Die centre                     13 (3)             119 (53)
Port gates, ready, ties        65 (3)             71 (3)
Command arbiter                454 (105)          1,331 (761)
Register link initiators                          723 (215)
Register link target                              176 (43)
``u_reg_stage``                                   113 (50)
=============================  =================  =================

The 964 new registers are exactly those of the arbiter's input buffers (656)
and the register links with their stage (308). Every other unit has the
register count of the old table, which also shows that the name rules of the
script divide the registers as the old table did.

The largest arrays were read from the netlist's register names for every
unit. The command arbiter's changed from the 80-bit bus register to the input
buffers, 4 x 2 x 80 (``g_buffer[].words[]``, 640 flops), and the register link
initiators' is their read data, 4 x 32 at the slice links and 32 at the
engine initiator. The other entries of the column match the netlist's bit
counts and were kept.

Not checked
-----------

- The script was not run on the netlist of ``top_route_010``, which is no
  longer in the build, so it is not shown that it reproduces the old table's
  split of combinational cells. Units whose registers are unchanged moved by
  up to 254 cells (channel stages 808 to 554, egress staging 3,218 to 3,462,
  NoC master 2,575 to 2,351), and these moves were not traced to the RTL.
- The labels were not compared with the region membership of a placed
  database, where the payload stage regions and the fan-in cone of the
  centre region also take part.
- Stepping B's top, with the eight flops of ECO 2, was not counted.
