025: release 1.1 signed off: the levels' views, the top's frozen start, a smaller patch tried
=============================================================================================

Run 024 left three items of release 1.1 open: the levels' views check,
``afd_port``'s routed utilization and the top's ``frozen`` check. This run
finds the first to be a fault of the check and mends it, tries three ways
to shrink the patch for the second, gives the third a start database that
the sign-off command reads, checks more of the patched partition with the
DRC deck, and repeats the clean ``make signoff``, with a release run of
each level after it. All three levels give SIGNOFF PASS, ``frozen`` judged
at ``afd_port_eco`` and ``afd_top_eco``; the utilization stays open.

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

A fourth way, giving area back by downsizing released cells, was bounded
and not run. The patched partition holds 2,398 cells outside the clock
tree that have a smaller cell of the same function and threshold voltage
among those the flow may use (the ``xp`` and ``x1p`` sizes are barred);
moving every one of them to the smallest, whatever its slack, would free
64.0 um2 (``BUFx4`` to ``BUFx2`` alone 27.8 um2), against the 54 um2 that
55 % needs. The repair chose those sizes for a partition that meets setup
by 9.6 ps, so most of them cannot shrink, and the bound is far from
enough.

While trying these, a copied cell with two outputs (a full adder) whose
other output stood for a released net, or the complement of one, drove one
net together with that net's inverter; the script now gives such an output
a spare net of its own. Release 1.1's patch is unchanged by the fix:
``patch.tcl`` and ``patch.rpt`` compare equal, byte for byte, to run 024's.

The top's frozen check again
----------------------------

The sign-off command is now at version 1.6d. ``signoff run
signoff/afd_top_eco.toml --only frozen`` on run 024's build gave the same
error as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

Naming release 1.0's database as built (``build/afd_top/final.odb``) as
the start does not serve: the command's OpenROAD cannot read the router's
database ("incompatible database schema revision 0.139 > 0.129"). The
command reads a database of its own revision, and ``.odb`` is one of the
start's forms. ``make eco`` now writes release 1.0's top as such a
database: ``flow/afd_top/release_start.tcl``, run by that OpenROAD, reads
release 1.0's top DEF with release 1.0's partition abstracts and writes
``build/eco/top_start/afd_top.odb`` (commit ``b93a2b4``). The top's
configuration names it as the start and keeps the netlist, placement,
clock tree, ports, pins, pin order and outline. On a rebuilt release 1.0
top it gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 81 s
           note: nothing fails under the pending row afd_top_eco:frozen in signoff 1.6d: remove the row if its fault is mended

The row left ``signoff/pending`` in the same commit, and the byte-for-byte
comparison of the top's DEF that stood in for the check was removed, since
the command now judges the item. The clean run below judges it at the top.

Partition views one corner a session
------------------------------------

The sign-off command's notes on closing now say to write a block's timing
views in one session a corner, since with several corners loaded the fast
view takes the slow clock-to-output and hides hold misses at the top. The
flow already does so: ``flow/common/abstract.tcl`` loads only the corner
that ``CORNER`` names, and ``flow/flow.mk`` runs it once for each of SS, TT
and FF, for the released partitions and the patched one alike. Nothing was
changed.

DRC seeds on the patched partition
----------------------------------

``make drc-seeds LEVEL=afd_port_eco DRC_DEF=build/eco/tree/afd_port/final.def``
ran the deck on the patched ``afd_port`` GDS with seeds 1 to 6, first on
run 024's build and then on the clean run's below, and ``drc_coverage.py
--cells`` (commit ``71baa4d``) counts the patch's added cells in the tiles
seen. Both gave the same table (``runs/excerpts/025_drc_coverage_afd_port_eco.txt``,
from the clean run, which also lists the tiles not seen):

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

The clean run's layouts, whose patched partition these seeds checked the
second time, have these SHA-256 sums, so that a later run can be compared
with them:

.. code-block:: text

   build/eco/tree/afd_port/final.def   bab8f977f9c3b894b062cf0e9b7451c1ec65f705d4b823059ca42ac45f1d4031
   build/eco/tree/afd_port/final.gds   1cf25d9579c5f380daec49024eb6ee77d74c2e280bf24a6793b1ce1dc1759b77
   build/afd_port/final.def            5c78c017dc6fc1ceb0aebfb6d6c3901744a8c1515c1c6d1a6ba51a2f31d1b79e
   build/afd_top/final.def             7b38dfc65fff4d4e4f47ba9c8b1eb8464b9770fa811307f5a9ba3fbf12e7334a

