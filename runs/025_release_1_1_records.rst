025: release 1.1 again: the levels' views, a smaller patch tried, DRC seeds on the patch
========================================================================================

Run 024 left three items of release 1.1 open: the levels' views check,
``afd_port``'s routed utilization and the top's ``frozen`` check. This run
diagnoses the first, tries three ways to shrink the patch for the second,
runs the third again on the sign-off command's new version, checks more of
the patched partition with the DRC deck, and repeats the clean
``make signoff`` with release runs after it.

The levels' views check
-----------------------

Run 024 found ``afd_port``'s new Liberty view optimistic against flat
timing on ``in_epoch`` by up to 6.3 ps (hold at SS), on paths whose cells
are release 1.0's. The cause was the check, not the view: its script read
the partitions' views from the fixed folder ``build/``, which in release
1.1's tree (``build/eco/tree``) holds release 1.0's views. Release 1.1 adds
loads on ``in_epoch`` (the scrubbers' lag), and release 1.0's view does not
carry them:

.. code-block:: text

   pin("in_epoch[4]"), hold_rising, first values     release 1.0: -4.13   release 1.1: -0.41
   pin("in_epoch[4]"), setup_rising, first values    release 1.0: 78.60   release 1.1: 72.37

The view of release 1.0 asks 3.7 ps less hold and 6.2 ps more setup than
release 1.1's, which is the gap the check reported, with the sign that it
had. The script now reads the views under ``LEVELS_BUILD``, which
``make`` sets to the tree that it checks (commit ``0a0cd8f``); the placed
netlist writer of the early checks had the same fixed folder and takes its
abstracts the same way. Run again on run 024's layouts, the check passed
at SS with every group within 0.3 ps of flat timing; the clean run below
gives the figures of record.

A smaller patch
---------------

Release 1.1's patch reuses a released net only where an exact comparison
over all values of at most 16 registers agrees, so it copies the lookup's
and the scrubbers' wide compares, and their repair adds the rest:
``afd_port``'s cell area grows by 80 um2, to 55.55 % of the core against the
55 % that the floorplan check allows. That was the first way. Two more
were tried, each patching and routing release 1.0's database as
``make eco`` does (``make eco-attempts``, commit ``49afbef``, on run 024's
build: the same start, synthesis and start netlist):

- ``cut``: a new net is proved equal to a released one over the released
  twins of its inputs (cut points), from the registers up, so that a wide
  compare can match gate by gate. Each step still tries every value of at
  most 16 cut points, and every cut point is itself proved.
- ``cut`` with a slack rule: a released net takes new loads only where its
  setup slack at SS in the released layout, on extracted wires, is at
  least 50, 100 or 200 ps (``flow/common/eco_slack.tcl``), since the
  released cells on its path are held and the repair cannot speed them up.
  The three figures bound the rule from little refused to most of the
  compares copied again.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells copied / nets reused
     - Setup after routing, SS
     - Cell area, utilization
   * - release 1.1 (exact over 16 registers, run 024)
     - 659 / 294
     - +8.3 ps
     - 2,635.9 um2, 55.55 %
   * - ``cut``
     - 615 / 266 (745 nets proved over cut points)
     - -46.4 ps (TNS -766 ps)
     - 2,605.6 um2, 55.24 %
   * - ``cut``, slack of 50 ps or more
     - 694 / 289 (71 proved nets refused)
     - -29.4 ps (TNS -203 ps)
     - 2,628.7 um2, 55.48 %
   * - ``cut``, slack of 100 ps or more
     - 1,032 / 264 (379 refused)
     - -34.1 ps (TNS -741 ps)
     - 2,658.9 um2, 55.79 %
   * - ``cut``, slack of 200 ps or more
     - 1,390 / 125 (695 refused)
     - -116.5 ps (TNS -4,773 ps)
     - 2,656.8 um2, 55.76 %

Reuse over cut points saves 30 um2 but misses setup. The worst path runs
from a table SRAM's read data through the released, repaired lookup
compare into the scrubber's new stale check and its position increment:

.. code-block:: text

   u_table.g_way[3].u_sram.u_macro/rd_out[51]   469.3 (released SRAM, then 4 released cells)
   remap1248/Y (OAI21x1, released)              596.6
   eco_cell_337 ... eco_cell_360 (copied, 12 cells with repair's buffers)
   g_scrub[3].u_scrub.position[7]/D            1007.7   slack -29.4 (cut, 50 ps rule)

The released net arrives at 600 ps; behind it the new synthesis builds the
lag subtraction and the turn logic deeper than release 1.0's repaired
scrubber did, and the repair can size only the new cells. Refusing nets of
less slack copies more (1,032 and 1,390 cells), and the copies, placed
among the released cells and repaired, miss by more: copying the whole
cone from the SRAM is what makes release 1.1's patch meet timing, and it
costs the area. Even the smallest patch, which misses timing, stays over
55 %. The target stays open with release 1.1's 55.55 % as its best figure
that meets timing (``signoff/pending``); what limits it is the depth of the
new scrubber logic behind the SRAM read data against held released cells.

While trying these, a copied cell with two outputs (a full adder) whose
other output stood for a released net, or the complement of one, drove one
net together with that net's inverter; the script now gives such an output
a spare net of its own. Release 1.1's patch is unchanged by the fix:
``patch.tcl`` and ``patch.rpt`` compare equal, byte for byte, to run 024's.

The top's frozen check again
----------------------------

The sign-off command is now at version 1.6d. ``signoff run
signoff/afd_top_eco.toml --only frozen`` on run 024's build gave the same
error:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

Naming release 1.0's database (``build/afd_top/final.odb``) as the start
does not serve either: the command's OpenROAD cannot read the router's
database ("incompatible database schema revision 0.139 > 0.129"). The item
stays in ``signoff/pending`` as a tool fault, with ``make eco``'s
byte-for-byte comparison of the top's DEF with release 1.0's in its place.

DRC seeds on the patched partition
----------------------------------

``make drc-seeds LEVEL=afd_port_eco DRC_DEF=build/eco/tree/afd_port/final.def``
ran the deck on run 024's patched ``afd_port`` GDS with seeds 1 to 6, and
``drc_coverage.py --cells`` (commit ``71baa4d``) counts the patch's added
cells in the tiles seen (``runs/excerpts/025_drc_coverage_afd_port_eco.txt``,
which also lists the tiles not seen):

.. code-block:: text

   seed1   36   36   36   30.8 %   pass (0 markers)
   seed2   36   17   53   45.3 %   pass (0 markers)
   seed3   36    8   61   52.1 %   pass (0 markers)
   seed4   36    5   66   56.4 %   pass (0 markers)
   seed5   36    4   70   59.8 %   pass (0 markers)
   seed6   36    1   71   60.7 %   pass (0 markers)
   patch: 1297 added cells in 31 tiles; 29 of those tiles seen, holding 1269 of the cells (97.8 %)

Each seed took 9 to 11 minutes, and the sixth found one new tile: the draw
favours some tiles, so further seeds were not run. Two tiles that hold 28
of the added cells, and 46 tiles of the die, were not checked by the deck.
Release 1.0's ``afd_port`` had 50.4 % over seeds 1 to 3 (run 023).

The clean run's patched DEF is the same file as run 024's, and its GDS
differs only in the date stamps of its library and structure records
(3,341,162 records compared, 163 differ, all dates), so these seeds stand
for the run of record too.
