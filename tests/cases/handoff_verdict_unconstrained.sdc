set_units -time ps -capacitance fF
create_clock -name clk -period 840 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -max 462 -clock clk [get_ports {in_* fs_* cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_in*}]
set_input_delay -min -40 -clock clk [get_ports {in_* fs_* cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_in*}]

# the verdict outputs have no output delay
set_output_delay -max 462 -clock clk [get_ports {cfg_ack cfg_rdata* scan_out*}]
set_output_delay -min 0 -clock clk [get_ports {cfg_ack cfg_rdata* scan_out*}]
