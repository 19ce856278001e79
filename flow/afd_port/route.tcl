source flow/common/settings.tcl
source $::env(PNR_PROCS)
source flow/common/timing.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl

read_corner_libraries {SS FF}
read_db $::env(BUILD_DIR)/grt.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(BUILD_DIR)/route_drc.rpt
check_m6_tracks

# REPAIR ON EXTRACTED WIRES
set extraction_rules $platform_dir/rcx_patterns.rules
repair_on_extracted_wires 0 8 [list -ext_model_file $extraction_rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M6]
check_m6_tracks

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_skew
report_stage_timing route
report_stage_cells route

save_stage route
