031: release 1.3, set ages in place of the scrubbers' claim
============================================================

Release 1.3 mends a functional fault of releases 1.1 and 1.2 in
``afd_port``. A scrubber that had waited 63 busy cycles took the next cycle
that carried a posted write to its way, and the table dropped that way's
part of the write for good. A sampled miss that saw a free way could then
stay out of the table, and a flow's update could be lost, which the
specification allows in neither case. Release 1.3 keeps every posted write,
lets the scrubbers work in free cycles only, and keeps a stale word from
ever hitting again by an age for each set, held in registers. Pins, outline,
floorplan, budgets, the 18-cycle latency and one verdict a port every two
cycles are release 1.2's. Every level was laid out again from its RTL.

The fault at the pins
---------------------

``tests/busy_way/busy_way_tb.sv`` was written first and run on release
1.2's RTL (``459a392``). Two flows of sets 10 and 20, both with start way 0,
take turns on port 0 from cycle t = r + 4,110, so way 0 has a read or a
write in every cycle. ``insert`` puts a sampled flow of set 30 in the slots
of t + 64 and t + 72 with a loop share of 0. ``update`` sizes a later
packet of one of the two flows so that it drops at the full count and not
at a count 1,000 bytes lower. Both fail on release 1.2
(``runs/excerpts/031_busy_way_fail.txt``)::

    ERROR cycle 4254: port 0: verdict handle 0124 drop 0, expected handle 0124 drop 1 (descriptor cycle 4236)
    update: A's packet of t + 208, counter 52000, draw 29f6, share 11204, length 16366
    ERROR cycle 4390: port 0: verdict handle 0168 drop 0, expected handle 0168 drop 1 (descriptor cycle 4372)

The partition bench, rewritten for the corrected rule, fails on the same
RTL in ``wrap`` and ``scrub``, among them a lost insertion, three flows'
counts short at their probes and a pointer that moved with no free cycle
(``runs/excerpts/031_port_bench_old_rtl.txt``).

The fix
-------

A way that descriptors write in every write cycle has no free cycle, and
every cycle of it carries a read or a write that a descriptor needs. A
scrubber of that way can therefore only make progress by taking one of
those cycles, which loses or delays a write, and a buffer for delayed
writes stays full for as long as the traffic avoids the buffered set. So
the guarantee that a stale word never hits again can no longer rest on the
scrubbers.

It rests instead on an age for each set (``rtl/afd_port_age.sv``; plan,
section "Set ages"; interface document, section "Set ages"). An age period
starts whenever ``in_epoch`` passes a multiple of 1,024. Every valid word of
a set was live when the set's last descriptor looked at it, since that
descriptor invalidates the stale ones, so the set's age since that lookup
bounds every word's age. A set with fewer than two period starts since its
last lookup holds only words less than 3,096 epochs old, whose 12-bit lag
is exact. A set with two or more holds only words more than 1,024 epochs
old, and the lookup takes them as stale whatever their epoch fields give.
A set thus needs three states, and a flop pair for each of the 256 sets
(aged and dead) is the smallest form of the rule. The flags sit in 16
groups of 16 sets, each group on a clock gate.

The scrubbers return to release 1.0's rule, free cycles only, and the
table's claim mask, the waiting counts and the lookup's claim path are
removed. Release 1.1's ECO, whose patches and stage scripts the new layout
no longer needs, is kept in ``eco/release_1.1`` and runs at commit
``44df956``.

Area and the utilization target
-------------------------------

The flags and their logic add about 260 um2 of routed cells to
``afd_port``, whose outline the die-area goal (10,190 to 10,400 um2), the
released pins and the top's floorplan hold. Three layouts of the new RTL
were tried, each in about half a minute:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Hold buffers
     - Setup / hold, by the router
     - Routed utilization
   * - the flow's own hold repair (BUFx2, BUFx4)
     - 2,870.7
     - 2,423, 191.3 um2
     - +8.2 / +12.9 ps
     - 57.94 %
   * - hold repair with the kit's delay cells, as at the other levels
     - 2,771.8
     - 1,299, 92.8 um2
     - +5.1 / +8.3 ps
     - 56.94 %
   * - the same, setup repair margins 20 and 10 ps cut to 10 and 5 ps
     - 2,786.0
     - 1,277, 92.1 um2
     - +12.4 / +10.7 ps
     - 57.1 %

The flow keeps the second. The partition's utilization stays above the
floorplan check's band of 53 to 55 % and is listed in ``signoff/pending``
(``utilization_afd_port``). The own checks report it as ``PENDING``, and
two bad-input cases show that a listed item hides no other fault and that
a row without a reason fails. Release 1.1 recovered about 0.6 point by
resizing after routing (run 028), which would not close 1.9 points.

Sign-off
--------

