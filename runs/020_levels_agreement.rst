020: flat timing from exported parasitics, the levels' agreement, and partition budgets
=======================================================================================

Flat timing had read each level's netlist and parasitics from its last
sign-off folder, which a later partial run empties (the flat figures of run
012 were the last). ``make export`` now writes each level's routed netlist
and SPEF into the build tree, extracted with the kit's rules and its via
resistances, and ``make flat-timing`` reads those.

The first flat run on the exports (layouts of commit ``71a4d00``) met every
target:

.. code-block:: text

   Flat SS: setup 21.9 ps, hold 32.8 ps
   Clock clk SS: 18580 pins, insertion 439.0 to 480.8 ps, skew 38.0 ps
   Flat FF: setup 196.6 ps, hold 7.4 ps
   Clock clk FF: 18580 pins, insertion 247.2 to 285.8 ps, skew 35.3 ps

The hold miss of run 012 on the input ports (-2.5 ps at FF) did not come
back. A second flat run, on the top of run 019, read setup at +2.2 ps on
``dep0_queue[4]``, where the top's own timing read +18.6 ps. The reason was
the reference of the port budgets: read flat, ``at_mean_arrival`` takes the
mean over every register of the design, the partitions' included, and chose
a pin inside ``u_port2`` at 462.6 ps, 12 ps later than the top's own mean.
Flat timing now reads the top's hand-off SDC, which names the reference pin
that the top's own session chose.

Two own checks were added for what the sign-off command does not judge:

- ``levels-views`` compares the top's timing through the partitions' Liberty
  views with flat timing at every partition pin, at SS and FF. The views
  read within 0.4 ps of flat timing on every group (tolerance 2 ps, for the
  views' table interpolation).
- ``levels-budgets`` holds each partition copy's port budgets to the
  arrivals and required times that the top's routed layout gives at its
  pins, relative to that copy's own mean register arrival, on both sides at
  both corners.

The budget check failed on 35 pins of ``afd_port``: the read data needed up
to 556 ps of the top against 462, the configuration inputs and ``rst_n`` up
to 491 ps, and ``out_valid`` of ``u_port2`` had to hold 21 ps past the
port's mean edge against a budget of 0. Flat timing passed all of these, so
they were mismatches of the budgets, not timing failures. The budgets were
set from the layout (commit ``e64f210``): configuration and reset inputs
0.62 of the period, read data 0.70, verdict held 40 ps. With the partitions
laid out on those budgets and the top laid out again on their views, the
check found three pins outside: the verdict's ``out_drop`` had to hold 58 ps
at SS (the derates on both clock paths part the top's retiming registers
from the port's mean edge by about 45 ps there), ``afd_fair``'s read data
11 ps, and the descriptor and share inputs stood within 3 ps of their late
budget. The second setting (commit ``a19b1e1``) gives descriptor and share
inputs 0.58 of the period, holds the verdict 80 ps, and holds ``afd_fair``'s
outputs 40 ps. On the layouts it gave, two share pins of ``afd_fair`` had to
hold 52 ps at SS, the same derate effect as on the verdict, so the share
broadcast holds 80 ps and ``afd_port``'s read data 40 ps (commit
``2435c15``). On those layouts the check passes at both corners. The plan's
section "Clocks and budgets" lists every budget.

.. list-table::
   :header-rows: 1

   * - Worst budget margin at SS (ps)
     - Budgets of run 016
     - ``e64f210``
     - ``a19b1e1``
     - ``2435c15``
   * - configuration read data, late
     - -94.0
     - +22.6
     - +34.6
     - +75.0
   * - configuration read data, early
     - +27.7
     - -11.1
     - +13.4
     - +13.4
   * - configuration inputs, late
     - -13.4
     - +42.1
     - +17.5
     - +30.7
   * - verdict, early
     - -21.4
     - -17.6
     - +18.0
     - +34.3
   * - share broadcast out, early
     - +35.0
     - +13.3
     - -11.8
     - +11.8
   * - descriptor inputs, late
     - +28.3
     - +2.7
     - +39.8
     - +30.1
   * - share broadcast in, late
     - +12.6
     - +2.5
     - +40.8
     - +6.5

Each setting lays out the partitions again and the top on their new views,
so the top's arrivals move with it; the last column is from the layouts
that run 022 signs off (``make levels-budgets``, ``Levels budgets: PASS``).

Each check fails on its bad input: a port view with the verdict's
clock-to-output arcs made 40 ps faster, a port budget file with the
descriptor budget cut to 0.45 of the period (``make levels-cases``), and
flat timing on the hand-off SDC with the period cut to 600 ps (``make
flat-cases``).
