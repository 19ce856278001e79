source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/outline.tcl
source flow/common/top_clock.tcl

read_corner_libraries {SS FF}
foreach corner {SS FF} {
  foreach prefix $::env(BLOCKS) {
    read_liberty -corner $corner ${prefix}_$corner.lib
  }
}
read_db $::env(BUILD_DIR)/place.odb
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# TRUNK
# clk climbs the channel between u_port2 and u_port3 to a hub in the lower
# spine gap, under the clock pin of u_fair.
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_R
set clock_net [$block findNet clk]
set registers {}
set partitions [dict create]
foreach iterm [clock_sinks $clock_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $iterm
  } else {
    lappend registers $iterm
  }
}
set channel_x 126.8
set hub [clock_chain clk_trunk $trunk_cell $clock_net \
  [list [list $channel_x 20.0] [list $channel_x 40.0] [list $channel_x 60.0] [list $channel_x 86.5]]]

# PARTITION BRANCHES
# West and east spine buffers feed the south row directly and the north row
# through a riser beside u_fair. Each clock pin gets its own tap.
set branches [dict create]
foreach side {west east} x {66.0 187.0} pin_x {61.0 193.0} {
  set spine [clock_buffer clk_spine_$side $trunk_cell $hub $x 86.5]
  set riser [clock_buffer clk_riser_$side $trunk_cell $spine $x 120.0]
  set south [expr {$side eq "west" ? "u_port2" : "u_port3"}]
  set north [expr {$side eq "west" ? "u_port0" : "u_port1"}]
  dict set branches $south [clock_buffer clk_tap_$south $trunk_cell $spine $pin_x 82.0]
  dict set branches $north [clock_buffer clk_tap_$north $trunk_cell $riser $pin_x 155.0]
}
dict set branches u_fair [clock_buffer clk_tap_u_fair $trunk_cell $hub $channel_x 89.5]
dict for {name net} $branches {
  clock_move_sinks [list [dict get $partitions $name]] $net
}

# TOP REGISTERS
set register_root [clock_buffer clk_registers $trunk_cell $hub [expr {$channel_x + 2.0}] 88.0]
clock_move_sinks $registers $register_root

clock_tree_synthesis -clk_nets [list [$register_root getName] mgmt_clk] -apply_ndr none \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY AIMS
# Partition clock pins at 250 ps (afd_port) and 280 ps (afd_fair), the top's
# registers at 450 ps on average, all at SS.
set aims {u_port0 250 u_port1 250 u_port2 250 u_port3 250 u_fair 280}
dict for {name aim} $aims {
  set added [clock_delay_to [dict get $branches $name] $aim $delay_cell \
    [list clock_arrival $name/clk]]
  puts [format "Clock %s: %d delay buffers, pin at %.1f ps" $name $added [clock_arrival $name/clk]]
}
set added [clock_delay_to $register_root 450 $delay_cell {lindex [clock_register_arrivals clk] 0}]
lassign [clock_register_arrivals clk] mean least largest count
puts [format "Clock registers: %d delay buffers, %d pins at %.1f ps mean, %.1f to %.1f" \
  $added $count $mean $least $largest]
lassign [clock_register_arrivals mgmt_clk] mean least largest count
puts [format "Clock mgmt_clk: %d pins at %.1f ps mean, %.1f to %.1f" $count $mean $least $largest]

set_dont_touch [get_cells {clk_trunk_* clk_spine_* clk_riser_* clk_tap_* clk_registers*}]
detailed_placement
set ::clock_tree_built 1

# BUDGETS AFTER THE TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_stage_timing cts_tree

# REPAIR
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_stage_timing cts
report_stage_cells cts

save_stage cts
