010: top global route through the spine gaps
============================================

Every wire between the west and east halves of the top passes one of the
two 12 um gaps above and below ``u_fair``. The lower gap carries the
descriptors of ``u_port3`` (168 pins, from the intake in the west spine), the
broadcast and configuration buses and the verdicts of ``u_port2``; the upper
gap does the same for ``u_port1`` and ``u_port0``. Keep-outs on M1 to M7
over the partitions (0.2 um inside their outlines) leave only the gaps to
the horizontal wires on M2, M4 and M6.

First run
---------

With the placement density of 0.6, the placer packed the intake and the
spine logic into the gaps, next to the partition pins, and left the spine
beside ``u_fair`` nearly empty. The first global route closed its overflow
only after seven extra rounds, and the incremental route after repair
failed on congestion: 2 % of the die asked for more than detailed routing
can fill, up to 138 % near (75.2, 85.5) um, and 1,051 nets had to cross
the edge of the area from (75.2, 0.6) to (120.8, 93.5) um, beside
``u_fair`` and ``u_port2``, over 1,274 tracks (the router's messages are in
``tools/logs/router.txt``).

Fix
---

Global placement now runs routability-driven at a density of 0.45, which
moves logic out of the gaps into the spine beside ``u_fair``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.6
     - Density 0.45, routability-driven
   * - Global route after repair
     - failed (congestion)
     - no overflow
   * - WNS / hold after repair, SS and FF (ps)
     -
     - +1.8 / +6.7
   * - Hold buffers
     - 1,519
     - 1,988 (166.2 um2, 7.7 % of the top's cell area)

The gaps stay the tightest part of the die (136 % of what detailed routing
can fill at one gcell, 2 % of the die over 100 %). A wider spine gap is the next step if a later
netlist adds wires there.
