024: release 1.1, the scrubber claim as an ECO of afd_port
==========================================================

Release 1.0's scrubber used only free cycles of its way, so a way that
every write cycle of the port lands in (two flows of that way taking turns
at line rate) stopped its scrubber, and a stale word of that way in an
untouched set could hit again after 4,096 increments. The interface answered
it with a rule on the traffic. Release 1.1 removes the rule: after 63 busy
cycles a scrubber claims the next write cycle of its way (interface
document, section "Epoch rule").

The failing run
---------------

The partition bench's ``wrap`` run now keeps one way busy at line rate past
the wrap, with ``in_epoch`` stepping every 16 cycles, and leaves a stale
victim in a set that the traffic does not touch. On release 1.0's RTL:

.. code-block:: text

   ERROR cycle 70640: stale flow 336387f3ccde86987ed84e1d4b (way 2, set 216) hit 4097 increments after its last write
   BENCH FAIL wrap

On release 1.1's RTL the run passes, with 985 claimed updates, the victim
scrubbed in time and the longest revisit of any set 16,956 cycles against
the bound of 33,536.

The patch
---------

The released RTL and flow stay as they are, so ``make`` builds release
1.0's databases; ``eco/`` holds the RTL and bench changes as patches, and
``make eco`` applies them to a copy. The patched ``afd_port`` is
synthesized with the release's script and settings and compared with the
netlist of the released routed database on simulated patterns. An endpoint
(a register, clock gate or memory input) whose logic differs, or whose cone
reads a new register, takes its cone from the new synthesis.

Three ways of reusing released logic were tried:

- Nets equal on 8,192 and then 16,384 random and grouped patterns were
  reused. The equivalence check of sign-off then failed on 15, 1 and 4
  lookup registers: nets that agree on every pattern but differ in rare
  states (the wait count at 63 with most other bits low) had been taken
  for one another.
- Nets whose cone reads a new register were then always copied, and the
  others reused only where an exact comparison over every value of their
  leaves agrees (at most 16 leaves). Equivalence passes. Wider logic, such
  as the 27-bit tag compares in the lookup's registers, is copied from the
  synthesis, whose structure is deeper than the released, repaired logic:
  WNS was -223 ps at global routing.
- Raising the exact comparison to 20 leaves took 22 minutes and reused only
  a few more nets, so the limit stays at 16. Repair at global routing, with
  the released cells held, sizes and buffers the copied cones (381
  buffers) and brings WNS to -0.4 ps, and +8.3 ps after routing.

The patch is thus larger than the 1 % we aimed at. Its figures, from the
sign-off command's ``frozen`` check against release 1.0's rebuilt
``afd_port`` (``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree`` kept; the 518 removed cells and the 24 new
flops listed under ``except``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Share of 16,874 cells
   * - ``cells_added``
     - 1,297: 584 of the 720 cells copied or inverted from the synthesis
       (repair replaced the rest), 24 flops and 689 from repair
     - 7.7 %
   * - ``cells_removed``
     - 518
     - 3.1 %
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     -
   * - ``nets_rerouted``
     - 2,509
     -

The added cells hold 134.5 um2 and the removed 54.7 um2, so the cell area
grows by 80 um2 and the partition's utilization from 54.74 % to 55.55 %,
over the 55 % that the floorplan check allows around the specification's
54 %. That target is missed in release 1.1 (``signoff/pending``). The way
to it is reuse of the released wide compares, whose copies and their repair
make up most of the added area; it needs a sound comparison of logic with
more than 16 leaves, which the patch script does not have yet.

The abstract keeps every pin; its obstructions changed (integration notes,
section "Changes in release 1.1"), and the released top's routing gives no
marker against it in the router's rule check, which fails on an abstract
with an obstruction over the whole partition (200 markers).

The 24 new flops went into the scan chains just ahead of the pointer flop
of their way.

Sign-off of release 1.1
-----------------------

Three clean runs were made. The first two stopped at gate-level
simulation of the partition's bench, whose ``scrub`` run counts its own
stimulus and missed a count at some starts, since gate-level runs reseed
the simulator:

.. code-block:: text

   fail synth/test=scrub: fails from seed1, seed2, seed3, ones: BENCH FAIL scrub: 1 errors,
     after: ERROR cycle 8241: 24 collisions, 47 stale inserts
   fail synth/test=scrub: fails from seed2: BENCH FAIL scrub: 1 errors,
     after: ERROR cycle 18874: bench: claim case 4 was not reached

The run now adds rounds until its stale inserts are reached, and draws its
traffic from a seed of its own (commits ``84c09ec`` and ``e27a32a``). The
layouts of the three runs are the same, file for file.

The third run, at ``e27a32a``, is the run of record:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL afd_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table:: ``afd_port`` before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 023)
     - Release 1.1 (run 024)
   * - Setup / hold, SS (ps)
     - +9.5 / +31.0
     - +9.6 / +30.9
   * - Setup / hold, TT (ps)
     - +92.5 / +20.6
     - +93.0 / +20.6
   * - Setup / hold, FF (ps)
     - +130.4 / +11.9
     - +130.9 / +11.9
   * - Power in the workload (mW)
     - 36.27
     - 36.65
   * - IR drop, worse rail
     - 0.467 %
     - 0.466 %
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 98.5 % / 97.0 %
     - 98.6 % / 97.1 %
   * - Routed cells, utilization (own check)
     - 16,874, 54.74 %
     - 17,653, 55.55 %

