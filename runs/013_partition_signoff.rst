013: sign-off of the routed partitions
======================================

Each partition was checked with ``--only slack,electrical,clocks`` on its
routed DEF and then with a whole run, one at a time. The fair-share
partition's first whole run failed IR (run 007), and it was run whole again
after the fix. Every check of the layout passes at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``afd_port``
     - ``afd_fair``
   * - Setup slack, func SS / FF (ps)
     - +25.8 / +211.8
     - +33.8 / +215.0
   * - Hold slack, func FF / SS (ps)
     - +10.5 / +36.9
     - +13.4 / +35.9
   * - Mean register clock arrival, SS / FF (ps)
     - 189.9 / 114.0
     - 169.2 / 100.1
   * - Clock skew, port skew (ps)
     - 13.5, 6.2
     - 5.9, 2.9
   * - Clock slew at TT (ps)
     - 30.6
     - 35.0
   * - Static IR drop (limit 0.5 %)
     - 0.43 %
     - 0.41 %
   * - Router and deck DRC markers
     - 0, 0
     - 0, 0
   * - Utilization (sign-off, taps counted)
     - 56.9 %
     - 58.9 %
   * - Power in the workload run
     - 35.4 mW
     - 16.9 mW

Checks that fail at both levels, none of them in the layout:

- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the top's testbench
  fails ``test=aging`` (``port 0: stale insert 0, stale tag miss 0, full set
  17``) and ``test=mgmt_reset`` (``reg_ack without a request``), and at the
  port level also ``test=registers`` (watchdog at cycle 20,055). They fail on
  the RTL as on both netlists, and every other test passes on the final
  netlist.
- ``structure``: unread inputs not listed under ``[[allow]]``, 32
  ``cfg_wdata`` bits in ``afd_port`` and 8 (``cfg_wdata[31:24]``) in
  ``afd_fair``.
- ``record``: ``runs/signoff.csv`` has no row yet; a run with ``--record``
  writes it.
- ``rtl`` (``afd_port`` only): 26 of 3,129 registers' next states differ
  from the RTL (``u_divider.candidate[1..7]``, ``u_divider.protocol_error``
  and others), and three registers of the netlist have no partner
  (``u_divider.candidate[8]``, ``u_update.s4_valid``,
  ``u_update.s4_protocol_error``). The ``equiv`` check proves the final
  netlist equal to the synthesized one, so the difference comes from
  synthesis or from how the check pairs the registers, not from the layout.

The routed utilization is over the 54 % that the floorplan was sized for,
because the port buffers, the tree, the repairs and the hold buffers add
10.4 % (``afd_port``) and 8.7 % (``afd_fair``) to the netlist's cell area.
