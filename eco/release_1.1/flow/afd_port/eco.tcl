source flow/common/settings.tcl
source $::env(PNR_PROCS)
source flow/common/timing.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl
source flow/common/eco.tcl

read_corner_libraries {SS FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
report_stage_timing eco_start

# PATCH
# Fillers come out first and go back in the final stage. Cells that drove
# nothing before the patch are not swept.
remove_fillers
set start_cells [eco_cell_names]
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched {}
set ::eco_pending_registers {}
array set ::eco_count {nets 0 registers 0 endpoints 0}
set keep {}
foreach name [eco_idle_cells] {
  dict set keep $name 1
}

source $::env(ECO_PATCH)
eco_finish_registers
foreach inst $::eco_added {
  dict set keep [$inst getName] 1
}
set swept [eco_sweep $keep]
global_connect
puts "Patch: [llength $::eco_added] cells added ($::eco_count(registers) registers),\
  $swept cells swept, $::eco_count(endpoints) endpoints rewired"

# PLACEMENT
eco_seed_locations
set locked [eco_lock_released]
detailed_placement
check_placement

# ROUTING
# Global routing starts from the whole patched netlist; the router then
# connects the nets whose wires were removed and leaves the others.
reserve_m6_tracks
set_global_routing_layer_adjustment M2-M6 0.25
global_route
estimate_parasitics -global_routing
report_stage_timing eco_grt_first

# REPAIR ON GLOBAL ROUTES
# Repair works on the patch's own logic: the released cells are held as
# they are, and only new cells and buffers can move.
set held [eco_hold_released]
repair_design
repair_timing -setup -setup_margin 5
eco_release_held $held
detailed_placement
check_placement
global_route
set unrouted [eco_unroute_touched]
puts "Patch: wires of $unrouted nets removed"
estimate_parasitics -global_routing
report_stage_timing eco_grt

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(BUILD_DIR)/eco_drc.rpt
check_m6_tracks

# REPAIR ON EXTRACTED WIRES
# A hold margin just under zero repairs real misses only. Any margin of zero
# or more also pads every narrow endpoint of the partition, which adds some
# 150 buffers far from the patch.
set extraction_rules $platform_dir/rcx_patterns.rules
repair_on_extracted_wires 0 -0.01 [list -ext_model_file $extraction_rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M6]
check_m6_tracks
eco_unlock_released $locked

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_skew
report_stage_timing route
report_stage_cells route

# Every cell that the stage added or removed, repair's buffers included;
# fillers are left out, since the final stage places them again.
eco_write_cells $::env(BUILD_DIR)/eco_cells.txt $start_cells

save_stage patched
