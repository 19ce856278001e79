Integration
===========

THIES-AFD is handed over as one hardened block, ``afd_top``, which holds the
four ``afd_port`` partitions and the ``afd_fair`` partition. Its pins and
budgets are given in the interface document.

Clock reference of the port budgets
-----------------------------------

The input and output budgets of ``afd_top`` count from the mean arrival of
the clock at the block's own registers, not from its clock pins. The
constraints take that reference from the built clock tree at every corner.
The blocks on the other side of each interface must therefore see ``clk`` and
``mgmt_clk`` at the same latency as the registers of ``afd_top`` do, so that
their launch and capture edges fall where the budgets assume. The table gives
the latency that a neighbouring block must match. The clock plan puts every
``clk`` sink at 450 ps at SS, and the measured figures replace the plan once
the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Planned latency
     - Measured mean arrival
   * - ``clk``
     - SS
     - 450 ps
     - 465 ps (454 to 483), run 009
   * - ``clk``
     - TT
     -
     - not measured yet
   * - ``clk``
     - FF
     -
     - not measured yet
   * - ``mgmt_clk``
     - SS
     -
     - 85 ps (84 to 88), run 009
   * - ``mgmt_clk``
     - TT
     -
     - not measured yet
   * - ``mgmt_clk``
     - FF
     -
     - not measured yet

The figures are from the top's clock-tree stage on the routed partition
views, before detailed routing. The TT and FF figures will come from the
top's sign-off run.

Hand-off views
--------------

``make views`` builds, for each partition, the LEF abstract with its M6
supply straps as pins and Liberty views at SS, TT and FF, each written in a
session of its own from constraints without a driving cell. The top's GDS
holds both partitions' layouts. The SRAM and register-file models of the
kit have only a typical Liberty view, so every figure that rests on their
timing is an estimate.
