source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl

read_corner_libraries {SS FF}
read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# FILLERS
# Plain fillers of every threshold flavour, since a gap takes the implant of
# its neighbours. Decaps added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHECKS
check_m6_tracks
set drc_report $::env(BUILD_DIR)/final_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "Routing: $markers DRC markers"
if {$markers > 0} {
  error "$markers DRC markers after fill, see $drc_report"
}

# The top's tracks are free again once this level is routed.
release_m6_tracks
save_stage final

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew
report_stage_timing final
report_stage_cells final
