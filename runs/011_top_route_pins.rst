011: top detailed route at the die edge and the partition pins
==============================================================

First run
---------

The floorplan had the core equal to the die, so the rails and the first
M5 strap ran along the die edge, under the descriptor pins on the west edge
and the register, clock and scan pins on the south edge. The router's vias
down from those pins met the VDD strap: a cut short between
``dsc2_tuple[55]`` and VDD on V3 at (0.036, 82.338) um, for example, and
the router left 668 violations after its first round (its report and
message are in ``tools/logs/router.txt``).

The core now stands one margin (1.08 um, four rows) inside the die on every
side, and the grid's rails and straps stop there. The offsets of the M7
straps are given against the die, so they stay on the M7 tracks.

Second run
----------

With the margin, detailed routing came down from 4,054 markers to 14 to 21
within five iterations and then stalled there. All of them sit at partition
pins, on three kinds of fault:

- ``Metal Spacing`` between a top wire on M5 and the partition (10). The
  partitions' abstracts merge their M5 wires near the pin edge into one
  obstruction, ``RECT 40.656 0 53.448 0.227`` on M5 in ``afd_port``, which
  covers the pins themselves, so a wire that ends on a pin is read as too
  close to the obstruction beside it.
- ``Short`` between four nets and VSS on M6 at the south edge of ``u_fair``
  (y = 93.056 um), where the top's own M6 VSS strap (92.928 to 93.216 um)
  ran along the pin edge.
- ``Cut Spacing`` of 64 V6 cuts between the top's M7 straps and the
  partitions' M6 straps, at eight crossings over the partitions.

The top's own M6 straps now sit 24 tracks above the partitions' phase,
which keeps them at least 1.8 um from every pin edge.

Third run
---------

Detailed routing stalled at 11 markers, and the check after fill reads 28:

- 10 ``Metal Spacing`` at the same two pins of every ``afd_port`` copy (x =
  40.92 and 50.86 um in its frame, beside ``in_tuple[10]`` and
  ``in_tuple[41]``) and one at each edge of ``u_fair``, all against the
  abstracts' merged M5 obstruction;
- one ``Short`` between ``_03830_`` and ``_03863_`` on M6 at the north pin
  edge of ``u_fair`` (154.0, 145.9 um), which stops extraction;
- 16 ``Cut Spacing`` of V6 cuts and one ``Metal Spacing`` of VSS on M6 where
  the top's M7 straps land on the M6 straps of ``u_port2`` and ``u_port3``,
  next to the partitions' own M6 wires.

The pin markers need abstracts whose obstructions leave the pins and their
neighbourhood as drawn; the V6 markers need the cuts of the M6-to-M7
connection held clear of the partitions' M6 signal wires. Neither is
settled at this level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core equal to the die
     - Core margin
     - Core margin, M6 straps moved
   * - Markers after detailed routing
     - 668 (stalled)
     - 14 to 21 (stalled)
     - 11 (stalled)
   * - Markers after fill (check_drc)
     -
     - 83 (a further 303 from the keep-outs, since removed first)
     - 28
   * - Setup / hold on extracted wires, SS and FF (ps)
     -
     - +32.5 / +8.2
     - +22.7 / +6.4
   * - Fillers
     -
     - 425,418
     - 425,239

Detailed routing now has a time limit (600 s, and 900 s for the routing in
the repair rounds), so a stalled route still writes its database.
