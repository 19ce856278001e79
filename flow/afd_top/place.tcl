source flow/common/settings.tcl
source flow/common/timing.tcl

read_libraries
foreach prefix $::env(BLOCKS) {
  read_liberty ${prefix}_SS.lib
}
read_db $::env(BUILD_DIR)/pdn.odb
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Cells stay in the spine and channels: the partitions carry placement
# blockages from the floorplan.
global_placement -timing_driven -density 0.6

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place

save_stage place
