# PORT BUDGETS
# Every port is registered next to its pin, so the spine wire and the neighbour's flop share the other 0.45 of
# the period. Inputs may come 40 ps early, the latency mismatch allowed across the boundary, and outputs hold 40 ps
# past the mean edge for the same reason: the top took the read data up to 11 ps after it. The share broadcast goes
# to the top's registers beside the pins, which took it up to 52 ps after the mean edge at SS with the derates on
# both clock paths, so it holds 80 ps.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set input_late [expr {0.55 * $period}]
set output_late [expr {0.55 * $period}]

# depth lanes from the top's pin registers
set depth_lanes [get_ports {dep*}]
set_input_delay {*}$core_edge -max $input_late $depth_lanes
set_input_delay {*}$core_edge -min -40 $depth_lanes

# share broadcast
set broadcast [get_ports {fs_*}]
set_output_delay {*}$core_edge -max $output_late $broadcast
set_output_delay {*}$core_edge -min -80 $broadcast

# configuration bus
set configuration_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_edge -max $input_late $configuration_in
set_input_delay {*}$core_edge -min -40 $configuration_in
# The register block needed up to 480 ps from the read data at SS once this partition's clock came 20 ps later
# in the top (run 029), so the read data leave the top 0.62 of the period.
set configuration_out [get_ports {cfg_ack cfg_rdata*}]
set configuration_output_late [expr {0.62 * $period}]
set_output_delay {*}$core_edge -max $configuration_output_late $configuration_out
set_output_delay {*}$core_edge -min -40 $configuration_out

# synchronous reset from the top's synchronizer
set_input_delay {*}$core_edge -max $input_late [get_ports rst_n]
set_input_delay {*}$core_edge -min -40 [get_ports rst_n]

# scan chains
# The top's scan inputs reach its south-edge pins 300 ps after the edge and cross the die to this partition. The
# top's routed layout needed 462.3 ps on scan_in[1] at SS, over 0.55 of the period, so the scan inputs leave the top
# 0.58 of it, as the port partition's do.
set scan_input_late [expr {0.58 * $period}]
set_input_delay {*}$core_edge -max $scan_input_late [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min -40 [get_ports {scan_in*}]
# The scan outputs end chains at the top's south-edge pins, whose own budget takes 0.42 of the period, or feed the
# next segment across the die, so they leave the top 0.62 of the period. The top's path from them is short at the
# early side (15.8 ps under the mean edge at FF in run 029), so they hold 40 ps past the edge, as the read data do.
set scan_output_late [expr {0.62 * $period}]
set_output_delay {*}$core_edge -max $scan_output_late [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min -40 [get_ports {scan_out*}]
