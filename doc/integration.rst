Integration
===========

THIES-AFD is handed over as one hardened block, ``afd_top``, 266.784 x
248.800 um, which holds the four ``afd_port`` copies (``u_port0`` to
``u_port3``) and ``afd_fair`` (``u_fair``). Its pins, registers and reset
behaviour are specified in the interface document. These notes give what
the chip needs around the block: the clock latency to match, the port
budgets, where the pins are, the power grid and the scan chains.

Release 1.3 (run 032) is the current release. Its changes are in section
"Changes in release 1.3", and release 1.2's figures in section "Changes in
release 1.2" where they differ from release 1.1's. The pin table and the
reserved tracks give run 032's layouts, the other tables release 1.1's
(run 028), and each
build's hand-off writes its own clock latency table
(``build/handoff/clock_latency.tsv``). Figures that rest on the timing of
the SRAM and register-file macros are estimates, because the kit gives
those macros a typical Liberty view only. Among them are the partitions'
Liberty views and every slack on a path through a macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 840 ps (1.19 GHz)
     - 10 ns
     - core clock, south edge
   * - ``mgmt_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - register port and scan chain 15, asynchronous to ``clk``

The constraints take 25 ps of setup and 8 ps of hold uncertainty on both
clocks and 5 % on-chip variation, early and late, on cells and nets. The
SRAMs and the register file take 10 %, since they have one view for every
corner.

Clock latency
-------------

The input and output budgets of ``afd_top`` count from the mean clock
arrival at the block's own registers, not from its clock pins. The blocks
on the other side of each interface must therefore clock their launching
and capturing registers at the same latency, so that their edges fall where
the budgets assume. The table gives that latency, counted from the clock
pin of ``afd_top`` with the constraints' driving cell (``BUFx4_ASAP7_75t_R``)
at the pin. Each register's arrival is taken midway between its early and
late arrival, as the budgets' reference takes it.

