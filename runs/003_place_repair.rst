003: timing repair at placement
===============================

The placed port partition missed setup by 27.1 ps at SS (TNS -134 ps) and the
fair-share partition met it by 38.7 ps. The placement stage ran only
``repair_design``, so no path had been sized for timing. All 28 failing
endpoints of ``afd_port`` started at an SRAM read and ended in stage 3:

.. code-block:: text

   Startpoint: u_table.g_way[3].u_sram.u_macro
   Endpoint:   u_lookup.s3_select[3]$_SDFF_PP0_
    239.80  239.80 ^ u_table.g_way[3].u_sram.u_macro/rd_out[51] (fakeram_256x64)
     26.73  300.28 v _21033_/CON (FAx1_ASAP7_75t_L)
     57.14  357.42 ^ _21034_/CON (FAx1_ASAP7_75t_L)
     ...
     30.84  811.23 ^ _21120_/Y (AND4x1_ASAP7_75t_L)
    -27.13   slack (VIOLATED)

The SRAM read takes 240 ps with its 10% derate, which leaves 545 ps for the
lag subtraction (12 bits, mapped as a ripple of ``FAx1`` cells), the stale
compare against 24, the tag match and the one-hot hit select. The path is
long by structure. It closes with sizing, but it stays the first path to
watch after any change of the lookup stage.

Fix
---

The placement stage now puts a buffer on every switching port
(``buffer_ports``, which sign-off's port-buffer check asks for) and runs
``repair_timing -setup`` with a 20 ps margin for the tree and the routed
wires. We tried repair with the SLVT cells free on the same placement: it
reached +54.9 ps but turned 10.2% of the cells into SLVT, because the sizer
works on every cell at once. With SLVT barred it reached +56.6 ps with 0.5%
more area and no SLVT cell, so SLVT stays barred at every stage.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Hold, ideal clock (ps)
     - Cells
     - Utilization
   * - ``afd_port``
     - -27.1
     - +51.4
     - -21.5
     - 14,752
     - 54.7 %
   * - ``afd_fair``
     - +38.7
     - +52.3
     - -21.3
     - 16,972
     - 56.7 %

The hold misses are the input ports' -40 ps early budget and are repaired
after the tree.
