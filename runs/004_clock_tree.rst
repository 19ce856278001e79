004: clock tree with the macro clock pins on the register tree
==============================================================

The tree is built with the macro clock pins detached from ``clk``, so that
the tree builder does not give the SRAMs and the register file a tree of
their own. Afterwards each macro clock pin gets a copy of the nearest leaf
buffer of the register tree, fed from that leaf's own input net. The pin's
25 fF load then stays off the registers' nets and the pin sits at the leaf
level. Clock wires are estimated with the M5 values, and ``-max_skew 25``
bounds the skew.

First run
---------

The first choice of leaf took any clock net with register loads. Two SRAMs
got a copy of ``u_queues.g_queue[10].u_packet_gate.u_gate`` (an
``ICGx8DC``), and a second try one of ``clkbuf_leaf_2__03362_``, a leaf
behind a per-queue clock gate, which would have gated the SRAM clock with a
queue's enable. Only buffers and inverters whose chain reaches the clock
port without a gate are now taken.

The tree builder made the shortest tree it could: 139 to 149 ps at SS for
``afd_port`` and 136 to 139 ps for ``afd_fair``, against the budgets of 200
and 170 ps. Buffers at the clock port now raise the registers' mean arrival
at SS to the budget, so that the top can balance against the numbers of the
clock plan.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``afd_port``
     - ``afd_fair``
   * - Sinks
     - 3,101
     - 3,589
   * - Mean register arrival, SS / FF (ps)
     - 197.1 / 119.5
     - 174.6 / 95
   * - Budget at SS (ps)
     - 200
     - 170
   * - Macro clock pins, SS (ps)
     - 205 to 243 (early to late)
     - 155 to 180
   * - WNS after the tree, before repair (ps)
     - +34.9
     - +42.3
   * - Hold after the tree, before repair (ps)
     - -63.1
     - -66.1
   * - WNS / hold after repair (ps)
     - +19.0 / +15.0
     - +14.4 / +15.1
   * - Hold buffers
     - 1,419 (116.1 um2, 4.6 % of cell area)
     - 941 (80.4 um2, 2.8 %)

After the tree the constraints are read again with ``clock_tree_built``
set, so the port budgets count from the registers' mean arrival. Hold is
repaired at SS and FF together with 15 ps in hand, which covers the 4 to
6 ps by which flat timing reads hold inside a block worse than the block
alone. Almost all hold buffers sit on the input ports, whose early budget is
-40 ps.

The SRAM clock pins arrive about 20 ps after the registers' mean at SS
(15 ps at FF), since the copied leaf drives a longer wire from its parent.
That is the direction that helps the SRAM read paths and the hold into the
SRAMs; it costs setup into the SRAM address, which met by 9.2 ps after the
tree and by 19 ps once routed.
