023: release 1.0 records, DRC coverage and the fair-share partition's survivors
===============================================================================

Release 1.0 was built again on a new machine from committed files: ``make``
at ``66d14a1`` in an empty build folder gave ``final.def`` files byte for
byte equal to those of a second build of the same commit from a
``git archive`` copy. The sign-off command's whole run of ``afd_port`` on
the rebuilt layout passed (28 checks, ``record`` among them) with the
figures of run 022: setup +9.463 ps at SS, hold +11.896 ps at FF, IR drop
0.467 %, power 36.27 mW, mutants 90 % and 100 %, die 10,248 um2. The other
levels were not run whole again here.

README
------

The hold-buffer row read "+3.9BUF" for ``afd_top``, where run 022 gives
3.84 %. The other figures of the table and of the release section agree
with run 022 and its excerpts. A tag does not travel with the repository,
so the README now names each release by its commits.

DRC coverage
------------

On a die of more than 36 windows the deck of the sign-off command checks 36
windows or a fifth of them, whichever is more, and ``--seed`` draws others.
``make drc-seeds LEVEL=... SEEDS=...`` runs the command's ``drc`` once for
each seed, each with an ``--out`` of its own, and
``scripts/drc_coverage.py`` maps each window GDS of those runs to its tile
of the die. Seeds 1 to 4 ran on ``afd_fair``, 1 to 3 on ``afd_port`` and 1
and 2 on ``afd_top`` (each run is the default draw with that seed), on
release 1.0's GDS. Every run passed with no marker:

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Per run
     - Seen after each seed
     - Time a run
   * - ``afd_fair``
     - 66 (11 x 6)
     - 36
     - 36, 46, 49, 52 (78.8 %)
     - 12 to 16 min
   * - ``afd_port``
     - 117 (13 x 9)
     - 36
     - 36, 51, 59 (50.4 %)
     - 15 to 16 min
   * - ``afd_top``
     - 650 (26 x 25)
     - 130
     - 130, 186 (28.6 %)
     - 33 to 55 min

The draws are far from uniform: each new seed of ``afd_fair`` added 10,
then 3 and 3 new tiles, so more seeds would not have closed the gap in the
time a session allows. A third seed of the top was stopped unfinished to
free the machine for the sign-off of release 1.1. The tiles not seen are
listed in ``runs/excerpts/023_drc_coverage_LEVEL.txt``. No own deck stands
in for the others.

The coverage script fails when a run folder holds no window GDS (tried on
an empty folder: "no window GDS in .../drc") or no ``drc`` status.

Fair-share partition's survivors
--------------------------------

Before, the fair-share partition's draw caught 26 of 30 and 18 of 20. The
top-level bench now writes an unmapped alias of every target and reads
every target again, reads ``LOOP_PREVIOUS`` back after a ``LOOP_SHARE``
write that follows a full-scale depth report, and writes every target just
before a four-cycle ``rst_n``. Each check was seen to fail on a copy of the
RTL with its mutant made by hand. After, the draw catches 29 of 30 and 20 of
20, and the top's own draw still catches 27 of 30 and 20 of 20 with the same
three survivors. The one survivor left, bit 0 of ``valid`` stuck at 0 in the
datapath's ``busy``, cannot reach a pin; the verification notes give the
argument and the property check that agreed with it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``afd_fair``, all
     - 26 of 30
     - 29 of 30
   * - ``afd_fair``, control
     - 18 of 20
     - 20 of 20

Pictures
--------

``make pictures`` also draws each level's routed cells coloured by the unit
that owns them, from the DEF, without grid or wires
(``doc/images/LEVEL_units.png``, from release 1.0's layouts).