Run 031 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a fresh
clone with an empty build folder at ``7bc2e10``, which builds every level
from its RTL (about 4 minutes of layout) and runs the sign-off command on
each level, about 12 minutes a partition and 25 for the top, with the own
checks beside them (``runs/excerpts/031_signoff.txt``)::

    SIGNOFF PASS afd_port_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afd_fair_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afd_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 029)
     - Release 1.3 (run 031)
   * - Engine power (goal at most 156.0 mW)
     - 145.56 mW
     - 143.40 mW
   * - ``afd_port`` power, one copy
     - 32.79 mW
     - 32.26 mW
   * - Energy per verdict
     - 61.1 pJ
     - 60.2 pJ
   * - Setup at SS: ``afd_port`` / ``afd_fair`` / top / flat
     - +6.2 / +24.6 / +41.4 / +17.3 ps
     - +8.7 / +24.6 / +43.2 / +17.3 ps
   * - Hold at FF: ``afd_port`` / ``afd_fair`` / top / flat
     - +12.8 / +11.6 / +6.7 / +6.2 ps
     - +8.6 / +11.6 / +9.4 / +8.1 ps
   * - Flat insertion and skew
     - 546.8 / 97.0 ps
     - 525.8 / 86.7 ps
   * - ``afd_port`` cell area, utilization
     - 2,546.6 um2, 54.64 %
     - 2,771.8 um2, 56.94 % (pending)
   * - Hold buffers, ``afd_port`` / flat
     - 6.74 / 6.01 %
     - 3.35 / 3.59 %
   * - Static IR drop, top + ``afd_port``
     - 1.47 + 0.48 %
     - 1.45 + 0.41 %
   * - Mutants, ``afd_port`` / top
     - 27 and 19 / 28 and 17
     - 28 and 20 / 27 and 16

The delay cells take less area and power than the buffers they replace,
which pays for the flags' power, and ``afd_port``'s setup margin comes back
above release 1.1's. Every own check passes but ``utilization`` of
``afd_port``, reported as ``PENDING``. ``make release-1.2`` rebuilt release
1.2's ``afd_port`` with its recorded cell area (2,546.6 um2, 54.6 %), and
its Liberty views against run 031's give the integration notes' figures.

The release runs (``signoff run signoff/LEVEL.toml --release``, which holds
each level to the release bars and compares its figures with the record)
passed at ``7bc2e10`` for the partitions and at ``290f355`` for the top,
which adds the set-age bench (``runs/excerpts/031_release.txt``)::

    SIGNOFF PASS afd_port_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afd_fair_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afd_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 17, 17 and 20 items. CI passed at ``7bc2e10`` and at
``290f355`` (14 steps, 0 failed).

DRC by the sign-off command's seeds (``make drc-seeds``) on ``afd_port``:
seeds 1 to 6 saw 71 of its 117 tiles (60.7 %), 77.1 % of its standard-cell
area and 50.0 % of its die margin, with no marker
(``runs/excerpts/031_drc_coverage_afd_port_lp.txt``). The top's and
``afd_fair``'s were checked by the recorded run's seed only, 130 of 650 and
36 of 66 windows, no marker. The other tiles were not checked.

The top's draw left four survivors in the new flags, which no top-level
run could reach, since an age period takes more than a million cycles
there: ``reset || touched`` held at 1 in ``u_port1``, the period start's
condition inverted in ``u_port1``, ``period_bit_q`` held at 0 in
``u_port3`` and ``s3_touch`` inverted in group 7 of ``u_port2``.
``tests/ages/ages_tb.sv`` was then written for them: ``group`` (four flows
of one group of 16 sets taking turns) and ``period`` (EPOCH_CYCLES at 1,024,
two period starts, 2.1 million cycles, about 32 s). It fails on hand-made
copies of three of the faults (``runs/excerpts/031_ages_bench.txt``), and
CI's draw at ``290f355``, which runs every bench, catches ``period_bit_q``
and ``s3_touch`` (27 of 30 and 18 of 20). Two survive:

- ``reset || touched`` held at 1 keeps every set from dying, which changes
  a verdict only after an epoch wrap, at least 4,194,304 cycles at the top.
  The partition bench's ``wrap`` fails on it (a copy whose dead flag never
  sets, 253 errors).
- The period start's condition inverted survives because the sign-off's
  mutant acts on one set's dead flag, while the hand-made copy inverted it
  for every flag and both flags. The set then dies after one start and one
  lookup of another set of its group. A second form of the bench looked up
  every set of every port shortly before each start and again after it,
  group by group in an order that turns round at the second start, but its
  compilation in the simulator had not finished after ten minutes, and it
  was dropped for time. The case stays open.

What was not done
-----------------

- The utilization target of ``afd_port`` is missed (above).
- No equivalence proof of release 1.3's RTL against release 1.2's was
  tried: the change is functional.
- The locked top-level bench still fails any run that keeps a way busy for
  64 cycles, a guard that the design no longer needs, and its comments
  speak of claims. Its runs stay inside the guard, and the busy-way bench
  covers the traffic beyond it.
- An age period of 256 or 512 epochs behaves as one of 1,024 under every
  legal ``in_epoch``, so no test tells the period apart.
