022: full sign-off from an empty build, and release 1.0
=======================================================

``make signoff`` ran in a fresh clone of commit ``2435c15`` with an empty
build folder: synthesis, every level to GDS, the hand-off views, the
sign-off command on each level and the project's own checks beside it.
The flags asked for the record and the release in one run, which the
sign-off command refuses:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So each level then had a run with ``--record`` and a run with
``--release`` of its own, in the same clone and build. The own checks of
``make signoff`` all passed: floorplan and target checks of every level,
scan shift through every chain, the four-state reset run, flat timing at SS
and FF, and both levels' checks.

The top's ``equiv`` and ``rtl`` checks compare the partitions' scan inputs
held low, as the RTL ties them. That hides nothing: a partition reads
``scan_in`` only at the scan input of the first flop of each chain, whose
scan mux selects it only while ``scan_en`` is high, and ``scan_en`` is held
low in the same comparison. Both checks pass on that footing.

The top's recorded run failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 93.422 ps (at most 60), u_registers.random_seed_load[1]$_SDFF_PP0_/CLK; 2 of 2711 pins over

The register stands at (116.4, 151.5) um above ``u_fair``, and the tree
builder had put it into a leaf cluster whose buffer stands at (114.2,
92.9) um below ``u_fair``, so its wire went round the partition. The
top's tree now takes clusters of at most 40 um (commit ``3718abb``). That
changes only the top from its clock tree on; the top was laid out again in
the same build, and its recorded run, the own checks that read the top and
its release run were made again.

The recorded runs on the final layouts:

.. code-block:: text

   SIGNOFF PASS afd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``afd_port``
     - ``afd_fair``
     - ``afd_top``
   * - Setup slack, func SS (ps)
     - +9.5
     - +25.6
     - +44.6 (partitions by their views)
   * - Hold slack, func FF (ps)
     - +11.9
     - +13.4
     - +3.9
   * - Static IR drop, worse rail
     - 0.47 %
     - 0.46 %
     - 1.63 %
   * - Power in the workload (mW)
     - 36.27
     - 16.93
     - 172.66, each partition copy with its own run's power
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 26 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
   * - Die (um2)
     - 10,248
     - 6,022
     - 63,482
   * - DRC, LVS
     - clean
     - clean
     - clean; the deck ran on 130 of the die's 650 windows

The top's DRC is judged on a sample of 130 windows that the sign-off
command draws. The sample showed no marker of a class beyond a stock
block's, V4 spacing included, whose cause run 019 removed; the other 520
windows were not checked.

.. list-table:: Own checks on the final layouts
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - setup +10.2 ps, hold +26.0 ps; insertion 439.3 to 510.1 ps, skew 66.6 ps
   * - flat timing, FF
     - setup +228.7 ps, hold +4.1 ps; skew 50.0 ps
   * - flat clock check
     - insertion 510.1 ps at most (an SRAM clock pin in ``u_port3``), skew 70.8 ps
   * - levels' views against flat
     - PASS at SS and FF
   * - levels' budgets
     - PASS at SS and FF
   * - hold buffers
     - ``afd_port`` 5.99 %, ``afd_fair`` 3.62 %, ``afd_top`` 3.84 %, flat 5.25 %
   * - scan shift
     - 4 chains in each partition, 16 at the top, every flop seen once
   * - four-state reset run
     - no control output unknown from ``clk`` cycle 48 on

The flat hold at FF, +4.1 ps, is on a descriptor input of the top
(``dsc3_tuple[18]`` to its pin register), where the top's routed repair
stops at its 5 ps hold margin; the partitions' own paths read no worse than
that flat.

The release runs, one for each level in the same clone and build after
the records were written, hold every check to the release bars and
compare the figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS afd_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_fair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report excerpts are in ``runs/excerpts/022_*.txt``.
