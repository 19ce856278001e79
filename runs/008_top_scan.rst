008: top scan chains
====================

The top stitches its own 2,703 scan flops and the partitions' 20 chain
segments into 16 chains after global placement. Chains 0 to 14 are on
``clk`` and take the four segments of each partition (``afd_port``: 776,
776, 776 and 773 flops; ``afd_fair``: 898, 898, 898 and 895, counted on
their placed databases). Chain 15 takes the 137 flops on ``mgmt_clk``. The
core items are ordered in a serpentine over 5 um bands, with each segment
counted as one item of its length at its ``scan_in`` pin, and cut at the
cumulative length nearest each chain's share. A synchronizer's first stage
is always followed by its own second stage, so no chain ends on it. The two
asynchronous stages of each reset synchronizer stay plain flops, and so do
the two plain stages behind them, as the floorplan swapped them.

First run
---------

With the chains cut straight from the serpentine, seven chains ended on a
partition segment. The partitions' timing views (still placement-level
then) keep their ``scan_out`` arcs in functional mode, and the constraints
give ``scan_out`` an output delay of 420 ps there, so the paths from
``u_port0`` and ``u_port1`` to the south edge failed::

    Startpoint: u_port0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[12] (output port clocked by clk)
            -140.95   slack (VIOLATED)

Every chain now ends on one of the 15 core flops (one for chain 15) nearest
the scan outputs, which stand in the south channel beside the pins.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains cut straight
     - Chains ending at the pins
   * - WNS at placement, SS (ps)
     - -141.0
     - +0.6
   * - TNS (ps)
     - -687.3
     - 0
   * - Longest chain (flops)
     - 1,799
     - 1,800

On the routed partition views the chains hold 777 to 1,798 flops on
``clk`` (ten of them one or two partition segments, chain 9 only top flops)
and 137 on ``mgmt_clk``, all under the limit of 3,000. The longest chain
sets the shift time; a closer balance is possible but not needed. The partitions' ``scan_in`` pins were tied
low in the netlist; the tie cell and its buffers go once the pins are
stitched. The scan shift simulation through every chain was not run here.
