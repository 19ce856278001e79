028: area recovery in release 1.1's ECO, afd_port back inside the band
=====================================================================

Release 1.1's ECO left ``afd_port`` at 55.55 % routed utilization, over
the 55 % that the floorplan check allows around the specification's 54 %.
Runs 024 to 026 tried three ways of copying less logic and one of giving
area back; the last came within 0.31 um2 of the band but was not taken
into the release (run 026). This run makes area recovery the last step of
the ECO stage, with the causes of run 026's shortfall and of every failure
met on the way removed, and signs release 1.1 off again with it.

The stage
---------

``make eco`` now runs two steps on release 1.0's rebuilt ``afd_port``:

- the patch step, as before (``flow/afd_port/eco.tcl``), which now saves
  ``patched.odb``;
- the recovery step (``flow/afd_port/recover.tcl`` with
  ``flow/common/eco_recover.tcl``), which writes ``route.odb`` for the
  ordinary final stage.

The recovery step reads the patched layout with both corners and extracted
wires and tries three kinds of change, each kept only if the partition's
worst setup and hold slack, its slew and capacitance violations, and the
slack at every pin of the changed cell's nets stay where they were and
above the floors (setup 20 ps, hold 15 ps, the hold margin that the flow's
repair keeps in the partition):

1. a hold buffer is bypassed (its loads joined to its input net), most
   hold slack first;
2. a cell takes the smallest size of its function and threshold voltage
   that the flow may use, most setup slack first;
3. a buffer that timing repair put in for setup, slew or capacitance is
   bypassed, most setup slack first.

Clock-tree cells, macros, the cells on the nets of the SRAMs' pins and of
the partition's own pins, and buffers on nets that reach a scan input or a
scan enable are left alone. The nets of the changed cells are then routed
again, with a procedure of the tool folder that hands any pin without
access back to the stage, and real misses are repaired on the extracted
wires as the patch step does. No cell is moved: a smaller cell keeps its
origin, and a removed buffer leaves its place to the final stage's fill.
The stage takes about three minutes. Run 026's ``make
eco-recover-attempt`` and its script, ``flow/afd_port/recover_attempt.tcl``,
became this step (``flow/afd_port/recover.tcl``), and ``make
eco-recovery`` now measures on the patch step's ``patched.odb``.

What changed since run 026, and why
-----------------------------------

Each item below was met while building the stage, on release 1.1's
patched layout as the working build held it from run 026 (its route DEF
is run 025's, byte for byte); the figures are from the step's own logs and
reports in that build, which were not kept.

- *Repair's buffers.* Run 026 removed hold buffers only. Timing repair's
  own buffers (``rebuffer*``) are the largest reserve left: about 200 of
  338 tried go, 14.5 um2. They are tried after the sizes.
- *Undone changes moved the reference.* When a bypass does not stand and
  is undone, its two nets carry estimated wires instead of extracted ones
  and can read a little worse. In the first version one such undo moved
  the partition's worst setup from 8.3 to 7.7 ps, and every later change
  was refused against the start's 8.3 ps (82 repair buffers removed, 0
  cells made smaller when the sizes came after). Each change is now judged
  against the state before it, so removals rose to about 200.
- *Setup floor.* At a floor of 10 ps at the changed pins, the routed result
  had +4.0 to +5.0 ps of setup at the stage's timing in two versions of the
  step; at 20 ps it had +6.3 to +7.2 ps in four. The floor is 20 ps.
- *A stale wire shut a pin in.* Routing at the 20 and 30 ps floors stopped
  with no access to ``u_divider.remainder[4][16]``'s scan input
  (``tools/logs/router.txt``, run 028). Taking the wires off every net
  within 1 um, and giving the cells there their released sizes again,
  changed nothing. The cause was a bypassed buffer's output net: once the
  buffer went it had no pin left, but its wires still lay on the pins that
  it had fed. That net is now destroyed with the buffer. The fallback,
  released sizes around a pin still without access, stays in the stage and
  is an error if it finds nothing to give back.
- *Scan paths.* The functional constraints hold the scan enable low, so
  the recovery's timing does not see the shift paths into scan inputs.
  A buffer on a net that reaches a scan input or enable is left alone: 69
  hold buffers that the first version removed sit on such nets.
