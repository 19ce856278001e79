# AREA RECOVERY ON THE PATCHED PARTITION (an attempt, not release 1.1)
# Starts from release 1.1's routed, patched afd_port, removes hold buffers
# and makes cells smaller where timing allows (flow/common/eco_recover.tcl),
# routes the nets on the changed cells again and repairs real misses, as the
# ECO stage does after its own routing.
source flow/common/settings.tcl
source $::env(PNR_PROCS)
source flow/common/timing.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl

read_corner_libraries {SS FF}
read_db $::env(RECOVER_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_start

source flow/common/eco_recover.tcl

set block [ord::get_db_block]
foreach name $::recover_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Recovery: wires of [llength $::recover_nets] nets removed"

# The start still holds the obstructions on the top's M6 tracks, which the
# final stage takes out.
set_global_routing_layer_adjustment M2-M6 0.25
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(BUILD_DIR)/recover_drc.rpt
check_m6_tracks
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_route

repair_on_extracted_wires 0 -0.01 [list -ext_model_file $extraction_rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M6]
check_m6_tracks
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_repair
report_stage_cells recover_repair
save_stage route