The GDS carries the date of its writing in its library and structure
records, so its sum differs from run to run; the DEFs carry no date.

The clean run
-------------

Commit ``b93a2b4`` named the top's new start in a variable that ``make``
had not yet read where the ``eco`` rule stands, so a first clean run at
that commit built no start, and the top's ``frozen`` check failed with
"there is no file build/eco/top_start/afd_top.odb"; it was stopped there.
Commit ``42bb77f`` defines the variable first. The run of record is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at ``42bb77f``
with an empty build folder, which builds release 1.0's layouts from the
released files, patches ``afd_port``, writes the top's start, runs the
sign-off command on each level of release 1.1 and the own checks beside
it. It took 1 hour 23 minutes:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/excerpts/025_port_record.txt``, ``025_fair_record.txt`` and
``025_top_record.txt`` hold the three item lists. The ``--record`` run
wrote ``afd_top_eco``'s figures to ``runs/signoff.csv`` for the first time,
since run 024's top did not pass; the partitions' figures are run 024's to
the last digit.

.. list-table:: Sign-off figures of release 1.1 (run 025)
   :header-rows: 1

   * - Figure
     - ``afd_port_eco``
     - ``afd_fair``
     - ``afd_top_eco``
   * - Setup, SS / TT / FF (ps)
     - +9.6 / +93.0 / +130.9
     - +25.6 / +144.2 / +204.5
     - +45.3 / +178.6 / +228.7
   * - Hold, SS / TT / FF (ps)
     - +30.9 / +20.6 / +11.9
     - +37.6 / +24.5 / +13.4
     - +24.5 / +11.7 / +3.9
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 1,297, 518, 0, 0; 2,509 (placement 518 and clock tree 24 changes,
       all under ``except``)
     - not configured
     - 0, 0, 0, 0; 0 (netlist, placement, clock tree, ports, pins, pin
       order and outline: 0 changes)
   * - Power (mW)
     - 36.65
     - 16.93
     - 174.19, each partition copy with its own run's power
   * - IR drop, VDD / VSS
     - 0.411 / 0.466 %
     - 0.458 / 0.419 %
     - 1.646 / 1.633 %
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.6 / 97.1 %
     - 100 / 100 %
     - 99.4 / 99.0 %
   * - DRC, default draw
     - 36 of 117 windows, pass
     - 36 of 66 windows, pass
     - 130 of 650 windows, pass

The own checks (``runs/excerpts/025_own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - setup +11.6 ps, hold +26.0 ps
   * - flat timing, FF
     - setup +228.7 ps, hold +4.1 ps
   * - flat clock
     - insertion 511.8 ps at most, skew 72.6 ps
   * - scan shift
     - 4 chains in each partition and 16 at the top, every flop seen once
   * - four-state reset run
     - no control output unknown from ``clk`` cycle 48 on
   * - levels' views
     - PASS at SS and FF, every group within 0.3 ps of flat timing
   * - levels' budgets
     - PASS at SS and FF
   * - floorplan and targets
     - FAIL: ``afd_port`` utilization 55.55 % (pending); every other item
       passes

The smallest margins are release 1.0's: hold +3.9 ps at the top by the
partitions' views and +4.1 ps flat, on the same descriptor input.

Release runs
------------

After the clean run, each level had its release run in the same clone,
``signoff run signoff/LEVEL.toml --release``, one at a time, each into a
folder of its own. A release run holds every check to the release bars,
allows nothing pending, and compares the figures with the record that the
clean run had just written:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_fair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed 17 of 17 items at each partition and 19 of 19 at the top.
The item lists are in ``runs/excerpts/025_port_release.txt``,
``025_fair_release.txt`` and ``025_top_release.txt``. Release 1.1's layouts
and sign-off configuration are therefore commit ``42bb77f``. The floorplan
check's utilization item is the project's own and not a check of the
command, so the release runs do not judge it; it stays open in
``signoff/pending``.

What was not run
----------------

- The smaller patches were tried on a copy of run 024's build, not in the
  clean run; their figures come from the flow's own timing after
  routing, not from the sign-off command.
- Downsizing released cells to give area back was bounded from the cell
  list, not run (section "A smaller patch").
- The DRC deck saw 71 of ``afd_port_eco``'s 117 tiles (46 not seen, two of
  them holding 28 of the patch's cells) and the default draw of 130 of the
  top's 650; the other tiles were not checked.
- Release 1.0's hand-off views were not built again; release 1.1's are in
  the tree (``build/eco/tree/handoff/``).
