019: top DRC at the partition edges, hold repair with delay cells, east ports clocked later
===========================================================================================

DRC
---

The top's whole run (run 018) left seven markers of one rule:

.. code-block:: text

   FAIL  drc     fail rule/V4.S.1-2-3: 7 of 'Min. spacing between V4 : 33nm' at (109.07, 94.88) in afd_top ...

All seven lie 16 to 40 nm inside an edge of ``u_fair``: one on its south
edge, six on its north edge (y = 149.70 um). Each marker is an edge pair of
two V4 cuts 24 nm apart in y. Reading the merged GDS at the markers gave the
same picture every time. The pin is an M5 stub at the partition's edge, and
``afd_fair`` drops from it to M4 through its own V4 just behind the stub's
end. The top's router reached the pin from an M4 track lying across the edge
and landed its V4 on the stub, 24 nm from the partition's cut. The abstract
carried no cut layers at all, and around each pin its obstructions are cut
back by 0.05 um, so the router had nothing to keep away from.

The abstract now carries each partition's own V4 cuts within 1 um of its
edges as exact obstructions. A first try with the V5 cuts as well left four
router markers, a cut short between ``u_port2``'s obstruction and the net of
``in_tuple[42]`` (and its copies): that partition's V5 lies inside the pin's
own shape. The V5 cuts were taken out again; V5 had no marker in run 018.

Hold buffers
------------

The hold buffers sat on the descriptor and depth inputs, which need 50 to
80 ps each at FF because their early budget is 0 against the registers' mean
arrival (run 009), and the repair used ``BUFx2`` and the like. The kit's
``HB1xp67`` to ``HB4xp67`` delay cells give about 1.7 times the delay of
``BUFx2`` per unit area at FF. The platform's dont-use list bars them only
because they are fractional-drive cells, so the top's hold repair now frees
them for its own use and bars them again after it. The specification's
budgets and the locked port limits are unchanged.

Setup on the descriptor paths
-----------------------------

The first route with both changes met timing at +9.2 ps at SS, on a path
from ``u_intake3.in_tuple[62]`` to ``u_port3``. Its wire climbed from the
intake at (60.8, 91.3) um to the top of the spine, ran east past ``u_fair``
to x = 188 um, came down and went west again to x = 119 um before it turned
east to the pin: eleven repair buffers and 438 ps. The global router had
reported horizontal congestion of one or two tracks over capacity at
x = 107 um in the lower spine gap, where ``u_fair``'s broadcast pins face
the traffic that crosses under it. ``u_port1`` and ``u_port3`` are the
ports farthest from the descriptor pins on the west edge, and their own
outputs go east over a short distance. Their clock pins now aim at 280 ps
at SS, against 250 for the west ports, which gives their descriptor paths
30 ps more.

.. list-table::
   :header-rows: 1

   * - Figure (top, after routing)
     - Run 017
     - Delay cells, first route
     - Final (layouts of run 022)
   * - WNS at SS (ps)
     - +25.2
     - +9.2
     - +33.3
   * - Hold at FF (ps)
     - +7.6
     - +7.0
     - +7.3
   * - Hold buffers
     - 2,577 (9.9 %)
     - 1,536 (5.2 %)
     - 1,521 (5.3 %)
   * - Worst descriptor slack into ``u_port3`` (ps)
     - 
     - +8.9
     - +123.5 (before the partitions were laid out again)
   * - Router markers after repair
     - 0
     - 4 (V5 cut shorts)
     - 0

The final column comes from the layouts of commit ``2435c15``, on the
partition budgets of run 020, as run 022 builds them. Over the reruns of
this record and run 020 the top's hold buffers stayed between 1,201 and
1,628 (4.4 to 5.4 % of its cell area). The DRC of the whole top is judged in run 022. Not run here:
KLayout DRC on the intermediate layouts; a run on the first route was
stopped when the next layout superseded it.
