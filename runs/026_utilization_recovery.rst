026: afd_port's utilization after the ECO: area recovery measured and tried
===========================================================================

Release 1.1's ECO leaves ``afd_port`` at 55.55 % routed utilization, over
the 55 % that the floorplan check allows around the specification's 54 %
(``signoff/pending``). Runs 024 and 025 tried three ways of copying less
logic into the released layout. This run tries the other side: giving area
back from the patched layout, by removing hold buffers and by smaller cell
sizes, with timing held. It also bounds what any implementation of the
claim could reach inside release 1.0's outline. Release 1.1 is unchanged:
its layouts and sign-off configuration stay commit ``42bb77f`` (run 025).

Every figure below comes from ``make eco-recovery`` and
``make eco-recover-attempt`` at commit ``ee8b316`` (later commits change
only a comment of the script), in a build folder that
started empty and rebuilt release 1.0's ``afd_port`` and release 1.1's
patch from the committed files. The patched partition's ``route.def`` that
it built is byte for byte run 025's (SHA-256 ``b376bf01...``), so both
targets start from release 1.1 as signed off. The reports are in
``runs/excerpts/026_recovery.txt``.

How much room there is
----------------------

The core of ``afd_port`` is 9,801.96 um2 and its four SRAMs take
2,808.96 um2, so 55 % leaves 2,582.12 um2 for cells. Release 1.0 routed
2,556.18 um2 of cells (54.74 %), which left 25.94 um2. Release 1.1 routes
2,635.87 um2, 53.76 um2 over.

The claim itself needs about that room. With the release's synthesis
script and settings, release 1.0's RTL gives 13,914 cells and 2,023.56 um2
without the SRAMs, and release 1.1's gives 14,205 cells and 2,045.43 um2:
the claim adds 291 cells and 21.87 um2 before scan, clock tree and repair.
Release 1.0's flow grew its cell area by 1.263 from synthesis to the routed
layout; at that growth release 1.1 would route 2,583.8 um2, or 55.02 %.
This is an estimate, since growth differs from netlist to netlist, but it
says that even a placement and routing of release 1.1 from its netlist,
inside release 1.0's outline, would land at the edge of the band, and the
ECO keeps that outline and the partition's abstract by its terms.

The fourth way: area recovery, measured
---------------------------------------

``flow/common/eco_recover.tcl`` reads the routed, patched database with
both corners and extracted wires and makes two kinds of change, each kept
only if the worst setup and hold slack of the partition, its slew and
capacitance violations, and the setup and hold slack at the changed cell's
own pins stay within the floors; otherwise it is taken back:

- A hold buffer (its name starts with ``hold``) is bypassed: its loads are
  joined to its input net. The pins of the joined net must keep 15 ps of
  hold, and the partition its worst hold of 12.8 ps.
- A cell takes the smallest size of its function and threshold voltage
  that the flow may use (the ``xp``, ``x1p`` and SLVT cells stay barred)
  and that keeps the floors, cells with most setup slack first.

Clock-tree cells, macros and cells on SRAM pins are left alone, and by
default so are the cells on the paths between the partition's ports and
its first or last registers, which set the partition's timing views. The
script writes nothing back.

.. list-table::
   :header-rows: 1

   * - Setup floor at changed pins
     - Port paths
     - Hold buffers removed
     - Cells made smaller
     - Utilization after, before rerouting
   * - 10 ps
     - left alone (1,785 cells)
     - 183 of 373 tried, 14.04 um2
     - 1,163 of 1,278, 24.23 um2
     - 55.17 %
   * - 30 ps
     - left alone
     - 181 of 373 tried, 13.89 um2
     - 1,009 of 1,164, 20.94 um2
     - 55.20 %
   * - 10 ps
     - changed too
     - 208 of 1,663 tried, 15.89 um2
     - 1,537 of 2,325, 38.29 um2
     - 55.00 %
   * - 30 ps
     - changed too
     - 206 of 1,663 tried, 15.75 um2
     - 1,304 of 1,999, 32.73 um2
     - 55.06 %

