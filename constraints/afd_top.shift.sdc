# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every scan flop loads its chain predecessor.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ocv.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# core clock ports and chains 0 to 14
set core_inputs [get_ports {dsc* dep* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {vrd* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port and chain 15
set mgmt_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$mgmt_edge -max 4000 $mgmt_inputs
set_input_delay {*}$mgmt_edge -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_edge -max 4000 $mgmt_outputs
set_output_delay {*}$mgmt_edge -min 0 $mgmt_outputs

source [file join [file dirname [info script]] afd_top.crossings.sdc]
