# PORT BUDGETS
# Every port is registered next to its pin, so the spine wire and the neighbour's flop share the other 0.45 of
# the period. Inputs may come 40 ps early, the latency mismatch allowed across the boundary. Descriptor and share
# wires cross the spine from the west edge and from u_fair, and the top's routed layout needed up to 460 ps there,
# so those inputs leave the top 0.58 of the period. The configuration bus and the reset cross the die from the
# register block and the reset synchronizer. The top needed up to 491 ps on those inputs and up to 565 ps on the
# read data, so they leave the top 0.62 and 0.70 of the period. The inputs keep the rest for their 40 ps hold
# window, and the read data holds 40 ps past the mean edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set input_late [expr {0.58 * $period}]
set output_late [expr {0.55 * $period}]
set crossing_input_late [expr {0.62 * $period}]
set crossing_output_late [expr {0.70 * $period}]

# descriptor from the top's intake
set descriptor [get_ports {in_*}]
set_input_delay {*}$core_edge -max $input_late $descriptor
set_input_delay {*}$core_edge -min -40 $descriptor

# share broadcast
set broadcast [get_ports {fs_*}]
set_input_delay {*}$core_edge -max $input_late $broadcast
set_input_delay {*}$core_edge -min -40 $broadcast

# configuration bus
set configuration_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_edge -max $crossing_input_late $configuration_in
set_input_delay {*}$core_edge -min -40 $configuration_in
set configuration_out [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$core_edge -max $crossing_output_late $configuration_out
set_output_delay {*}$core_edge -min -40 $configuration_out

# verdict
# The top's retiming registers take the verdict up to 58 ps after this partition's mean edge at SS, with the 5 %
# derates on both clock paths, so the verdict holds 80 ps past it.
set verdict [get_ports {out_*}]
set_output_delay {*}$core_edge -max $output_late $verdict
set_output_delay {*}$core_edge -min -80 $verdict

# synchronous reset from the top's synchronizer
set_input_delay {*}$core_edge -max $crossing_input_late [get_ports rst_n]
set_input_delay {*}$core_edge -min -40 [get_ports rst_n]

# scan chains
# The scan inputs come from the top's south-edge pins or from the previous segment across the die: the top's
# routed layout needed up to 499 ps at SS once afd_fair's clock came 20 ps later (run 029), so they leave the top
# 0.62 of the period.
set scan_input_late [expr {0.62 * $period}]
set_input_delay {*}$core_edge -max $scan_input_late [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min -40 [get_ports {scan_in*}]
# The scan outputs end chains at the top's south-edge pins, whose own budget takes 0.42 of the period, or feed the
# next segment across the die: the top's routed layout needed up to 504 ps from them at SS (run 029), so they leave
# the top 0.62 of the period. The top's early path from them came to 14.9 ps under the mean edge at FF, so they hold
# 40 ps past the edge, as the read data do.
set scan_output_late [expr {0.62 * $period}]
set_output_delay {*}$core_edge -max $scan_output_late [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min -40 [get_ports {scan_out*}]