- *The partition's pins.* With the port paths changed, the recovery also
  routed nets on the partition's pins again. The released top's routing
  then gave one marker against the new abstract: an M3 short between the
  top's net ``net8332`` and ``u_port3``'s obstructions at the pin edge
  (``tools/logs/router.txt``, run 028), where the rerouted ``in_tuple[77]``
  moved. Nets on the partition's pins now keep their wires, as the SRAMs'
  do, and the check gives no marker.
- *The scan enable's tree.* The sign-off command's electrical check then
  failed at the slow corner: 267 pins of the scan enable's tree over the
  kit's 320 ps slew (worst 402 ps at a clock gate's enable), in both modes.
  A net held constant by the constraints gets no slew of its own in the
  recovery's timer, so downsized cells and bypassed buffers on that tree
  were never judged. Leaving the tree alone cost 7 um2 (55.01 %). The
  recovery now times the scan enable as a switching net, and puts the
  constraint back at its end; routed, that left 43 pins 0.2 to 4.7 ps
  over 320 ps. Slews are therefore judged against 300 ps in the recovery
  and the repair after it, and none is over 320 ps after routing.

The recovery's own measure of each setting, before routing, from
``make eco-recovery`` in the working build at commit ``44df956``, whose
patched layout (``patched.def``) is the clean run's below and run 025's
routed patch, byte for byte (SHA-256 ``b376bf01...``):

.. list-table::
   :header-rows: 1

   * - Setting
     - Hold buffers removed
     - Repair buffers removed
     - Cells made smaller
     - Utilization before routing
   * - Port paths left alone, setup floor 10 ps
     - 116 of 130, 9.07 um2
     - not tried
     - 1,164 of 1,278, 24.29 um2
     - 55.21 %
   * - Port paths changed, floor 10 ps
     - 137 of 1,378, 10.63 um2
     - not tried
     - 1,522 of 2,259, 37.49 um2
     - 55.06 %
   * - Port paths changed, repair buffers, floor 10 ps
     - 137, 10.63 um2
     - 213 of 355, 15.56 um2
     - 1,522, 37.49 um2
     - 54.91 %
   * - **The same, floor 20 ps (the stage's setting)**
     - 130 of 1,276, 10.12 um2
     - 199 of 338, 14.52 um2
     - 1,450 of 2,178, 35.55 um2
     - **54.94 %**
   * - The same, floor 30 ps
     - 120 of 1,001, 9.36 um2
     - 185 of 324, 13.49 um2
     - 1,292 of 1,925, 31.92 um2
     - 55.00 %
   * - The same, floor 40 ps
     - 116 of 363, 9.07 um2
     - 184 of 322, 13.43 um2
     - 1,053 of 1,341, 26.10 um2
     - 55.06 %

The first two rows repeat run 026's settings under the rules above (nets
on pins and scan nets held), so they free less than run 026 measured.

The release's own build and check
---------------------------------

``make eco`` and the own checks of the ECO's tree (floorplan and targets of
``afd_port``, scan shift, flat timing, the levels' views and budgets) in
the working build at ``44df956``, then the sign-off command's ``frozen``,
``placement``, ``routing``, ``equiv``, ``slack``, ``electrical`` and
``clocks`` on ``afd_port_eco``, and ``slack`` on ``afd_top_eco``, each with
an ``--out`` of its own: all passed, with the figures of the clean run
below; the working build's final DEF of the patched partition is the clean
run's, byte for byte (SHA-256 ``874ddfdc...``). The stage's own log:

.. code-block:: text

   Recovery hold buffers: 130 of 1276 tried removed, 10.12 um2; WNS 8.3 ps, hold 12.8 ps
   Recovery sizes: 1450 of 2178 cells made smaller, 35.55 um2; WNS 8.3 ps, hold 12.8 ps
   Recovery repair buffers: 199 of 338 tried removed, 14.52 um2; WNS 8.3 ps, hold 12.8 ps
   Recovery: utilization 55.55 % -> 54.94 %
   Recovery: wires of 2936 nets removed
   Timing recover_route: WNS 6.7 ps, TNS 0.0 ps, hold 12.8 ps, hold TNS 0.0 ps
   Cells recover_repair: 17324 cells, 2576.3 um2, macros 2809.0 um2, utilization 54.9 %

