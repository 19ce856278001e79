014: partition outlines sized for the routed design
===================================================

Both partitions routed clean in run 005, but over the utilization target,
since their outlines were sized from the scan netlist alone:

.. code-block:: text

   Cells final: 16358 cells, 2508.2 um2, macros 2809.0 um2, utilization 56.5 %    (afd_port)
   Cells final: 18016 cells, 2825.0 um2, macros 234.1 um2, utilization 58.5 %     (afd_fair)

The port buffers, the clock tree, the repairs and the hold buffers come after
the floorplan and took the cell area from 2,272.6 to 2,508.2 um2 in
``afd_port`` (x 1.104) and from 2,599.8 to 2,825.0 um2 in ``afd_fair``
(x 1.087). The outline now takes that growth as a factor of each level, so
the core is (netlist cell area x growth + macro area) / 0.54. The floorplan
log prints both the utilization at the floorplan and the one expected once
routed:

.. code-block:: text

   Outline: cells 2272.6 um2, growth 1.104, routed cells 2508.9 um2, macros 2809.0 um2, target core 9848.0 um2
   Outline: die 124.272 x 82.848 um, core 122.094 x 80.460 um, utilization 51.7 % now, 54.1 % once routed
   Outline: cells 2599.8 um2, growth 1.087, routed cells 2826.0 um2, macros 234.1 um2, target core 5666.9 um2
   Outline: die 109.728 x 54.880 um, core 107.568 x 52.650 um, utilization 50.0 % now, 54.0 % once routed

Both levels were rerun from the floorplan to the final database, views and
GDS at 4 threads, from the same netlists. Every stage met setup and hold
over SS and FF together (the placement's hold figure is before the tree).
No cell is SLVT.

.. list-table::
   :header-rows: 1

   * - Stage: WNS / hold (ps)
     - ``afd_port`` before
     - ``afd_port`` after
     - ``afd_fair`` before
     - ``afd_fair`` after
   * - place
     - +51.4 / -21.5
     - +57.4 / -21.5
     - +52.3 / -21.3
     - +50.9 / -21.3
   * - cts
     - +19.0 / +15.0
     - +25.9 / +15.0
     - +14.4 / +15.1
     - +10.5 / +15.2
   * - grt
     - +15.7 / +13.4
     - +10.9 / +12.3
     - +24.3 / +14.8
     - +23.3 / +14.1
   * - final (extracted)
     - +19.2 / +12.0
     - +18.5 / +12.9
     - +29.2 / +13.2
     - +33.0 / +14.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``afd_port`` before
     - ``afd_port`` after
     - ``afd_fair`` before
     - ``afd_fair`` after
   * - Die (um)
     - 121.536 x 81.056
     - 124.272 x 82.848
     - 105.696 x 52.896
     - 109.728 x 54.880
   * - Core area (um2)
     - 9,408.8
     - 9,823.7
     - 5,226.6
     - 5,663.5
   * - Routed cell area (um2)
     - 2,508.2
     - 2,514.3
     - 2,825.0
     - 2,814.3
   * - Growth from the netlist
     - 1.104
     - 1.106
     - 1.087
     - 1.083
   * - Hold buffers
     - 1,530 (5.00 %)
     - 1,495 (5.40 %)
     - 952 (3.05 %)
     - 960 (3.12 %)
   * - Global route overflow, final
     - 0
     - 0
     - 0
     - 0
   * - Router and fill check markers
     - 0
     - 0
     - 0
     - 0
   * - Routed utilization (floorplan check)
     - 56.5 %
     - 54.19 %
     - 58.5 %
     - 53.82 %

The growth came out within 0.5 % of the factors, so both levels land inside
the floorplan check's 53.0 to 55.0 % band. ``make check-floorplan-afd_port
check-floorplan-afd_fair`` passes on the routed DEFs (aspect 1.5000 and
1.9994, widths on 0.048 um, heights 0.032 modulo 0.064, no signal on the
top's 351 and 235 reserved M6 tracks), and the target check gives 0 % SLVT
and hold buffers at 5.40 % and 3.12 % of cell area.

The floorplan check first stopped on the routed DEF (``via ) of net _00002_
is not defined``). Its DEF reader skipped one word too few after a routing
patch (``RECT ( 5 -9 23 9 )``), and now skips all seven.

The top has not been rerun on the new views. Its outline follows from them
(260.544 x 244.576 um by the plan's rules), so its placement, tree and
routing are to be redone.