Every row kept the partition's setup at +8.3 ps and hold at +12.8 ps (the
ECO stage's own timing, on the router's extraction), with no slew or
capacitance violation. Most hold buffers cannot go: 1,663 were tried and
a removal rarely leaves 15 ps of hold on its path, since the flow's hold
repair sized them to a margin of 12 to 15 ps. Only the row that changes
the port paths reaches 55 %, and only before rerouting.

A first version of the script also changed the cells on SRAM pins. Once
their nets were routed again, the router found no access to 17 of the
SRAMs' write-data pins and stopped (``tools/logs/router.txt``): the pins
lie close together on one edge, and their neighbours' wires now stood.
Those cells are left alone since.

The fifth way: recovery applied and routed
------------------------------------------

``make eco-recover-attempt`` applies the 10 ps row with the port paths to
release 1.1's routed patch (``flow/afd_port/recover_attempt.tcl``): it
removes the 208 bypassed buffers, takes the wires off the 3,077 nets on
the changed cells, routes them again (global routing, then detailed
routing, which ended with no violation) and repairs real misses on the
extracted wires as the ECO stage does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 025's patch)
     - With recovery, routed
   * - Setup at SS, ECO stage's timing
     - +8.3 ps
     - +6.8 ps
   * - Hold at FF, ECO stage's timing
     - +12.8 ps
     - +9.6 ps
   * - Cells, cell area
     - 17,653, 2,635.87 um2
     - 17,445, 2,582.42 um2
   * - Hold buffers
     - 1,718, 151.0 um2
     - 1,510, 129.6 um2
   * - Utilization (floorplan check)
     - 55.55 %, FAIL
     - 55.003 %, FAIL (``utilization 55.00% 53.0-55.0%``)

The routed attempt misses 55 % by 0.31 um2 of cells, and the rerouting took
3.2 ps of hold and 1.5 ps of setup that the estimate had kept. The worst
hold path after it runs from ``u_update.flight_tag[22]`` through three
cells to an SRAM's write-data pin, whose 50 ps hold requirement comes from
the kit's SRAM model and is itself an estimate. In release 1.1 it passed
two hold buffers (``hold4425`` and ``hold2800``) ahead of the last gate;
the recovery bypassed both, one at a time, each with 15 ps of hold left on
the extraction before rerouting, and made the path's inverter ``_14766_``
smaller (``INVx5`` to ``INVx2``). To reach the band with any margin, the
floors would have to come down further, below the hold margin that the
flow keeps in the partition for flat timing (15 ps at repair, for the 4 to
6 ps by which flat timing reads hold inside a block worse, run 004), on
1,745 cells of the partition, released cells among them and the boundary
logic behind the views that the top was signed off with. That trades the release's timing margins
for 0.3 um2 of the utilization figure, so it was not taken into release
1.1, and the target stays open.

A variant that gave sizes first and removed hold buffers after (slower
buffers might let a chain lose one more) freed 53.70 um2 before rerouting
against the 54.18 um2 of the order above, so the order stays; that variant
was not kept in the tree.

What limits it
--------------

The claim adds about 27.6 um2 of routed cells by the flow's usual growth,
and release 1.0's outline left 25.9 um2 under 55 %; the ECO copies and
repairs more than that (80 um2), since the new scrubber logic behind the
SRAM read data meets timing only where the whole cone is copied and
repaired (runs 024 and 025). Giving area back from the patched layout
frees about 54 um2 at the floors tried, with timing held, which reaches
55 % only before rerouting and only by changing the port paths; routed, it
stays 0.31 um2 over. The utilization target of ``afd_port`` stays open in
release 1.1 with 55.55 % as its best figure that was signed off.

The sign-off command's notes
----------------------------

The sign-off command's notes on closing now say that a block's timing
views must be written in one session a corner. The flow does so already
(``flow/common/abstract.tcl``, run 025). ``signoff/pending`` holds no row
of a fault of the command, so none was tried again.

What was not run
----------------

- Neither way's layout went through the sign-off command, the views, the
  top or the own checks other than the floorplan check; both are measured
  on the partition alone, with the ECO stage's timing.
- No recovery was tried on the ``cut`` patches of run 025, which miss
  setup by 29 to 117 ps before any recovery.
