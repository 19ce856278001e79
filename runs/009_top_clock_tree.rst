009: top clock tree
===================

``clk`` enters on the south edge at x = 122 um. Four ``BUFx12f`` climb the
channel between ``u_port2`` and ``u_port3`` at x = 126.8 um to a hub in the
lower spine gap, right under the clock pin of ``u_fair``. From the hub:

- a spine buffer west and one east (y = 86.5 um), each feeding a tap under
  the clock pin of its south-row port and a riser beside ``u_fair`` that
  feeds a tap over the pin of its north-row port;
- a tap for ``u_fair``;
- the root of the top's own registers, under which the tree builder makes
  the register tree (``clock_tree_synthesis -clk_nets``, clock wires
  estimated with the M5 values).

Delay buffers (``BUFx4``) then go ahead of each tap and of the register
root until the arrival at SS is within half a buffer of its aim: 250 ps at
the ``afd_port`` pins, 280 ps at ``u_fair`` and 450 ps on average at the
top's registers. ``mgmt_clk`` has a tree of its own from its pin. The trunk
runs only in the channels and the spine, so the top uses none of the
reserved M6 tracks over the partitions.

Placement-level views
---------------------

With the partitions' placement-level views the clock pins are the whole
unbuffered clock net of a partition: 912 fF on ``afd_port`` and 1,665 fF
on ``afd_fair``. The taps then gave the pins 634 to 1,003 ps, and the
views carry no internal latency, so the boundary paths read 200 ps off and
hold repair added 2,784 buffers. That run was only a test of the script.

Routed views
------------

The routed views have a 2.5 fF clock pin and 212 to 220 ps of internal
latency (``max_clock_tree_path`` at SS).

.. list-table::
   :header-rows: 1

   * - Sinks (SS, ps)
     - Aim
     - Delay buffers
     - Arrival
   * - ``u_port0`` / ``u_port1`` clock pins
     - 250
     - 1 each
     - 237.5 / 236.9
   * - ``u_port2`` / ``u_port3`` clock pins
     - 250
     - 2 each
     - 244.1 / 243.5
   * - ``u_fair`` clock pin
     - 280
     - 4
     - 283.8
   * - top registers (2,570)
     - 450
     - 5
     - 465.3 mean, 454.0 to 482.8
   * - ``mgmt_clk`` registers (141)
     -
     -
     - 85.0 mean, 83.5 to 87.8

After the tree the constraints are read again with ``clock_tree_built``
set, and setup and hold are repaired at SS and FF together, with 10 ps of
setup and 10 ps of hold in hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS, SS (ps)
     - -121.1
     - -5.7 (one endpoint, closed at global route)
   * - Hold (ps)
     - -78.5
     - +10.0
   * - Hold buffers
     -
     - 1,797 (148.3 um2, 8.2 % of the top's cell area)

Almost all hold buffers sit on the input ports. Their early budget is 0
against the registers' mean arrival, which the constraints take from one
register's early clock path, while the capturing register is timed on its
late one. With 5 % derates on 450 ps of latency that alone asks for about
45 ps, and the uncertainty and the flop's hold time bring it to the 70 to
80 ps seen. The fifth delay buffer on the register root overshot the aim by
15 ps; a smaller delay cell for the last step would land closer. Flat timing across the levels decides the skew; it is in its own
record.
