032: afd_port's outline sized for its netlist, release 1.3 signed off
=====================================================================

Run 031 routed release 1.3's ``afd_port`` at 56.94 % against the
specification's 54 %, because its floorplan kept release 1.1's die
(123.984 x 82.656 um) while the set ages added about 260 um2 of routed
cells. The die-area goal of that time (10,190 to 10,400 um2) held the
outline, and the three layouts of run 031 all kept it. The specification's
limits now admit an outline that follows the netlist: ``afd_port`` 10,190
to 11,100 um2 and ``afd_top`` at most 68,000 um2. The same copy of the
limits drops the top bench's guard against a way kept busy for 64 cycles,
and the top model takes depth reports from r + 3 as the interface states.

What changed
------------

- ``afd_port``'s floorplan sizes the core again as the plan does (section
  "Outlines"): the scan netlist's cell area (2,525.2 um2) times the growth
  of 1.104, plus the four SRAMs (2,809.0 um2), at 54 % and 1.5:1. That gives
  a die of 127.392 x 84.960 um (10,823 um2) and a core of 125.226 x 82.620
  um. ``afd_fair`` keeps release 1.0's outline, whose routed utilization
  (53.65 %) is inside the band.
- The pin files held each pin at its absolute place on release 1.1's dies.
  They now name that die (``released_die``), and the floorplan carries
  each pin onto the current die along its edge, snapped to its layer's
  pitch: a partition's pins keep their fraction of the edge, the top's
  their distance from the middle of their channel or spine band, so that
  sides, layers, shapes and order stay. A check after each file stops on a
  pin that changed its order or touches its neighbour. The generator,
  changed to write ``released_die``, gives the three files byte for byte
  from run 031's layouts, whose pins are release 1.1's.
- The top's floorplan derives its outline from the abstracts as before:
  266.784 x 248.800 um (66,376 um2), the east column at x = 139.392 um,
  ``u_fair`` at (78.528, 96.960) um, the north row at y = 163.840 um.
- The floorplan check accepts a core sized at 0.54 and the level's aspect
  ratio, or a kept die at that ratio; its bad-input case now plants a
  sizing at 0.58 (27 of 27 cases seen). ``signoff/pending`` is empty, so
  the utilization check must pass on its own.
- The bump feed points of ``afd_top_lp`` were written again from the new
  grid by ``make bumps-afd_top`` (25 bumps of each rail, 375 and 330 feed
  points).

The first layout of the new outline, about a minute for ``afd_port``,
routed at 54.07 % with 2,785.0 um2 of cells, 1.103 times the netlist's
cell area, so the growth factor was not measured again. The router gave
setup +6.3 ps and hold +8.6 ps; a sign-off run of ``slack``, ``electrical``
and ``layout`` alone gave +9.6 and +8.9 ps and 32.25 mW. The top then
routed with setup +45.2 and hold +6.4 ps by the router and no overflow
left after global routing.

Sign-off
--------

Run 032 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a fresh
clone with an empty build folder at ``fddbab2``
(``runs/excerpts/032_signoff.txt``)::

    SIGNOFF PASS afd_port_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afd_fair_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afd_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passes, with nothing listed: the floorplan and target
checks of every level (``utilization 54.07%`` and ``53.65%``), flat timing
at SS and FF, the levels' views and budgets, scan shift and the four-state
reset run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 (release 1.1's outlines)
     - Run 032
   * - ``afd_port`` die, utilization
     - 123.984 x 82.656 um, 56.94 %
     - 127.392 x 84.960 um, 54.07 %
   * - ``afd_top`` die
     - 259.968 x 244.192 um (63,482 um2)
     - 266.784 x 248.800 um (66,376 um2)
   * - Engine power (goal at most 156.0 mW)
     - 143.40 mW
     - 143.62 mW (4 x 32.25 + 6.40 + 8.21)
   * - Energy per verdict
     - 60.2 pJ
     - 60.3 pJ
   * - Setup at SS: ``afd_port`` / ``afd_fair`` / top / flat
     - +8.7 / +24.6 / +43.2 / +17.3 ps
     - +9.6 / +24.6 / +53.2 / +17.3 ps
   * - Hold at FF: ``afd_port`` / ``afd_fair`` / top / flat
     - +8.6 / +11.6 / +9.4 / +8.1 ps
     - +8.9 / +11.6 / +5.8 / +6.4 ps
   * - Flat insertion and skew
     - 525.8 / 86.7 ps
     - 521.0 / 78.7 ps
   * - Hold buffers, ``afd_port`` / top / flat
     - 3.35 / 7.01 / 3.59 %
     - 3.68 / 8.01 / 3.97 %
   * - Static IR drop, top + ``afd_port``
     - 1.45 + 0.41 %
     - 1.05 + 0.39 %
   * - Mutants, ``afd_port`` / top
     - 28 and 20 / 27 and 16
     - 27 and 20 / 27 and 18 (27 and 16 by the own bench)

The top's hold at FF is its smallest margin, +5.8 ps by the partitions'
views and +6.4 ps flat, on its own paths; the partitions' views and flat
timing agree within 0.4 ps on every pin group. ``afd_fair``'s figures
equal run 031's, as its inputs did not change.

``afd_port``'s draw caught 27 of 30: besides bit 28 of a packet counter
and ``~stage2_on_set`` in the scrubber's write enable, the posted-write
term of the scrubber's ``conflict`` survived. Run 031's draw of the same
netlist set that mutant aside by the sign-off command's rule and drew
another; the verification notes give why no pin shows it (a descriptor
that reaches the set after the scrubber's read is always seen by the
stage-2 term first). The top's draw left the survivors of CI at
``290f355``.

The release runs (``signoff run signoff/LEVEL.toml --release``, which holds
each level to the release bars and compares its figures with the record)
ran in the same clone at ``f204419``, which adds the renewed
``runs/signoff.csv`` to ``fddbab2`` (``runs/excerpts/032_release.txt``)::

    SIGNOFF PASS afd_port_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afd_fair_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afd_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 17, 17 and 20 items.

CI (``.ci/run`` in a fresh clone with an empty home folder) passed at
``fddbab2``: 14 steps, 0 failed; the top's bench with coverage and mutants
took 1,336 s beside the sign-off run.

DRC by the sign-off command's seeds (``make drc-seeds``) on ``afd_port``:
seeds 1 to 6 saw 68 of its 117 tiles (58.1 %), 72.5 % of its standard-cell
area and 49.8 % of its die margin, with no marker
(``runs/excerpts/032_drc_coverage_afd_port_lp.txt``). The top's and
``afd_fair``'s were checked by the recorded run's seed only, 135 of 675 and
36 of 66 windows, no marker. The other tiles were not checked.

Views for a chip that placed release 1.2
----------------------------------------

``scripts/compare_views.py`` on the Liberty views of release 1.2's
``afd_port`` (``make release-1.2``) and run 032's: at SS the
clock-to-output fell by up to 68.3 ps (``out_handle[3]``, ``cfg_rdata``)
and the setup and hold requirements grew by up to 44.4 ps; at FF by up to
39.5 and 21.4 ps. The integration notes, section "Changes in release
1.3", give the new outlines and pin places.
