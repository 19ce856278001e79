source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/common/timing.tcl

read_libraries
read_db $::env(BUILD_DIR)/pdn.odb
load_timing
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN CHAINS
scan_stitch [scan_flops] 4 scan_in\[%d\] scan_out\[%d\]

# PORT BUFFERS
# Every switching port meets a buffer, so the pin register and its wire are
# driven and loaded by known cells.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# Setup is repaired with a margin for the clock tree and the routed wires.
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
report_stage_cells place

save_stage place
