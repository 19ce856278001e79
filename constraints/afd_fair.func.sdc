# CLOCK
set period 840
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, which leaves the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ocv.sdc]
# The register file has one Liberty view for every corner, so its own delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
# Late side of the same register-file derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# The partition's timing views are written from a copy of this file without the driving cells.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] afd_fair.ports.sdc]