The own checks on release 1.1's tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - setup +11.6 ps, hold +26.0 ps
   * - flat timing, FF
     - setup +228.7 ps, hold +4.1 ps (the same descriptor input as in 1.0)
   * - flat clock
     - insertion 511.8 ps at most, skew 72.6 ps (68.3 midway)
   * - scan shift
     - 4 chains in each partition (``afd_port``: 776, 776, 776, 797) and 16
       at the top, every flop seen once
   * - four-state reset run
     - no control output unknown from ``clk`` cycle 48 on, on release 1.1's
       RTL
   * - levels' budgets
     - PASS at SS and FF
   * - levels' views
     - FAIL: ``afd_port``'s view is optimistic against flat timing on
       ``in_epoch`` by up to 6.3 ps (hold at SS) and 2.5 ps (hold at FF),
       over the check's 2 ps; the paths and cells are release 1.0's, so the
       difference lies in the parasitics or clock arrival that the two
       sessions compute; not diagnosed
   * - floorplan and targets
     - FAIL: ``afd_port`` utilization 55.55 %; every other item passes
   * - abstract against the top
     - no marker

The top's ``frozen`` check stopped with an error of the command:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 19 s
           error run: frozen.start is the final layout itself

The configuration named release 1.0's DEF as both start and final layout.
The tree now holds a copy of it (commit ``76bd8b9``), and the top's whole
run was made again on the same build with that copy: the same error, so the
command refuses any final layout equal to its start, which is what an
unchanged top is. ``signoff/pending`` lists ``afd_top_eco:frozen`` as a
tool fault, and ``make eco`` holds the tree's top DEF to release 1.0's byte
for byte in its place (it fails on a copy with one cell moved). Every other
check of the top passed in both runs: setup +45.3 ps at SS and hold +3.9 ps
at FF by the partitions' views (+44.6 and +3.9 in release 1.0), IR drop
1.65 % on VDD and 1.63 % on VSS (1.63 % in 1.0), power 174.2 mW (172.7),
mutants 27 of 30 and 18 of 20, DRC clean on the default draw of 130 windows,
and ``levels`` on ``afd_port_eco``'s passing run.

The first run's ``check-targets-afd_top`` failed before measuring, since
the tree had no folder for its log (commit ``6611ccc``); the third run
measured as above.

What was not run
----------------

- No release run (``--release``) of release 1.1 was made.
- The DRC deck ran the default draw only on release 1.1's patched
  ``afd_port`` and top; run 023's further seeds were on release 1.0's GDS.
- Release 1.0's hand-off views were not built again; release 1.1's are in
  the tree.
- The two control mutants of the top's draw that sit in the claim were run
  against the partition bench by hand (caught), not in the draw.
