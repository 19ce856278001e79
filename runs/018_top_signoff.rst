018: first whole sign-off run of the top
========================================

The top was judged whole on the layouts of commit ``893bb00``: routed on the
partitions' views of run 016, with the grid of run 015. 25 checks pass,
among them slack, clocks, electrical, routing, lvs, ir, power, bench,
gatesim, coverage and mutants. Five fail:

.. code-block:: text

   FAIL  equiv   fail macros: 20 of 1161 macro inputs differ from the synthesised netlist: u_port3/scan_in[0] ...
   FAIL  rtl     fail macros: 20 of 1161 macro inputs differ from the RTL: u_port3/scan_in[0] ...
   FAIL  drc     fail rule/V4.S.1-2-3: 7 of 'Min. spacing between V4 : 33nm' at (109.07, 94.88) in afd_top ...
   FAIL  levels  fail afd_port: no run of its own has judged this GDS
   ERROR record  runs/signoff.csv has no row for afd_top

- ``equiv`` and ``rtl``: the RTL ties the partitions' scan inputs low, and
  the layout stitches them into the top's chains. A partition reads
  ``scan_in`` only while ``scan_en`` is high, so the configuration now holds
  those pins low for the comparison, as it holds ``scan_en``. ``--only
  equiv`` then passes (6 of 6); ``rtl`` has not run again.
- ``drc``: seven V4 spacing markers in the top's own wiring, the first in
  the lower spine gap. Not diagnosed yet; the router's own check reported
  no marker.
- ``levels``: ``afd_port`` has no PASS of its own while its mutants item is
  open, and the partitions' GDS were streamed again after their runs.
- ``record``: the run was made without ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS (ps)
     - +15.6
   * - Hold slack, func FF (ps)
     - +7.4 (in the partial run of run 017)
   * - Power in the workload run (mW)
     - 165.4
   * - Static IR drop VDD / VSS
     - 1.64 % / 1.59 %
   * - Synthesized cells of the top's own logic
     - 7,903

The top is timed by the partitions' views here, so paths inside them are
left out; flat timing across the levels is the project's own script. It did
not run on these layouts, because a later partial run of ``afd_port``
emptied the folder that holds its parasitics.
