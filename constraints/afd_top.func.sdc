# CLOCKS
create_clock -name clk -period 840 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, which leaves the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ocv.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# descriptors, west edge
set descriptors [get_ports {dsc*}]
set_input_delay {*}$core_edge -max 300 $descriptors
set_input_delay {*}$core_edge -min 0 $descriptors

# depth lanes, north edge
set depth_lanes [get_ports {dep*}]
set_input_delay {*}$core_edge -max 450 $depth_lanes
set_input_delay {*}$core_edge -min 0 $depth_lanes

# verdicts, east edge
set verdicts [get_ports {vrd*}]
set_output_delay {*}$core_edge -max 420 $verdicts
set_output_delay {*}$core_edge -min 0 $verdicts

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_edge -max 1600 $register_inputs
set_input_delay {*}$mgmt_edge -min 0 $register_inputs
set_output_delay {*}$mgmt_edge -max 1600 $register_outputs
set_output_delay {*}$mgmt_edge -min 0 $register_outputs

# scan chains, south edge, with chain 15 on mgmt_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 300 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 420 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$mgmt_edge -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt_edge -max 420 [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt_edge -min 0 [get_ports {scan_out[15]}]

source [file join [file dirname [info script]] afd_top.crossings.sdc]