.. list-table:: Clock arrival at the registers of ``afd_top`` (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean (least to largest)
     - TT mean (least to largest)
     - FF mean (least to largest)
   * - ``clk``
     - 2,570
     - 434.0 (426.8 to 442.9)
     - 313.8 (307.7 to 324.2)
     - 246.4 (238.4 to 257.4)
   * - ``mgmt_clk``
     - 141
     - 70.4 (68.1 to 72.7)
     - 51.3 (49.0 to 53.4)
     - 41.0 (38.8 to 43.1)

Inside the block the partitions' clock pins are reached earlier, and their
own trees bring their registers close to the latency of the top's. The
internal latency is the mean register arrival of the copy less the arrival
at its ``clk`` pin.

.. list-table:: Partition copies, ``clk`` (ps)
   :header-rows: 1

   * - Copy
     - Pin SS
     - Internal SS
     - Pin TT
     - Internal TT
     - Pin FF
     - Internal FF
   * - ``u_port0``
     - 235.1
     - 187.2
     - 174.2
     - 139.6
     - 139.7
     - 113.3
   * - ``u_port1``
     - 260.9
     - 187.2
     - 191.0
     - 139.6
     - 151.5
     - 113.3
   * - ``u_port2``
     - 243.3
     - 187.2
     - 177.7
     - 139.6
     - 140.5
     - 113.3
   * - ``u_port3``
     - 269.0
     - 187.2
     - 194.2
     - 139.6
     - 152.0
     - 113.3
   * - ``u_fair``
     - 248.6
     - 163.5
     - 177.6
     - 121.3
     - 137.3
     - 98.0

Over all registers of the block, partitions included, the arrivals at SS
lie between 409.5 and 477.0 ps. The copies in the east column (``u_port1``
and ``u_port3``) are reached 26 ps later than those in the west column.
The figures are from one flat timing session per corner, every copy with
its own parasitics. The SDC files of the hand-off name, for each
corner, the register nearest the mean as the budgets' reference pin
(433.6 ps at SS for ``clk``, the mean of the top's own session, where the
partitions are Liberty cells, and 0.4 ps below the flat mean above).

Port budgets
------------

Every data pin is registered in ``afd_top`` next to the pin. A budget is the
time that the outside takes, and its clock edge stands at the reference
latency above. An input delay is the time after that edge by which the data
has arrived at the pin. An output delay is the time before the next edge
that the outside needs the data for. The minimum is the hold side.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Descriptors
     - ``dsc0_*`` to ``dsc3_*``
     - west
     - ``clk``
     - 0 to 300
     -
   * - Verdicts
     - ``vrd0_*`` to ``vrd3_*``
     - east
     - ``clk``
     -
     - 0 to 420
   * - Depth lanes
     - ``dep0_*`` to ``dep3_*``
     - north
     - ``clk``
     - 0 to 450
     -
   * - Register port
     - inputs ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` and
       outputs ``reg_ack``, ``reg_rdata``
     - south
     - ``mgmt_clk``
     - 0 to 1,600
     - 0 to 1,600
   * - Scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``clk``
     - 0 to 300
     - 0 to 420
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``mgmt_clk``
     - 0 to 300
     - 0 to 420

In shift mode every data input and output takes 0 to 4,000 ps on its own
clock. ``scan_en`` is held low in functional mode and high in shift mode,
so it is not timed as data. ``rst_n`` and ``mgmt_rst_n`` are asynchronous
at the pins and reach only the clear pins of their reset synchronizers, so
the constraints bound each at 840 ps from its pin, clock latency ignored,
with no hold relation. The crossings between ``clk`` and ``mgmt_clk`` take
the same 840 ps bound inside the block. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions were closed against budgets of their own, which the hand-off
gives with their abstracts as a table and as the SDC they were built with.
The plan lists them (section "Clocks and budgets"). In short, the data
inputs of ``afd_port`` and the scan inputs of both partitions leave the top
0.58 of the period, the configuration and reset inputs of ``afd_port`` 0.62,
its read data 0.70 and every other pin 0.55. Inputs may come 40 ps early,
and outputs hold 40 or 80 ps past the edge. Shift mode takes the same shares
of its 10 ns period, 5,500 to 7,000 ps. The budgets count from the mean
register latency of the partition, measured from its ``clk`` pin in its own
session with a ``BUFx4_ASAP7_75t_R`` driving the pin. The levels' budget
check found every partition pin within its budget at SS and FF on the top's
routed layout.

.. list-table:: Reference latency of the partition budgets (ps)
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
   * - ``afd_port``
     - 194.3
     - 144.1
     - 116.6
   * - ``afd_fair``
     - 171.0
     - 126.0
     - 101.3

In shift mode the reference of ``afd_port`` lies 1.7 to 1.8 ps later, and
that of ``afd_fair`` does not move. These figures lie 3 to 8 ps above the
internal latencies measured in place, where the top's own clock buffer
drives the pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Band (um)
     - Content
   * - west
     - 280
     - M4, M6
     - y = 86.0 to 104.9
     - ``dsc2_*``, ``dsc3_*``, ``dsc0_valid``, ``dsc1_valid``
   * - west
     - 276
     - M4, M6
     - y = 145.1 to 162.8
     - the rest of ``dsc0_*`` and ``dsc1_*``
   * - east
     - 40
     - M4, M6
     - y = 86.0 to 93.9
     - ``vrd2_*``, ``vrd3_*``, valid and drop of ports 0 and 1
   * - east
     - 32
     - M4, M6
     - y = 161.0 to 162.8
     - ``vrd0_handle``, ``vrd1_handle``
   * - north
     - 108
     - M5, M7
     - x = 133.0 to 138.8
     - ``dep3_*``, ``dep2_*``, ``dep1_*``, ``dep0_*`` from west to east
   * - south
     - 120
     - M5, M7
     - x = 127.9 to 138.8
     - register port, ``clk`` (x = 131.728, M7), ``mgmt_clk`` (x = 133.836,
       M5), resets, ``scan_en``, ``scan_in``, ``scan_out``

The descriptor and verdict pins stand at the west and east ends of the
spine, each port's pins next to the row of its partition. The north and
south pins stand in the openings of the channel between the two port
columns. Within each band the order of the bits is the pin placer's, not
the bit order, so the chip's router takes the positions from the pin table
of the hand-off, which lists every signal pin with its edge, layer and
centre in order along the edge.

Routing layers and reserved tracks
----------------------------------

The partitions route on M1 to M6 and the top up to M7. M8 and M9 carry the
power grid over the whole die, with the supply pins on M9, so the chip
routes nothing across the block. Inside the block the partitions leave
every third M6 track outside their strap bands to the top, 23 of the 84
tracks in each 5.376 um strap period, 362 over each port copy and 235 over
``u_fair``. The top reserved them for its clock and the share broadcast. In
run 032 no signal wire of the top reaches more than 0.16 um inside a
partition's outline on M1 to M7 (where it lands on a pin or passes in the
partition's empty margin), so these tracks are free. Over the partitions
the top has only its power grid on M7 to M9.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch
     - Use
   * - M9
     - 1.6 um, VDD and VSS 1.0 um apart
     - pairs every 5.4 um
     - supply pins, bump landing
   * - M8
     - 1.6 um, 1.0 um apart
     - pairs every 5.4 um
     - mesh under M9
   * - M7
     - 0.544 um, 0.096 um apart
     - pairs every 5.376 um
     - over everything, landing on the partitions' M6 straps

The IR figures assume one bump of each rail every 50 um in both directions,
VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um in the
block's frame, each with a 16 um landing pad. Every pad on the die meets two
or three M9 straps of its net, and the flow stops if one meets fewer. That
gives 25 VDD and 25 VSS bumps. A chip bump grid that is coarser, or offset
from these points, must have the IR drop analysed again.

The specification allows 3 % static IR drop per rail. The drops of the two
levels add, so the limit is shared out, with 2.5 % for ``afd_top`` and
0.5 % for each partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Drop, VDD / VSS
     - Power
     - Workload
   * - ``afd_top``
     - 2.5 %
     - 1.64 % / 1.63 %
     - 173.5 mW, whole block
     - the top's bench
   * - ``afd_port``
     - 0.5 %
     - 0.41 % / 0.47 %
     - 36.5 mW each copy
     - its own bench, one port at line rate
   * - ``afd_fair``
     - 0.5 %
     - 0.46 % / 0.42 %
     - 16.9 mW
     - the top's bench, with ``u_fair`` where it stands

The top's analysis feeds the power of each partition copy in through the
copy's M6 straps. It takes that figure from the partition's own sign-off
run, so the top's drop rests on 36.5 mW for each port copy and 16.9 mW for
``u_fair``, as in the table. The top's worst drop added to the worse
partition's gives at most 1.64 + 0.46 = 2.10 % (VDD) and 1.63 + 0.47 =
2.10 % (VSS) against 3 %. Every
power figure takes the specification's estimates of 3.5 mW per SRAM and
1.5 mW for the register file, and is an estimate.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are on ``clk``, chain 15 on
``mgmt_clk``, so no chain crosses a clock domain. ``scan_en`` high selects
shift, and both clocks then run at 100 MHz. Each chain shifts from
``scan_in[n]`` to ``scan_out[n]`` on the south edge. The partitions' own
chains (four in each ``afd_port`` of 776, 776, 776 and 797 flops, four
in ``afd_fair`` of 898, 898, 898 and 895) are stitched into them as
segments.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
     - Segments
   * - 0
     - ``clk``
     - 941
     - yes
     - ``u_port2`` 0
   * - 1
     - ``clk``
     - 1,553
     - yes
     - ``u_port2`` 1, 2
   * - 2
     - ``clk``
     - 905
     - yes
     - ``u_port2`` 3
   * - 3
     - ``clk``
     - 1,553
     - yes
     - ``u_port3`` 0, 1
   * - 4
     - ``clk``
     - 1,574
     - no
     - ``u_port3`` 2, 3
   * - 5
     - ``clk``
     - 946
     - no
     - top flops only
   * - 6
     - ``clk``
     - 906
     - no
     - ``u_fair`` 0
   * - 7
     - ``clk``
     - 1,797
     - yes
     - ``u_fair`` 1, 2
   * - 8
     - ``clk``
     - 1,008
     - no
     - ``u_fair`` 3
   * - 9
     - ``clk``
     - 1,214
     - no
     - top flops only
   * - 10
     - ``clk``
     - 1,553
     - yes
     - ``u_port0`` 0, 1
   * - 11
     - ``clk``
     - 777
     - yes
     - ``u_port0`` 2
   * - 12
     - ``clk``
     - 1,576
     - no
     - ``u_port0`` 3, ``u_port1`` 0
   * - 13
     - ``clk``
     - 777
     - yes
     - ``u_port1`` 1
   * - 14
     - ``clk``
     - 1,575
     - yes
     - ``u_port1`` 2, 3
   * - 15
     - ``mgmt_clk``
     - 137
     - yes
     - top flops only

An inverting chain delivers the complement of the bits shifted in, so the
test patterns must account for it. The longest chain, 1,797 flops, takes
18.0 us to load at 100 MHz. The lengths and polarities are those that the
scan shift simulation traced on the routed netlists of run 024, where every
chain shifted its pattern through.

Resets
------

``rst_n`` resets the ``clk`` domain and ``mgmt_rst_n`` the management side
of the register port. Both are asynchronous at the pins and synchronized
inside the block, and each may be asserted alone. What each one does to traffic and to the
register port is specified in the interface document, section "Resets".

Hand-off views
--------------

``make views`` writes ``build/handoff/``. Every file comes from the routed
databases through the flow. The netlists and parasitics are those of the
export that flat timing reads. The kit has one set of extraction rules, so
the SPEF files of the three corners are the same extraction.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
   * - ``afd_top/afd_top.gds``
     - the assembled GDS with the partitions' layouts inside. The SRAM and
       register-file cells are empty, since the kit has no layout for them.
   * - ``afd_top/afd_top.v``, ``afd_top_{SS,TT,FF}.spef``
     - routed netlist of the top (partitions as instances) and its
       parasitics
   * - ``afd_top/afd_top.{func,shift}.{SS,TT,FF}.sdc``
     - constraints of each mode at each corner
   * - ``afd_top/afd_top.budgets.tsv``
     - every port group's budget, clock, reference pin and reference latency
       by mode and corner
   * - ``afd_top/afd_top.pins.tsv``
     - every signal pin with its edge, layer and position
   * - ``afd_port/``, ``afd_fair/``
     - for each partition: LEF abstract, Liberty at SS, TT and FF, routed
       netlist, SPEF at each corner, GDS, the SDC of each mode and corner,
       the budget table, and ``LEVEL.latency.tsv`` with the clock latency at
       each copy's pin
   * - ``clock_latency.tsv``
     - the latency tables above at SS, TT and FF

The project's constraints take the budgets' reference from the sign-off
command's support script, which the receiving site will not have. The SDC
files of the hand-off are written instead by OpenSTA from a session that
read the project's constraints on the routed netlist and parasitics of one
corner, with the clock tree taken as built. Each names its reference
register pin explicitly and states its units (ps, fF). ``make views`` then
reads every one of them with the level's netlist in a bare OpenSTA session
that refuses any ``source`` command. It fails on any message while reading,
and wherever OpenSTA's ``check_setup`` finds an unconstrained endpoint, a
port without a delay or an unclocked register that the project's own
constraints do not leave open in the same mode and corner. The hand-off SDC
files set propagated clocks, so they are meant for timing with the
parasitics, not before a clock tree.

Two findings stand in the project's constraints as in the hand-off files.
``rst_n`` and ``mgmt_rst_n`` have no input delay, since they are bounded by
a maximum delay instead. In shift mode OpenSTA leaves 1,542 scan inputs of
``afd_port`` and its ``scan_out[3]`` unconstrained at every corner. The one we examined is
launched by a flop with no clock arrival in that mode, and the cause is not
known yet. The scan shift simulation passes through these chains, but
their shift timing inside the partition is not shown by these files.

The Liberty views of the partitions are written from their constraints
without a driving cell, one corner a session. The block itself has no LEF
abstract or Liberty view of its own in this hand-off.

Changes in release 1.1
----------------------

Release 1.1 changes ``afd_port`` only, by a functional ECO of release
1.0's routed layout (a scrubber that had waited 63 busy cycles took the next
write cycle of its way, which release 1.3 removes again), followed by an
area recovery on the patched layout. For a chip that has already placed release
1.0:

- ``afd_top``'s own database is release 1.0's: netlist, placement, clock
  tree, pins and outline are unchanged, and so are ``afd_fair``, the top's
  budgets, SDC files and pin table.
- ``afd_port``'s budgets keep their values. Their reference, the mean
  register latency of the partition, is 0.7 to 1.1 ps later (section
  "Partition budgets"), so its SDC files name another reference register,
  and the internal latency of each copy is up to 1.1 ps longer at SS
  (section "Clock latency").
- ``afd_port`` keeps its outline, its 307 pins with their shapes and order,
  and every released cell that it keeps in its place. The patch removed
  518 cells and added 1,297, 24 of them flops (the scrubbers' wait counts)
  on the existing clock leaves. The recovery then removed 329 buffers that
  timing no longer needed, 226 of them released, and gave 1,312 cells a
  smaller size in place, 1,093 of them released. No cell was moved, and
  the clock tree is unchanged but for the 24 new flops. Routed utilization
  is 54.94 % (release 1.0: 54.74 %).
- The LEF abstract of ``afd_port`` changed in its obstructions only: the
  interior of M2 to M6 and the implant layers follow the new cells and
  wires. Within 1 um of the edges, where the top lands on the pins, 21 of
  release 1.0's 194 exact M5 shapes gave way to 21 others, V4 lost 6 of
  its 193 cuts and gained 3, and the M2 to M4 and M6 obstructions along
  the edges were redrawn; the nets on the pins kept their wires. The top's routing was checked against the new abstract with
  the router's rule check and gives no marker.
- The Liberty views of ``afd_port`` at SS, TT and FF were written again,
  and moved more than the patch alone moved them, since the recovery
  changed cells on the port paths. At SS the clock-to-output of some
  outputs is up to 38 ps shorter (``cfg_rdata[11]``, ``out_handle[3]``) and
  setup requirements are up to 33 ps smaller (``scan_in[0]``); hold
  requirements grew by up to 31 ps at SS and 14 ps at FF (``scan_in[0]``),
  and by up to 13 ps at FF at the data inputs (``in_valid``,
  ``in_random``, ``fs_share``). Each figure compares the first table value
  of an arc with release 1.0's (``scripts/compare_views.py``). The top's
  hold margin by these views is still +3.9 ps, on the top's own descriptor
  input path.
- The GDS, routed netlist and SPEF of ``afd_port`` and the assembled GDS
  of ``afd_top`` are new.
- Each new flop sits in the scan chain just ahead of the first pointer
  flop of its way's scrubber. All 24 fall in the partition's chain 3, which
  grows from 773 to 797 flops and keeps its polarity, so the top's chains
  2, 4, 12 and 14 grow by 24 each (section "Scan"). The recovery changed
  no chain.

Changes in release 1.2
----------------------

Release 1.2 cuts the engine's workload power with clock gates (plan,
section "Power") and lays out every level again from its RTL. The function
at every pin is release 1.1's in every cycle. For a chip that has already
placed release 1.1:

- Every level keeps its outline, its pins with their layers, shapes and
  order, and the top its floorplan and macro places: each floorplan sets
  the released pins from ``flow/LEVEL/pins.tcl``, written from release
  1.1's layouts, and the partitions start from their released dies.
- The LEF abstracts of ``afd_port`` and ``afd_fair`` keep their sizes and
  pins; their obstructions follow the new cells and wires.
- The Liberty views of both partitions are new. At SS, ``afd_port``'s
  clock-to-output grew by up to 54 ps (``cfg_rdata[11]``, ``out_handle``)
  and its setup and hold requirements by up to 42 ps; at FF by up to 24 ps
  and 17 ps. ``afd_fair``'s clock-to-output fell by up to 64 ps at SS
  (``cfg_rdata``) and 30 ps at FF (``fs_share``), and its requirements
  moved by up to 46 ps at SS and 27 ps at FF. Each figure compares the
  first table value of an arc with release 1.1's (``scripts/compare_views.py``
  on run 028's and run 029's views).
- Budgets: ``afd_port``'s scan inputs and outputs and ``afd_fair``'s scan
  outputs and read data now leave the top 0.62 of the period, and both
  partitions' scan outputs hold 40 ps past their mean edge (section
  "Partition budgets"). The other budgets keep their values.
- The top's clock tree gives ``afd_fair``'s clock pin 300 ps at SS (280 ps
  in release 1.1) and its own registers 460 ps on average (450 ps), and
  builds the nets behind the top's own clock gates first.
- The GDS, netlists, SPEF, SDC files and clock latency figures of every
  level are new (section "Hand-off views").
- Every gate's test enable is ``scan_en``, so shift mode clocks every flop
  as before; the chains are stitched again by location.

Changes in release 1.3
----------------------

Release 1.3 mends the flow table of ``afd_port``: every posted write is
made, the scrubbers use free cycles only, and each set keeps an age in
registers (plan, section "Set ages"). Every level was laid out again from
its RTL. For a chip that has already placed release 1.2:

- The function at the pins changes only where a way of a port was busy in
  every cycle for more than 63 cycles. Release 1.2 could then lose an
  update or a sampled insertion; release 1.3 keeps them.
- ``afd_port`` is 127.392 x 84.960 um (release 1.2: 123.984 x 82.656 um),
  sized for its netlist at 54 % (plan, section "Outlines"), and its LEF
  abstract has that size. Its 305 signal pins keep their edge, layer,
  shape and order, each at the same fraction of the south edge, snapped to
  the M5 tracks; its obstructions follow its new cells and wires.
- ``afd_top`` is 266.784 x 248.800 um (259.968 x 244.192 um). The
  partitions keep their rows, orientations and 12 um channels: the east
  column starts at x = 139.392 um, ``u_fair`` stands at (78.528, 96.960) um
  and the north row at y = 163.840 um. The top's pins keep their edge,
  layer, shape and order, each as far from the middle of its channel or of
  the spine band as before: the west and east pins 2.304 um higher, the
  north and south pins 3.408 um (M5) or 3.392 um (M7) further east, and the
  north and east pins on the moved edges (section "Pins").
- ``afd_fair`` keeps its outline, its pins and its LEF abstract's size.
- ``afd_port``'s Liberty views are new. At SS its clock-to-output fell by
  up to 68 ps (``out_handle[3]``, ``cfg_rdata``) and its setup and hold
  requirements grew by up to 44 ps; at FF by up to 39 ps and 21 ps. Each
  figure compares the first table value of an arc with release 1.2's
  (``scripts/compare_views.py`` on a rebuild of release 1.2's ``afd_port``
  by ``make release-1.2`` and on run 032's views). ``afd_fair`` was laid
  out again from unchanged inputs.
- Budgets and clock aims keep release 1.2's values. The levels' budget
  check passes at SS and FF on run 032's layouts.
- The GDS, netlists, SPEF and clock latency figures of ``afd_port`` and the
  top are new (section "Hand-off views").

