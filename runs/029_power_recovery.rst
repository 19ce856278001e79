029: release 1.2, workload power from 173.5 mW to 145.6 mW
=============================================================

Release 1.2 keeps release 1.1's function at the pins, its pins and pin
order, outlines, floorplan, macro places, clocks and budgets, and brings
the engine's workload power under the specification's new goal of 156.0
mW. This record opens with where release 1.1's power went, gives each
measure with what it saved, the fixes to the flow and the checks that the
work called for, and ends with the sign-off of release 1.2.

Where the power went
--------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) on run 028's
sign-off folders of release 1.1, tables in ``runs/power/release_1.1.txt``.
The top counts each partition copy with its own run:

.. list-table::
   :header-rows: 1

   * - mW
     - ``afd_port`` (one copy)
     - ``afd_fair``
     - top's own cells
     - engine
   * - Macro estimates of the specification
     - 14.00
     - 1.50
     -
     - 57.50
   * - Macro clock pins (Liberty, 1.345 pJ an edge)
     - 13.37
     - 6.54
     -
     - 60.02
   * - Flops
     - 3.90
     - 5.34
     - 5.13
     - 26.07
   * - Logic
     - 2.67
     - 0.49
     - 0.61
     - 11.78
   * - Clock-tree buffers
     - 1.47
     - 1.91
     - 1.67
     - 9.46
   * - Repair, hold and port buffers
     - 1.01
     - 1.16
     - 3.24
     - 8.43
   * - Total
     - 36.48
     - 16.93
     - 10.65
     - 173.51

- The SRAMs' chip enables are high on 98.9 % of cycles (lookups take every
  second cycle, the scrubbers the idle ones), so gating their clocks saves
  nothing. The register file's two clocks run on every cycle, while its
  read and write enables are high on 25 % and 26 % of cycles.
- Flops behind a clock gate: 1,543 in ``afd_port`` (its per-queue
  counters and shares, 0.24 mW), none in ``afd_fair`` or the top. Flops
  whose output changes on fewer than 10 % of cycles and that no gate holds
  draw about 7.5 mW over the engine: ``afd_fair``'s settings, targets and
  latest-depth array (1,488 and 1,280 flops), the top's register block.
  A port partition's pipeline data registers load on every cycle, though a
  port carries one descriptor in two.
- By unit, ``afd_port``'s divider draws 2.99 mW of its 9.1 mW of cells and
  its intake 1.22 mW; ``afd_fair``'s depth array 2.39 mW and its settings
  and targets 2.17 mW; the top's four intakes 3.80 mW.
- By threshold voltage, RVT cells draw 5.73, 6.79 and 7.71 mW and LVT
  cells 3.38, 2.10 and 2.94 mW at the three levels; there is no SLVT cell.
- The top's 7,268 flow-added buffers (not counting its 114 clock-tree
  buffers): 4,197 slew and load repair buffers (1.89 mW) on 2,337 nets,
  mostly the intake's 104-bit tuples to the partitions' pins and the
  descriptor pins to the intakes, 56 % of them on nets of 100 um or more;
  2,036 timing repair buffers (1.14 mW) splitting long wires on the same
  routes, 75 % on nets of 100 um or more; 1,011 hold buffers (0.21 mW),
  93 % of whose nets run from an input pin straight to its first register,
  whose early budget is 0; 22 wire-length repeaters to the partitions'
  configuration pins and 2 reset pin buffers. They are there because the
  tuples cross the spine every cycle; they draw what they draw because the
  tuple registers load every cycle, valid or not.

Measures
--------

