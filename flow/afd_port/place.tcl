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

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place

save_stage place
