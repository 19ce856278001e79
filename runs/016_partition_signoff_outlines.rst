016: sign-off of the partitions on the new outlines
===================================================

Both partitions were signed off on the outlines of run 014, with two changes
to their sign-off configuration:

- ``structure``: the unread write-data bits are listed under ``[[allow]]``.
  In ``afd_port`` every register is read-only, so ``cfg_wdata`` is never
  read (the RTL folds it into ``unused_inputs``). In ``afd_fair`` only
  ``cfg_wdata[23:0]`` reaches the register block, since no register is wider
  than the 24-bit share.
- ``rtl`` (``afd_port``): the check reported 26 of 3,129 registers as
  different from the RTL, all of them in the divider's stage arrays
  (``valid``, ``candidate`` and ``protocol_error``, whose element 0 is a
  continuous assign) or in the two stages around them. Synthesis keeps the
  RTL's names for every one of them (``registers.tsv``), and the project's
  own equivalence check proves the synthesized netlist equal to the RTL
  (``make equiv-afd_port``: EQUIVALENT, 508 of 508 compare points, registers
  free). ``u_divider.*`` is now listed under ``[[retimed]]`` with that
  reason, and the check passes. 69 of 9,654 compare points (SRAM address
  pins) rest on its random runs.

Static IR drop in the port partition
------------------------------------

The first whole run of ``afd_port`` failed the static IR check:

.. code-block:: text

   fail drop/VDD: 0.55229 % (at most 0.5), 3.87 mV at macro_clock_buffer_1 (42.768, 81.27)
   fail drop/VSS: 0.52471 % (at most 0.5), 3.67 mV at macro_clock_buffer_1 (42.768, 81.54)

The worst node is the top row at the west pin edge of the second SRAM, where
the buffer that drives that SRAM's clock pin sits. The rows stop at the 2 um
tap halo, at x = 43.31 um. On the wider outline the M5 strap pair at
x = 44.17 um fell into that gap, where it meets no rail, and pdngen dropped
its stub above the last M6 strap (y = 76.56 um). The top five rows there were
fed along 4.5 um of M1 and M2 rail from the pair at x = 38.80 um. On the old
outline the same SRAM started at x = 44.00 um and the bare rail was 3.2 um.

The floorplan now moves the middle SRAM pair by up to half a strap pitch so
that the rail beyond the last strap pair is equally long at both inner pin
edges. A pair closer than 0.4 um to the row end counts as missing. The pair
moved 1.728 um west and both rails are 2.8 um. The sign-off solver script
with the first run's power list gave 0.41 % (VDD) and 0.46 % (VSS) on a
trial database, and the sign-off run then gave the same figures.

.. list-table::
   :header-rows: 1

   * - ``afd_port``
     - run 014 database
     - middle SRAMs moved
   * - Middle SRAM x (um)
     - 45.392 / 62.112
     - 43.664 / 60.384
   * - Static IR drop VDD / VSS (limit 0.5 %)
     - 0.552 / 0.525 %
     - 0.411 / 0.462 %
   * - Setup, func SS / FF (ps)
     - +21.5 / +198.6
     - +29.3 / +213.8
   * - Hold, func FF / SS (ps)
     - +12.6 / +36.2
     - +8.3 / +37.3
   * - Routed cell area (um2), hold buffers
     - 2,514.3, 1,495 (5.40 %)
     - 2,501.9, 1,503 (4.92 %)
   * - Utilization, floorplan check / sign-off (taps counted)
     - 54.19 / 54.54 %
     - 54.06 / 54.44 %
   * - Mean register clock arrival SS, skew, port skew (ps)
     - 191.5, 14.9, 7.2
     - 194.9, 14.7, 8.9
   * - Power in the workload run
     - 35.46 mW
     - 35.38 mW

Hold at FF came out 8.3 ps, against the 15 ps margin that the flow
repairs to; flat timing reads hold inside a block 4 to 6 ps worse, so the
top's flat check must be watched on these views.

The rerun was checked with a run of every check except ``bench``,
``coverage`` and ``mutants``, which read only the RTL and the testbench and
had run on the first database. Since the testbench changed during these
runs, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` were then run
again at both levels on the committed testbench, with the same results.
``--record`` wrote ``runs/signoff.csv`` from these runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``afd_port``
     - ``afd_fair``
   * - Layout, timing, power, IR, DRC, LVS
     - pass
     - pass
   * - ``structure``, ``equiv``, ``rtl``, ``crossings``
     - pass
     - pass
   * - ``bench``, ``coverage``, ``gatesim``
     - pass
     - pass
   * - ``mutants``
     - fail: 70 % of all (21 of 30, at least 85 %), 60 % of control
       (12 of 20, at least 70 %)
     - pass: 86.7 % of all (26 of 30), 90 % of control (18 of 20)
   * - Setup, func SS / FF (ps)
     - +29.3 / +213.8
     - +40.9 / +216.7
   * - Hold, func FF / SS (ps)
     - +8.3 / +37.3
     - +13.3 / +37.3
   * - Static IR drop VDD / VSS
     - 0.41 / 0.46 %
     - 0.43 / 0.41 %

``afd_fair`` gives SIGNOFF PASS, and ``afd_port`` fails only on its
mutants. Of its 17 survivors, 14 lie in the scrubbers (13 in
``afd_port_scrub.sv``, lines 39 to 86: the hold and conflict compares
against the sets in flight, the cancel, the reset value and the step of the
scrub position, and the scrubber's ``flight_held`` input in
``afd_port.sv``), and one each in the packet counter of queue 15 (bit 28),
the divider's stage 7 digit select and the reset of ``u_lookup.s3_valid``.
The tests do not yet make a scrub meet an update of the same set. The
fair-share partition keeps six survivors, four of them in the target write
of ``afd_fair_config.sv`` (line 154).

An earlier whole run of ``afd_fair`` on the same database failed
``gatesim`` once, on the synthesized netlist only (``test=forward``, seeds 2
and 3): ``bench: differences for hash bit 1 leave tuple bits
00000000000000000000000020 unset``. That is the testbench's own search for
tuple differences giving up after 32 tries, and the final netlist passed
the same seeds. This run passed every seed on both netlists.
