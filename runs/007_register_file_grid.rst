007: supply straps over the register file
=========================================

The first whole sign-off of the routed fair-share partition failed the
static IR check on both nets, at the register file:

.. code-block:: text

   fail drop/VDD: 1.7519 % (at most 0.5), 12.3 mV at u_state.u_macro (5.428, 15.024)
   fail drop/VSS: 1.218 % (at most 0.5), 8.53 mV at u_state.u_macro (5.428, 15.024)

The register file is 8.36 um wide and draws 8.0 mW in the workload run
(1.5 mW from the configuration and the rest from its Liberty view). Its
supply pins are M4 bars across its width. The core grid's M5 straps repeat
every 5.376 um, so one strap of each net crossed the bars and all of the
macro's current went through one column of V4 cuts and one M5 strap. The
port partition's SRAMs are twice as wide and get three straps of each net
(0.43 % there).

The grid script now gives every register file a macro grid of its own: a
pair of M5 straps (0.12 um, as the core's) every 1.152 um over the macro,
joined to the M4 bars below and to the M6 straps above. The router's checker
found no marker on the new grid. Placement, routing and timing came out the
same, since the macro's area was already blocked for cells. The port
partition has no register file, and its database did not change.

.. list-table::
   :header-rows: 1

   * - Straps over the register file
     - VDD drop at the macro
   * - core grid alone (one pair)
     - 1.75 %
   * - own grid, 1.728 um pitch (four pairs)
     - 0.47 %
   * - own grid, 1.152 um pitch (seven pairs)
     - 0.39 %

The two lower rows were measured with sign-off's own solver script and
power list on trial databases. The VSS figure was not recomputed on the
trials and is left to the sign-off run.
