012: first IR drop and flat timing of the top
=============================================

IR drop
-------

The sign-off configuration of the top now feeds each rail at its bumps:
each rail's bumps stand on a 50 um grid, VSS half a pitch off VDD in both
directions, and a bump is modelled as the points where the M9 straps of its
net cross its 16 um landing pad, five points along each strap. With the M9
pairs on a 10 um pitch that is 25 VDD bumps at 125 points and 20 VSS bumps
at 180 points. ``flow/afd_top/bumps.tcl`` writes them from the grid; they
must be written again whenever the mesh moves (the first try, on a grid
from before the core margin, found its points on no wire).

The partitions have no passing sign-off run yet, so their power is given in
``[power]``: 35.4 mW for each ``afd_port`` as its own last run measured it
(SRAMs at 3.5 mW each included), and 12 mW for ``afd_fair``, scaled from
that by cell area with its register file. Both are estimates.

.. list-table::
   :header-rows: 1

   * - Power in the analysis
     - Total (mW)
     - Drop (mV)
     - Drop (%)
     - Limit (%)
   * - top cells only (partitions at 0)
     - 11.3
     - 5.7
     - 0.82
     - 2.5
   * - top cells and partition estimates, VDD
     - 164.9
     - 27.7
     - 3.96
     - 2.5
   * - top cells and partition estimates, VSS
     - 164.9
     - 22.1
     - 3.16
     - 2.5

With the partitions in, both rails miss the top's share of 2.5 %. The
worst point is inside ``u_port2`` (60.75, 42.13 um, near its middle), not
at the SRAM rows along the edge that the floorplan's estimate feared. VDD
reads worse than VSS because its M9 straps meet the bump pads once each
(125 points), where the VSS straps meet most pads twice (180 points). The
power is also larger than planned: 165 mW against the estimate of 115 mW,
since each ``afd_port`` measured 35.4 mW where the plan allowed about 22.
The next steps are M9 straps placed under each bump pad of both rails, a
denser M8 and M9 mesh over the port partitions, and the partitions' own
measured power once their runs pass.

Activity comes from the top's workload at TT without cell delays, so
glitch power is left out. The drop inside the partitions (0.43 % in the
last ``afd_port`` run) comes on top, against their own 0.5 %.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the three levels' final netlists and
extracted parasitics (each partition copy under its instance path) in
``sta``, one corner a session, with the top's functional constraints and
the partitions' SRAM derate. The netlists and parasitics came from the
routed databases through ``flow/afd_top/export.tcl``; the top's was
extracted despite the two shorts of run 011, so these figures are
provisional.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Worst setup
     - +19.3
     - +228.9
   * - Worst hold
     - -1.8
     - -2.5
   * - Descriptor, setup / hold
     - +92.4 / +253.4
     - +468.3 / +99.1
   * - Verdict, setup / hold
     - +176.0 / +124.5
     - +486.6 / +58.5
   * - Broadcast out of ``u_fair``, setup / hold
     - +276.6 / +125.0
     - +564.0 / +56.2
   * - Broadcast into the ports, setup / hold
     - +75.6 / +262.5
     - +447.6 / +104.4
   * - Configuration in, setup / hold
     - +112.3 / +239.3
     - +477.9 / +98.1
   * - Configuration out, setup / hold
     - +93.1 / +122.8
     - +426.8 / +60.5
   * - Depth lanes into ``u_fair``, setup / hold
     - +333.4 / +242.3
     - +577.8 / +110.0
   * - Insertion delay of ``clk``, 18,580 flop and macro clock pins
     - 423.2 to 483.3
     - 248.9 to 276.9
   * - Flat skew of ``clk``
     - 57.7
     - 26.7

Insertion delay stays under the 595 ps limit and the flat skew under
100 ps at both corners. Every boundary has at least 56 ps of hold at FF.
The worst setup path is the register-port crossing under its 840 ps bound.

The two hold misses are input ports (``dsc3_tuple[71]`` to its pin
register). In the flat session the constraints take the mean clock arrival
over all 18,580 registers, partitions included, and name a register of
``u_port2`` (383 ps early) as the reference, where the top alone takes one
of its own registers. The port budgets are the top's, judged at its own
level, so these two are not faults of the layout; the script still counts
them.
