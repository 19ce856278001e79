017: top on the new partition outlines and abstracts
===================================================

The partitions came back with new outlines (run 014) and abstracts whose
M5 obstructions are exact within 1 um of the die edges (run 006), so the
top was run again from the floorplan: die 260.544 x 244.576 um, east
column at x = 136.272 um, north row at y = 161.728 um, ``u_fair`` at
(75.408, 94.848) um. The grid is the one of run 015.

Clock trunk by query
--------------------

The trunk, spine, riser and tap positions were numbers for the first
outline. ``flow/afd_top/cts.tcl`` now takes them from the placed
partitions and the clock pins:

- trunk x in the middle of the channel between ``u_port2`` and
  ``u_port3``, hub y in the middle of the lower spine gap, and buffers at
  equal steps of at most 20 um from the ``clk`` pin up to the hub;
- spine buffers halfway between each column's clock pins and ``u_fair``,
  risers beside the middle of ``u_fair``;
- each tap 1 um above an upward-facing clock pin or 3 um below a
  downward-facing one, at the pin's x.

On this outline that gives five trunk buffers at x = 130.25 um from
y = 17.8 um to the hub at 88.8 um, spine buffers at x = 69.0 and 191.8 um,
risers at y = 122.3 um, and taps at x = 62.1 and 198.4 um. The script
stops if a partition's clock pin is not on ``clk``. It ran unchanged on
the two outlines that the partitions had during this run.

Arrivals at SS after the tree, final run:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Aim (ps)
     - Delay buffers
     - Arrival (ps)
   * - ``u_port0`` / ``u_port1`` clock pins
     - 250
     - 1 each
     - 255.2 / 254.5
   * - ``u_port2`` / ``u_port3`` clock pins
     - 250
     - 2 each
     - 261.2 / 260.7
   * - ``u_fair`` clock pin
     - 280
     - 3
     - 266.8
   * - top registers (2,570)
     - 450
     - 4
     - 456.4 mean, 452.3 to 459.2
   * - ``mgmt_clk`` registers (141)
     -
     -
     - 84.1 mean, 83.1 to 85.8

Pin markers
-----------

With the first abstracts of this run the router's own check after fill
kept 10 markers, all ``Lef58EolKeepOut`` on M5 at five south pins of
``u_fair``; the ports were clean. Sign-off's routing check, which reads
the rules more strictly, found 1,633 of the same kind, at every partition
pin that the top reaches (340 on each ``afd_port`` copy, 273 on
``u_fair``)::

    fail rules/Lef58EolKeepOut/M5: 1633 ... _02712_ and inst:u_port0 at 63.504 161.812 um

An ``afd_port`` pin is an M5 bar 0.084 um long at the die edge. The
abstract keeps the partition's own wire that continues from the pin as an
obstruction of no net, from the pin's end onwards (``RECT 68.016 0 68.04
1.128`` over the pin ``scan_out[1]`` at 68.016 to 68.04, 0 to 0.084). The
pin's end is then a line end with that obstruction inside its keep-out
(0.048 um ahead, CORNERONLY), whatever the top does. Two trials on copies
of the views:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router's check after fill
     - Sign-off routing check
   * - as written (pins' own wires kept)
     - 10 (at ``u_fair``)
     - 1,465 to 1,633 EOL keep-out (two routings)
   * - obstructions cut back 0.024 um (M5 spacing) around signal pins
     - 4 shorts on M2 in the spine
     - 1,712 EOL keep-out, 4 shorts
   * - obstructions cut back 0.05 um around signal pins
     - 0
     - 0 (routing passes, 6 of 6 items)

A cut of one spacing leaves the obstruction 0.024 um past the pin's end,
still inside the keep-out; 0.05 um clears its 0.048 um. A further trial
with M6 and M7 kept out over the whole partitions (no access to the pins
from above) ended with 1,098 markers and was dropped.

The view script now cuts every layer's obstructions back by 0.05 um
around the signal pins once the exact shapes are in (``clear_pins`` in
``flow/common/abstract.tcl``): 545 obstruction rectangles in ``afd_port``
and 442 in ``afd_fair``. The views were written again and the top was run
from the floorplan on them.

Reset pins
----------

Sign-off's electrical check failed ``port_buffers`` on ``rst_n`` and
``mgmt_rst_n``, which drive only the clear pins of their synchronizers.
The placement script now puts a ``BUFx2`` on each.

Make inputs
-----------

Every stage took every ``flow/common/*.tcl`` as an input, so an edit of a
top-only script reran the partitions and the other way round.
``flow/flow.mk`` now leaves ``top_*.tcl`` out of the partitions' stages
and views, and ``clock.tcl``, ``partition_pdn.tcl`` and ``routing.tcl``
out of the top's stages. The stamps record the list of inputs, so the
first make after the change reruns each partition's stages once.

Sign-off of the routed top
--------------------------

``signoff run signoff/afd_top.toml --only
slack,electrical,clocks,routing,placement,grid,ir`` on the layout routed
with the abstracts as written, and on the final one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Abstracts as written
     - Final
   * - Setup slack, func SS (ps)
     - +63.3
     - +15.6 (``scan_in[14]`` to ``u_port1/scan_in[2]``)
   * - Hold slack, func FF (ps)
     - +8.0
     - +7.4 (``reg_addr[11]`` to its pin register)
   * - Clock latency at SS, skew, port skew (ps)
     - 420.9, 28.4, 16.4
     - 434.2, 55.0, 38.2
   * - Clock slew at TT (ps)
     - 33.5
     - 34.1
   * - IR drop VDD / VSS
     - 1.64 % / 1.59 %
     - 1.64 % / 1.59 %
   * - Router's check after fill
     - 10
     - 0
   * - Sign-off routing markers
     - 1,465 EOL keep-out
     - 0
   * - ``electrical``
     - fails ``port_buffers`` (``rst_n``, ``mgmt_rst_n``)
     - passes
   * - Hold buffers (share of the top's cell area)
     - 1,916 (7.5 %)
     - 2,577 (9.9 %)
   * - Cells, cell area (um2)
     - 16,271, 2,163.4
     - 16,970, 2,228.0

All seven checks pass on the final layout; placement and grid passed on
both. Timing uses the partitions' Liberty views, not flat.

The hold buffers sit mostly on the descriptor and depth inputs (the
intake and depth pin registers take 2,226 of them in the final run). Their
number moved between 1,900 and 2,700 over the reruns in this record, with
the balance of the register tree at the west edge, and the final 9.9 % is
close to the 10 % target. Not run here: drc, lvs, antenna, flat timing
across the levels, and the bench on the new netlist.