Each measure was judged on a fresh routed layout of its level with the
sign-off command's power check alone (``--only power``), with the
partition's timing checks beside it; the figures below are those runs.
A layout's spread is about 0.2 mW between runs of equal RTL.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Measure
     - Cause in the breakdown
     - Power check (mW)
   * - ``afd_port``: fresh layout of release 1.1's RTL (reference)
     -
     - 36.21
   * - Pipeline stages load their data on a clock gated by the stage
       before's valid (intake, lookup, update, divider stages); valid and
       control bits stay on the free clock; the handle path stays free since
       ``out_handle`` is defined in every cycle
     - pipeline data loading on every cycle, divider 2.99 mW
     - 33.02
   * - Divider compares the draw with the quotient a digit at a time; the
       quotient registers go (129 flops)
     - area and hold buffers of the gated chains
     - 33.03
   * - Configuration bus, broadcast input and sweep pointer on gated clocks
     - registers loading rarely
     - 32.59 (32.70 with release 1.1's outline and pins)
   * - ``afd_fair``: fresh layout of release 1.1's RTL (reference)
     -
     - 16.93
   * - Register file read and write clocks gated by their enables
     - 6.54 mW on two macro clock pins, enables high 25 %
     - 12.09
   * - A gate per depth and target entry
     - 2,560 static flops, 3.6 mW
     - 9.05
   * - Loop datapath on one gate, open while a pass is in the pipeline;
       settings and pending access gated by their writes
     - datapath loading between updates
     - 7.85
   * - Depth data held at zero without a report; one gate before the 64
       target gates
     - entry data pins following lane 0
     - 6.72
   * - One gate per port of targets and per group of four depth entries,
       each entry keeping its load (in place of the per-entry gates)
     - the per-entry gates took the feedback muxes, 50.15 % utilization
     - 6.68
   * - Hold repair with the kit's delay cells
     - hold buffers on scan inputs between banks, 55.06 % utilization
     - 6.40
   * - Top: fresh layout of release 1.1's RTL (own cells, reference)
     -
     - 10.94
   * - Intake register and LFSRs on a gate opened by the pin's valid or a
       seed write; settings, configuration bus and read data, crossing
       data, verdict counters and epoch timer gated by their loads
     - intake 3.80 mW, tuple wires toggling on idle data
     - 7.43
   * - Handle registers back on the free clock, so ``vrdP_handle`` keeps
       release 1.1's value in every cycle
     - a pin change
     - about +0.1 (estimate)

Tried and not taken:

- Hold repair with delay cells in ``afd_port`` (release 1.1's RTL): 0.51
  mW less a copy and 0.7 points less utilization, but the input paths'
  setup at SS fell to +2.3 ps, since the delay cells are slow at SS.
- Holding the lookup's SRAM word at zero unless a descriptor read it: 0.23
  mW more.
- A gate per depth port in front of the entry gates: 0.16 mW more, from the
  tree's extra buffers.
- At the top, gating the pin registers as well: 1.22 mW less, but 84 ps of
  top skew and hold buffers at 10.45 % of the top's cell area; gating the
  verdict retime, depth lanes and broadcast as well failed setup by 30 ps
  and slew.
- SRAM clock gates: not tried, since their enables are high on 98.9 % of
  cycles. The scrubbers' rate is the specification's and stays.

What the flow needed
--------------------

- **Outlines and pins.** The partitions' outlines were sized from the
  synthesized area, and the pin placer placed pins by the netlist, so the
  first power measure moved ``afd_port``'s outline by 0.6 um and 215 of its
  307 pins. Each partition now starts from its released die, and every
  level's pins come from ``flow/LEVEL/pins.tcl``, written by
  ``scripts/released_pins.py`` from release 1.1's layouts. The placed pins
  match release 1.1's DEF in layer, place, size and status.
- **Gated macro clocks.** With the register file's clocks behind gates,
  ``afd_fair``'s clock-tree stage stopped on "no macro clock pin on clk"
  (design review row 26). Pins behind a gate now stay on it.
- **Top scan and clock tree.** Placement's scan step followed a flop's
  clock only one net back, and stopped on the top's first gated register;
  it now follows clock gates back to ``clk`` or ``mgmt_clk``. The top's
  tree builds the gated nets first and then balances its register tree
  against them.
- **Flat skew.** The east ports' SRAM clock pins arrive up to 510 ps (midway
  between early and late) and ``afd_fair``'s registers were the block's
  earliest sinks at 402 ps, so flat skew read 108.2 ps. ``afd_fair``'s pin
  aim went from 280 to 300 ps.
- **Budgets.** The levels' budget check now reads the scan pins. It found
  the top needing up to 504 ps from ``afd_port``'s scan outputs and up to
  499 ps at its scan inputs, and 480 ps from ``afd_fair``'s read data once
  its clock came later, and the early side of both partitions' scan outputs
  up to 15.8 ps under the mean edge. Those budgets now give the top 0.62 of
  the period, and the scan outputs hold 40 ps past the edge.
- **Mutants.** ``afd_fair``'s draw fell to 23 of 30 on the locked bench:
  the group gates put the depth array's loads into many small blocks, and
  the locked bench does not read the depth of every queue. A bench of its
  own, ``tests/depth/depth_tb.sv``, reports depths on every lane for every
  queue, reads every ``DEPTH[g]`` back, and resets again under reports; it
  was seen failing on three faulty copies of the depth array. The targets'
  per-port gates had written one array from four clocks, which left the
  prover of the mutants check unable to model the partition; with the
  targets as registers of each port's block the prover proves the mutants
  that only open a gate more often equivalent. Result below.

Flat timing against the partition's own run
-------------------------------------------

Release 1.1's flat timing read its new scrubber path at +7.4 ps, where
``afd_port``'s own run read +10.3 ps at its worst. The two figures are of
different paths: the partition's worst is ``cfg_addr[0]`` into
``u_config.address[0]``, and on flat timing's end point
(``g_scrub[2].u_scrub.position[6]``, from way 2's ``rd_out[52]``) the
partition's own run reads +16.2 ps. Swapping one input at a time showed
the whole 8.8 ps gap to be parasitics: the flow's export extraction,
which flat timing reads, gives ``afd_port``'s nets 10.5 % more
capacitance than the sign-off command's own (median 13.6 % a net;
resistance agrees). Clock latency and its derate at the partition's clock
pin differ by 0.0 ps, and no view is involved. On the same parasitics,
every end point of ``afd_port`` (6,596) times at least as strict in the
partition's own run as flat, at setup and hold, at SS and FF, so its
constraints stay. One end point of ``afd_fair`` was 0.31 ps kinder
(``scan_in[1]``, 462.3 ps used against a budget of 462.0 ps), and its
scan inputs now take 0.58 of the period. Flat timing itself missed the
register file's doubled derate, which ``afd_fair``'s constraints apply;
it now applies it.

The views were already written one corner to a session (``flow/flow.mk``
runs the abstract step once per corner with that corner's Liberty alone);
rebuilt from run 028's layouts they are byte-identical to release 1.1's,
and the top's hold at FF by them stays +3.9 ps. ``scripts/compare_views.py``
had let a timing group's late tables overwrite its early ones; it now keys
on the group's conditions and compares 1,092 arcs of ``afd_port`` where it
compared 982.

Rebuilt releases
----------------

``make release-1.1 RELEASE_GOALS="pnr-afd_port pnr-afd_fair"``, then
``make -C build/release/1.1 eco`` and ``signoff run
signoff/afd_port_eco.toml`` in that tree, rebuilt release 1.1 from commit
``44df956`` and judged its ``afd_port_eco``. Every figure matches run 028's
record in ``runs/signoff.csv``: power 36.483 mW, setup +10.284 ps, hold
+8.546 ps, cell area 2,576.3 um2, wire 99,734 um, 13,302 timed end points.
The tree's own record check failed, since commit ``44df956`` holds the
record of run 025, written before run 028 (cell area 2,635.9 um2); all
else passed (28 checks). ``make release-1.0 RELEASE_GOALS=pnr-afd_fair
RELEASE_SIGNOFF=afd_fair`` rebuilt release 1.0 from commit ``3718abb``
and gave SIGNOFF PASS with its recorded figures: power 16.928 mW, setup
+25.632 ps, hold +13.406 ps.

Sign-off of release 1.2
-----------------------

The first clean ``make signoff SIGNOFF_FLAGS=--record`` at ``eab6c4b``
gave SIGNOFF PASS at all three levels (the engine at 145.65 mW), but two
own checks failed: the top's floorplan check found 62 of its 108 depth
pins one database unit past the north edge, and the target check read
104.8 ps of flat skew between the latest SRAM clock pin (544.6 ps) and the
earliest of the top's registers (439.8 ps). The pins' odd 69-unit shapes
had been rounded up by the pin placer's command; the pins files now hold
each shape in database units, set by a small procedure, and the top's
registers aim at 460 ps instead of 450 ps (commit ``9481dc8``).

Run 029 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a
fresh clone at ``9481dc8`` with an empty build folder:

.. code-block:: text

   SIGNOFF PASS afd_port_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(``runs/excerpts/029_port_record.txt``, ``029_fair_record.txt`` and
``029_top_record.txt``). Every own check passes
(``runs/excerpts/029_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 028)
     - Release 1.2 (run 029)
   * - Engine power (goal at most 156.0 mW)
     - 173.51 mW
     - 145.56 mW
   * - Energy per verdict
     - 72.9 pJ
     - 61.1 pJ
   * - ``afd_port`` / ``afd_fair`` / top's own cells
     - 36.48 / 16.93 / 10.65 mW
     - 32.79 / 6.40 / 8.02 mW
   * - Setup at SS: ``afd_port`` / ``afd_fair`` / top / flat
     - +10.3 / +25.6 / +49.8 / +7.4 ps
     - +6.2 / +24.6 / +41.4 / +17.3 ps
   * - Hold at FF: ``afd_port`` / ``afd_fair`` / top / flat
     - +8.5 / +13.4 / +3.9 / +4.1 ps
     - +12.8 / +11.6 / +6.7 / +6.2 ps
   * - Flat insertion / skew at SS
     - 511.0 / 71.7 ps
     - 546.8 / 97.0 ps (90.0 ps midway between early and late)
   * - Utilization ``afd_port`` / ``afd_fair``
     - 54.94 / 54.20 %
     - 54.64 / 53.65 %
   * - Hold buffers ``afd_port`` / ``afd_fair`` / top / flat
     - 5.22 / 3.62 / 3.84 / 4.73 %
     - 6.74 / 1.96 / 7.81 / 6.01 %
   * - IR drop, top + ``afd_port`` / ``afd_fair``
     - 1.64 + 0.47 / 0.46 %
     - 1.47 + 0.48 / 0.35 %
   * - Cells, flat routed (synthesized)
     - 102,703 (80,513)
     - 102,957 (79,816)
   * - Mutants ``afd_port`` / ``afd_fair`` / top
     - 27 and 20 / 30 and 20 / 27 and 18
     - 27 and 19 / 28 and 20 / 28 and 17

Power by class, from ``runs/power/release_1.2.txt`` against
``release_1.1.txt`` (mW, one ``afd_port`` copy):

.. list-table::
   :header-rows: 1

   * - Class
     - ``afd_port`` 1.1 / 1.2
     - ``afd_fair`` 1.1 / 1.2
     - top 1.1 / 1.2
   * - Macro clock pins (Liberty)
     - 13.37 / 13.37
     - 6.54 / 1.77
     -
   * - Flops
     - 3.90 / 1.98
     - 5.34 / 1.16
     - 5.13 / 3.20
   * - Logic
     - 2.67 / 1.16
     - 0.49 / 0.44
     - 0.61 / 0.49
   * - Clock-tree buffers and gates
     - 1.53 / 1.20
     - 1.91 / 0.66
     - 1.67 / 1.52
   * - Repair, hold and port buffers
     - 1.01 / 1.07
     - 1.16 / 0.87
     - 3.24 / 2.82

Margins below release 1.1's, and their causes:

- ``afd_port``'s setup at SS is +6.2 ps, on ``in_epoch[1]`` into its
  stage-1 register (release 1.1: +10.3 ps on ``cfg_addr[0]``). That
  register now sits behind the gate that ``in_valid`` opens, whose clock
  reaches it later than the free registers' edge that the input budget
  counts from, so hold repair gave the input eight buffers for the 40 ps
  early window at FF, and the path pays for them at SS.
- Flat skew is 97.0 ps (71.7 ps). ``afd_port``'s SRAM clock pins arrive
  about 40 ps later after the partition's own tree than in release 1.1
  (way 0 at 282 to 287 ps at the clock-tree stage, 242 to 251 ps in release
  1.1), since the leaf that the macro clock copies hangs deeper in a tree
  that now feeds 67 clock gates. The top's aims brought it under the
  limit; moving the SRAM clock copies up a level was not tried.
- The top's own setup at SS is +41.4 ps (+49.8 ps), with its registers
  10 ps later.

After the recorded runs, each level had its release run in the same clone
(``--release``, each into a folder of its own; the partitions' release runs
ran beside the recorded runs of the later levels):

.. code-block:: text

   SIGNOFF PASS afd_port_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_fair_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 17 of 17, 17 of 17 and 20 of 20 items
(``runs/excerpts/029_*_release.txt``).

DRC by the sign-off command's seeds (``make drc-seeds``), by region
(``scripts/drc_coverage.py``):

.. list-table::
   :header-rows: 1

   * - Level, seeds
     - Tiles seen
     - Own area seen
     - Markers
   * - ``afd_port_lp``, 1 to 6
     - 72 of 117 (61.5 %)
     - 75.6 % (standard cells 76.9 %, die margin 54.3 %; SRAM interiors 24.4 %, not counted)
     - 0
   * - ``afd_top_lp``, 1 and 2
     - 191 of 650 (29.4 %)
     - 50.8 % (spine 45.6 %, north channel 44.1 %, south channel 82.3 %,
       partition edges 59.0 %; partition interiors 19.3 %, not counted)
     - 0
   * - ``afd_fair_lp``, the recorded run's seed
     - 36 windows
     - not tabulated
     - 0

(``runs/excerpts/029_drc_coverage_afd_port_lp.txt`` and
``029_drc_coverage_afd_top_lp.txt``.) The other tiles were not checked.

What was not run
----------------

- An equivalence proof of release 1.2's netlists against release 1.1's RTL
  gave no answer after 20 minutes on ``afd_port``; the locked benches, the
  gate-level runs and the mutants stand for the unchanged function.
- The test that the divider mutant in ``afd_top``'s control draw calls for
  (verification notes, section "Release 1.2") was not written.
- The flat timing's extraction gives ``afd_port``'s nets about 10 % more
  capacitance than the sign-off command's; which extraction the flat check
  and the views should use was not settled, and flat timing stays the
  stricter.
- No flow setting was swept; the delay-cell hold repair was tried on
  ``afd_port`` once and kept on ``afd_fair``.

