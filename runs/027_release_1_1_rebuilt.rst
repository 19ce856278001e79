027: release 1.1 rebuilt at a later commit, and more DRC of its top
===================================================================

The commits after release 1.1's documents add make targets and scripts for
the attempts of run 026, move the router's messages out of the run records
into ``tools/logs/``, and change no stage of the released flow. This run
shows that the tree still builds release 1.1 as signed off, and runs the
DRC deck on more of release 1.1's top.

Clean make signoff at commit 05f2b5a
------------------------------------

One ``make signoff THREADS=4`` in a fresh clone at commit ``05f2b5a``, with
an empty build folder (1 h 13 min), gave:

.. code-block:: text

   SIGNOFF PASS afd_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_fair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each level's ``record`` check compared its figures with
``runs/signoff.csv``, which run 025 wrote, and found all of them equal
(17, 17 and 19 items); the only figure that differs between the two runs'
reports is the simulator's run time. ``frozen`` at ``afd_port_eco`` again
counted 1,297 cells added, 518 removed, none resized or moved. The layouts
are run 025's: the final DEFs of the patched ``afd_port``, release 1.0's
``afd_port``, ``afd_fair`` and the top have the same SHA-256 as run 025's
(``bab8f977...``, ``5c78c017...``, ``282f97ab...``, ``7b38dfc6...``), and
the patched partition's and the top's GDS files, whose headers carry their
write times, compare equal shape for shape (KLayout's layout comparison).

The own checks gave the same lines as in run 025, with one failure, the
floorplan check of ``afd_port``:

.. code-block:: text

   FAIL utilization 55.55% 53.0-55.0%
   Flat SS: setup 11.6 ps, hold 26.0 ps
   Flat FF: setup 228.7 ps, hold 4.1 ps
   PASS insertion_delay_clk 511.8ps(u_port3/u_table.g_way[0].u_sram.u_macro/clk) <=595.0ps
   PASS flat_skew_clk 72.6ps(511.8-439.3) <=100.0ps

No release run was made at this commit; release 1.1's release runs are
run 025's, on the same layouts.

DRC of release 1.1's top
------------------------

Run 025 ran the deck on release 1.1's top with the default draw only.
``make drc-seeds LEVEL=afd_top_eco SEEDS="1 2 3 4"
DRC_DEF=build/eco/tree/afd_top/final.def``, on run 025's build, ran four
draws of 130 windows each (16 to 23 minutes a seed); none found a marker
(``runs/excerpts/027_drc_coverage_afd_top_eco.txt``, which also lists the
tiles not seen):

.. code-block:: text

   seed1   130   130   130   20.0 %   pass (0 markers)
   seed2   130    56   186   28.6 %   pass (0 markers)
   seed3   130    41   227   34.9 %   pass (0 markers)
   seed4   130    39   266   40.9 %   pass (0 markers)

The deck has now seen 40.9 % of the top's 650 tiles in release 1.1, where
release 1.0 had 28.6 % (run 023). The other tiles were not checked.
