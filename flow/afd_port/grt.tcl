source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/hold.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl

read_corner_libraries {SS FF}
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
reserve_m6_tracks

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt_first

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 5
repair_hold 12
detailed_placement
check_placement

global_route -verbose -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_skew
report_stage_timing grt
report_stage_cells grt

save_stage grt
