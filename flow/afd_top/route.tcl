source flow/common/settings.tcl
source $::env(PNR_PROCS)
source flow/common/timing.tcl
source flow/common/top_route.tcl

read_corner_libraries {SS FF}
foreach corner {SS FF} {
  foreach prefix $::env(BLOCKS) {
    read_liberty -corner $corner ${prefix}_$corner.lib
  }
}
read_db $::env(BUILD_DIR)/grt.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The time limit ends a route that stalls on markers the top cannot clear
# alone, so that the database is still written and the markers counted.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_time_limit 600

# REPAIR ON EXTRACTED WIRES
set extraction_rules $platform_dir/rcx_patterns.rules
repair_on_extracted_wires 0 5 [list -ext_model_file $extraction_rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900]

# The keep-outs go before the checks and the final database, so that the
# grid's M7 straps over the partitions are not read as shorts and the DEF
# holds no blockage of this level's own making.
release_partition_keepouts

# FILL
# Plain fillers of every threshold flavour, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $::env(BUILD_DIR)/route_check.rpt

save_stage route
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

extract_parasitics -ext_model_file $extraction_rules
report_clock_latency
report_stage_timing route
report_stage_cells route
