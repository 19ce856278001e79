source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/outline.tcl
source flow/common/scan.tcl
source flow/common/top_scan.tcl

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
# Every wire between the west and east halves of the spine passes one of
# the two 12 um gaps around u_fair, so the placement keeps room for routes
# and a lower density than the partitions.
global_placement -timing_driven -routability_driven -density 0.45

# SCAN CHAINS
# Chains 0 to 14 on clk take the top's core flops and the partitions'
# segments, whose lengths come from their placed databases; chain 15 takes
# the management flops.
set top_scan_max_length 3000
set segments {}
set file [open $::env(BUILD_DIR)/scan_segments.txt]
set chain_of [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line master length
  set chain [expr {[dict exists $chain_of $master] ? [dict get $chain_of $master] : 0}]
  dict set chain_of $master [expr {$chain + 1}]
  foreach inst [macro_insts $master] {
    lappend segments [list [$inst getName] $chain $length]
  }
}
close $file
top_scan_stitch $segments {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} 15

# RESET PIN BUFFERS
# Each reset pin drives only the clear pins of its synchronizer, which do not
# count as the port's first stage, so it gets a buffer of its own. Repair
# would remove a buffer put in by hand unless it is kept.
foreach port {rst_n mgmt_rst_n} {
  set buffer [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_pin_buffer \
    -net_name ${port}_buffered]
  set_dont_touch [get_cells [$buffer getName]]
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place

save_stage place
