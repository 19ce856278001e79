015: top power grid for the IR share
=====================================

Run 012 found 3.96 % on VDD and 3.16 % on VSS against the top's 2.5 %
(17.5 mV), with the worst point inside ``u_port2``. The analysis takes the
partitions at 35.4 mW (``afd_port``) and 12.0 mW (``afd_fair``), so
153.6 mW of the 164.9 mW, or 219 mA of each rail's 236 mA at 0.7 V, enters
the top's grid through the partitions' M6 straps.

Where the drop accumulates
--------------------------

The ir check spreads no current along a partition's straps. It feeds each
supply pin shape's share of the partition's power at the middle of the
shape: in ``ir/VDD.current.csv`` the M6 node in the middle of a
``u_port2`` VDD strap takes 1.8 mA from the landing on its west and 1.6 mA
from the one on its east, which is 50.6 mA over the 15 VDD straps. Three
parts then add up:

- M6 strap, from the nearest V6 landing to the middle. The strap has
  0.38 / 0.288 = 1.32 ohm/um. With landings P apart and the middle d from
  one of them, the drop is I r d (P - d) / P. The M7 pairs stood 10.752 um
  apart, and the west column's middle lay 5.8 um from a VDD landing:
  3.37 mA x 1.32 x 5.8 x 4.95 / 10.75 = 11.9 mV, against 8.0 mV in the east
  column (2.3 um).
- M8 and M9 mesh. One 1.6 um strap a net every 10 um on M9 is
  0.401 x 10 / 1.6 = 2.5 ohm/square, and every 20 um on M8 5.0 ohm/square
  (3.5 as a sheet). Over the ports (3.6 W/mm2) a bump feeds about 13 mA,
  and a VDD pad met one M9 strap (five points on 14 um, an effective radius
  of about 3.5 um), so the spreading term
  I R / 2 pi x ln(a / (sqrt(pi) r)) is 13 x 3.5 / 6.28 x 2.1 = 15 mV.
- M7, V6 to V8: under 1 mV together (28 V6 cuts are 0.29 ohm, and the V7
  and V8 arrays carry about 1 mA each).

Changes
-------

- M7 pairs every 5.376 um (one strap period) in place of 10.752, still
  0.544 um wide. The phase is chosen by query from the placed ports, on
  the M7 tracks, so that both nets land within 1.27 um of the middle of
  each port column: at most 3.37 x 1.32 x 1.27 x 4.10 / 5.38 = 4.3 mV.
- M8 and M9 pairs every 5.4 um, 1.6 um wide and 1.0 um apart (the deck's
  wide-metal spacing), over the whole die. Each net is then
  0.401 x 5.4 / 1.6 = 1.35 ohm/square both ways, and every 16 um pad lies
  on two or three straps of its net (15 feed points on a VDD pad, against
  5). The spreading term falls to 13 x 1.35 / 6.28 x 1.26 = 3.5 mV. The
  denser M8 bands over the SRAM rows are no longer needed.
- ``flow/afd_top/bumps.tcl`` now stops when a pad on the die meets fewer
  than two straps of its net; it failed on the old grid for all 25 VDD
  pads.

The M7 phase favours the port columns, which draw twice the current of
``u_fair`` per strap; ``u_fair``'s middle lies 2.4 um from its landings.
Inside a partition the current is spread along the straps, so there the
drop between landings 5.376 um apart is about 0.1 mV, and the phase
matters only to this model.

The same analysis (OpenROAD's solver, the sign-off layer resistances and
bump points, partitions' power only) on the pdn database of each variant:

.. list-table::
   :header-rows: 1

   * - VDD drop (mV)
     - M8/M9 at 20/10 um
     - M8/M9 at 5.4 um
   * - M7 every 10.752 um
     - 27.7 (3.96 %)
     - 16.8 (2.40 %)
   * - M7 every 5.376 um, phased
     - 23.8 (3.39 %)
     - 11.5 (1.64 %)

VSS read 23.8 mV before and 11.0 mV after. The partitions' outlines changed
during this work (``afd_port`` 124.272 x 82.848 um, ``afd_fair``
109.728 x 54.880 um, die 260.544 x 244.576 um); the table is on the new
outlines.

V6 markers over the south row
-----------------------------

The 16 ``Cut Spacing`` markers on V6 and the ``Metal Spacing`` of VSS on
M6 of run 011 came from the spine's own M6 straps, not from the cut pitch
or the mirrored straps. Since the abstracts obstruct only the partitions'
own M6 wires, pdngen ran the spine's M5 and M6 straps on over the
partitions up to the first obstruction: 131 shapes reached 0.1 to 77 um
into the five partitions. Where such a stub ended under an M7 strap, the
core grid put a partial V6 array on the stub 2 nm from the partition
grid's array on the partition's strap (at x = 110.14 um in ``u_port2`` and
174.38 um in ``u_port3``), and where a VSS stub ended beside a wire of
``u_port3`` (154.016, 46.27 um) it broke M6 spacing. The pdn script now
puts keep-outs on M1 to M6 over the partitions while pdngen runs and
removes them afterwards: no lower-grid shape reaches a partition, and all
4,320 V6 arrays are whole 4 x 7 arrays at the 0.078 um cut pitch. The
routed layout has no V6 or M6 supply marker.

Sign-off
--------

``signoff run signoff/afd_top.toml --only ir,power`` on the first routed
layout of run 017, with the bump points written again from the new grid
(25 VDD bumps at 375 points, 25 VSS bumps at 315)::

    PASS  power        4 of 4 items passed, 255 s
    PASS  ir           2 of 2 items passed, 719 s
    ir drop/VDD pass 1.6437 % (at most 2.5), 11.5 mV at u_port1 (198.399, 200.656)
    ir drop/VSS pass 1.5847 % (at most 2.5), 11.1 mV at u_port2 (62.127, 43.536)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - This run
   * - Power in the analysis (mW)
     - 164.9
     - 165.0
   * - VDD drop
     - 27.7 mV (3.96 %)
     - 11.5 mV (1.64 %)
   * - VSS drop
     - 22.1 mV (3.16 %)
     - 11.1 mV (1.58 %)

The ir check of run 017 on the final layout read the same 1.64 % and
1.59 %. The partitions' power is still the estimate in ``[power]``, so
these figures are estimates too. With their own 0.5 % each, the total
stays under 3 %.
