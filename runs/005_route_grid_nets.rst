005: routing of the port partition, supply nets marked as clock
===============================================================

The first detailed route of ``afd_port`` closed to 0 violations after five
iterations, and the router's final check then found 8,060: 4,294 width
markers on M3 and 3,766 on M4 for wires off the preferred direction's grid,
such as one on VDD at (1.112, 1.338) to (1.216, 1.362) um on M4 (the
router's report is in ``tools/logs/router.txt``).

Every marker lay on a via stack from the M2 rails to an M5 strap. The same
check on ``pdn.odb`` and ``place.odb`` found none, and on ``cts.odb`` all
8,060, before any signal was routed. Checking after each step of the clock
tree stage showed them appear with the root delay buffers: the loop that
marks the new nets as clock nets also marked the buffer's supply nets, so
VDD and VSS became clock nets and their fixed vias were held to the signal
rules. Only signal nets are now marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations, last iteration
     - Final check
     - Routed WNS / hold (ps)
   * - before
     - 0
     - 8,060
     - not reached (extraction stopped on 2 layout faults)
   * - after
     - 0
     - 0
     - +19.2 / +12.0

Global routing had 3 tracks of overflow on 2 gcell edges after its first
pass and none at the end; the tightest area is 82% full. M6 keeps 66% of its
resources because the top's tracks have no partition track, and uses 17% of
them. During routing every reserved M6 track also carries an obstruction of
one wire width, which keeps wrong-way jogs off it, and ``check_m6_tracks``
confirms after routing that no signal metal comes within a spacing of one.
That check was seen to fail on a database with one M6 wire added on a
reserved track (``M6 FAULT: clk at y = 0.704 to 0.736 um meets a reserved
track``).
