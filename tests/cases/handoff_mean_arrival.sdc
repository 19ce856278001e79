create_clock -name clk -period 840 [get_ports clk]
set_propagated_clock [get_clocks clk]

# budgets through the sign-off install, which the receiving site does not have
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 462 [get_ports {in_* fs_* cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_in* scan_en}]
set_input_delay {*}$core_edge -min -40 [get_ports {in_* fs_* cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_in* scan_en}]
set_output_delay {*}$core_edge -max 462 [get_ports {out_* cfg_ack cfg_rdata* scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_* cfg_ack cfg_rdata* scan_out*}]