Of the 1,450 cells made smaller, 138 were repair buffers that went
afterwards, so 1,312 keep a smaller size; 1,093 of them are released cells
and 219 the patch's own. Of the 329 buffers removed, 226 are released and
103 the patch's repair buffers. ``flow/common/eco_except.py`` writes the
frozen table's except list from both steps' cell lists: the patch's 518
removed cells, the 226 released buffers, and the 24 new flops.

Sign-off of release 1.1
-----------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a fresh clone at
commit ``44df956``, with an empty build folder (54 min), gave:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

and every own check passed (``runs/excerpts/028_own_checks.txt``), the
floorplan check's ``PASS utilization 54.94% 53.0-55.0%`` among them. The
item lists are in ``runs/excerpts/028_port_record.txt``,
``028_fair_record.txt`` and ``028_top_record.txt``, and the run wrote
``runs/signoff.csv``.

The patch's figures, from ``frozen`` at ``afd_port_eco`` against release
1.0's rebuilt ``afd_port`` (``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree`` kept, each with 0 changes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (patch only)
     - This run (patch and recovery)
     - Share of release 1.0's 16,874 cells
   * - ``cells_added``
     - 1,297
     - 1,194
     - 7.1 %
   * - ``cells_removed``
     - 518
     - 744
     - 4.4 %
   * - ``cells_resized``
     - 0
     - 1,093
     - 6.5 %
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 2,509
     - 4,702
     -

``frozen`` at ``afd_top_eco`` against release 1.0's top: netlist,
placement, clock tree, ports, pins, pin order and outline unchanged, every
figure 0.

.. list-table:: ``afd_port``, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 023)
     - Release 1.1, patch only (run 025)
     - Release 1.1 (this run)
   * - Setup / hold, SS (ps)
     - +9.5 / +31.0
     - +9.6 / +30.9
     - +10.3 / +31.2
   * - Setup / hold, TT (ps)
     - +92.5 / +20.6
     - +93.0 / +20.6
     - +93.2 / +20.7
   * - Setup / hold, FF (ps)
     - +130.4 / +11.9
     - +130.9 / +11.9
     - +129.3 / +8.5
   * - Power in the workload (mW)
     - 36.27
     - 36.65
     - 36.48
   * - IR drop, worse rail
     - 0.467 %
     - 0.466 %
     - 0.466 %
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 98.5 % / 97.0 %
     - 98.6 % / 97.1 %
     - 98.6 % / 97.1 %
   * - Routed cells, cell area, utilization (own check)
     - 16,874, 2,556.2 um2, 54.74 %
     - 17,653, 2,635.9 um2, 55.55 %
     - 17,324, 2,576.3 um2, 54.94 %
   * - Hold buffers (own check)
     - 5.99 % of cell area
     - 1,718, 5.73 %
     - 1,588, 5.22 %

The partition's hold at FF falls from +11.9 to +8.5 ps: the recovery keeps
15 ps of hold at the pins that it changes, measured on the extraction
before rerouting, and the sign-off command's extraction and the rerouted
wires read less. The top and the flat design keep release 1.0's smallest
margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - ``afd_top_eco`` setup SS / hold FF, by the partitions' views
     - +45.3 / +3.9 ps
     - +49.8 / +3.9 ps
   * - Flat timing, SS: setup / hold
     - +11.6 / +26.0 ps
     - +7.4 / +26.0 ps
   * - Flat timing, FF: setup / hold
     - +228.7 / +4.1 ps
     - +228.7 / +4.1 ps
   * - Flat clock: insertion, skew
     - 511.8 ps, 72.6 ps
     - 511.0 ps, 71.7 ps
   * - Top power, IR drop (worse rail)
     - 174.19 mW, 1.646 %
     - 173.51 mW, 1.638 %
   * - Flat cells, hold-buffer area
     - 104,019, 5.09 %
     - 102,703, 4.73 %

