001: first synthesis and the choice of QUEUES_PER_PORT
=====================================================

Every level was synthesized at SS with LVT and RVT cells, registers kept by
name, at ``QUEUES_PER_PORT`` = 16, the top of the accepted range.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesized (cells)
     - Registers
     - Estimated slack
   * - ``afd_port`` (each of 4)
     - 22,000
     - 14,033
     - 3,101
     - +15 ps
   * - ``afd_fair``
     - 18,000
     - 15,851
     - 3,589
     - +3 ps
   * - ``afd_top``
     - 10,000
     - 7,885
     - 2,711
     - +1 ps
   * - total
     - 116,000
     - 79,868
     -
     -

The design comes out about 31% under the planned size with every unit
present. The per-queue state is what ``QUEUES_PER_PORT`` moves: the fair
shares, the PACKETS and DROPS counters and their clock gates in each port,
and the latest-depth array, the targets and the loop count in ``afd_fair``.
Lowering the parameter only takes the total further from 116,000, so it
stays at 16. We did not pad the design to reach the planned count. The
port partition is smaller than planned mainly because clock gates replace
about 1,500 enable multiplexers on its per-queue banks, and the flow table
itself lives in the four SRAMs.

The slack figures are the synthesis tool's own estimate of the layout.
Placement with scan flops swapped in gave the figures of run 002 in the
table of runs.
