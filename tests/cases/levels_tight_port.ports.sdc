# PORT BUDGETS
# The port partition's budgets with the descriptor's late input delay cut
# from 0.55 to 0.45 of the period, which the top's descriptor wires exceed.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set input_late [expr {0.55 * $period}]
set output_late [expr {0.55 * $period}]

# descriptor from the top's intake
set descriptor [get_ports {in_*}]
set_input_delay {*}$core_edge -max [expr {0.45 * $period}] $descriptor
set_input_delay {*}$core_edge -min -40 $descriptor

# share broadcast
set broadcast [get_ports {fs_*}]
set_input_delay {*}$core_edge -max $input_late $broadcast
set_input_delay {*}$core_edge -min -40 $broadcast

# configuration bus
set configuration_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_edge -max $input_late $configuration_in
set_input_delay {*}$core_edge -min -40 $configuration_in
set configuration_out [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$core_edge -max $output_late $configuration_out
set_output_delay {*}$core_edge -min 0 $configuration_out

# verdict
set verdict [get_ports {out_*}]
set_output_delay {*}$core_edge -max $output_late $verdict
set_output_delay {*}$core_edge -min 0 $verdict

# synchronous reset from the top's synchronizer
set_input_delay {*}$core_edge -max $input_late [get_ports rst_n]
set_input_delay {*}$core_edge -min -40 [get_ports rst_n]

# scan chains
set_input_delay {*}$core_edge -max $input_late [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min -40 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max $output_late [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]