The smallest hold margins are release 1.0's, on the top's own descriptor
input path (``dsc3_tuple[18]`` to ``u_intake3.pin_tuple[18]``), which the
ECO does not touch. Flat setup at SS falls from +11.6 to +7.4 ps: the
worst path is now the new scrubber logic from way 2's SRAM to
``g_scrub[2].u_scrub.position[6]`` in each port copy (run 025's was way
1's ``position[7]``, +11.6 ps). In the partition's own sign-off the worst
setup path at SS is an input path (``cfg_addr[0]``, +10.3 ps), so the
scrubber path reads more there; why flat timing reads it lower was not
traced. Flat timing's report of the ten
worst hold paths of ``clk`` at FF ends at +7.3 ps and holds no path inside
a partition, so hold inside the partitions is above that in flat timing.

What changed for the top
------------------------

- Pins, outline and the partition's 307 pin shapes are unchanged; the nets
  on the pins keep their wires.
- The LEF abstract's obstructions changed again, against run 025's: within
  1 um of the edges, M5 lost 13 and gained 20 exact shapes, V4 lost 2 and
  gained 3 cuts, and the merged M3 and M4 shapes along the edges were
  redrawn. ``make eco-abstract-check`` gives no marker of the released
  top's routing against it (it gave one before the pins' nets were held,
  above), and the top's sign-off DRC passed on its 130 windows.
- The Liberty views moved more than the patch alone moved them, since the
  recovery changed cells on the port paths. Against release 1.0, by
  ``scripts/compare_views.py`` on the first table value of each of the 982
  arcs: at SS the clock-to-output of ``cfg_rdata[11]`` and
  ``out_handle[3]`` is up to 38 ps shorter, and the setup requirement of
  ``scan_in[0]`` up to 33 ps smaller; the hold requirement of ``scan_in[0]``
  grew by up to 31 ps at SS and 14 ps at FF, and that of the data inputs
  (``in_valid``, ``in_random``, ``fs_share``) by up to 13 ps at FF. The
  top's slack on the new views, by the sign-off command and by flat timing,
  is in the table above, and the levels' view check found every pin within
  2 ps of flat timing.
- The hand-off's partition budgets count from a reference 0.7 to 1.1 ps
  later than release 1.0's (194.3, 144.1 and 116.6 ps at SS, TT and FF),
  and each copy's internal latency is 187.2 ps at SS (186.1 in release
  1.0).

Checks seen to fail
-------------------

- ``flow/common/eco_except.py`` stops on a line of the recovery's list that
  it can't read, and when the recovery's list removes one of the 24 new
  registers:

  .. code-block:: text

     eco_except: unreadable line in .../bad/recover_cells.txt: moved _123_ BUFx2_ASAP7_75t_R
     eco_except: the recovery removed the added register g_scrub[0].u_scrub.wait_count[0]$_SDFFE_PP0P_

- The stage stops when routing finds a pin without access three rounds
  running, and when no smaller cell lies near such a pin; both were seen
  while the stale output nets stood (``detailed routing: pins still
  without access after 3 rounds``, ``recovery: no smaller cell near the
  pins without access, so nothing to give back``).
- ``scripts/compare_views.py`` stops on a view cut short (``unbalanced
  braces at the end``).

Release runs
------------

After the recorded run, each level had its release run in the same clone,
``signoff run signoff/LEVEL.toml --release``, one at a time, each into a
folder of its own. A release run holds every check to the release bars,
allows nothing pending, and compares the figures with the record that the
recorded run had just written:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_fair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed 17 of 17 items at each partition and 19 of 19 at the top
(``runs/excerpts/028_port_release.txt``, ``028_fair_release.txt`` and
``028_top_release.txt``). Release 1.1's layouts and sign-off configuration
are therefore commit ``44df956``. CI (``.ci/run`` in a fresh clone with an
empty home folder, at commit ``9f7f2e9``) passed: 17 passed, 0 failed.

More DRC
--------

``make drc-seeds LEVEL=afd_port_eco SEEDS="1 2 3 4 5 6"
DRC_DEF=build/eco/tree/afd_port/final.def`` in the same clone ran the
sign-off command's deck with six draws of 36 windows on the patched and
recovered partition: 71 of its 117 tiles (60.7 %) seen, no marker
(``runs/excerpts/028_drc_coverage_afd_port_eco.txt``). The recovery's
changes lie across the whole partition, so the share of them that the deck
saw is that share of the die. ``make drc-seeds LEVEL=afd_top_eco SEEDS="1
2"`` on the top, which streams the new partition, saw 186 of its 650 tiles
(28.6 %), no marker (``runs/excerpts/028_drc_coverage_afd_top_eco.txt``).

What was not run
----------------

- The DRC deck saw 71 of ``afd_port``'s 117 tiles over six seeds and 186
  of the top's 650 over two; the other tiles of the new layouts were not
  checked.
- No other hold floor than 15 ps was tried, and the recovery was not tried
  on the ``cut`` patches of run 025.
