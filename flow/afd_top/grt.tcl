source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/top_route.tcl
source flow/common/hold.tcl

read_corner_libraries {SS FF}
foreach corner {SS FF} {
  foreach prefix $::env(BLOCKS) {
    read_liberty -corner $corner ${prefix}_$corner.lib
  }
}
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
partition_keepouts {M1 M2 M3 M4 M5 M6 M7}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing grt_first

# REPAIR ON ROUTED ESTIMATES
repair_design
repair_timing -setup -setup_margin 5
repair_hold 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing grt
report_stage_cells grt

save_stage grt
