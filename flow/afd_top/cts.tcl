source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/outline.tcl
source flow/common/top_clock.tcl
source flow/common/hold.tcl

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
# clk climbs the channel between u_port2 and u_port3 to a hub in the middle
# of the lower spine gap, under the clock pin of u_fair. Every position
# below comes from the placed partitions and the clock pins.
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_R
set trunk_step 20.0                 ;# largest distance between trunk buffers
set pin_clearance_above 1.0         ;# tap origin above an upward-facing pin
set pin_clearance_below 3.0         ;# tap origin below a downward-facing pin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc pin_centre {iterm} {
  lassign [box_um [$iterm getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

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
foreach name {u_port0 u_port1 u_port2 u_port3 u_fair} {
  if {![dict exists $partitions $name]} {
    error "no clock pin of $name on clk"
  }
}

lassign [box_um [[$block findInst u_port2] getBBox]] - - west_ux south_uy
lassign [box_um [[$block findInst u_port3] getBBox]] east_lx
lassign [box_um [[$block findInst u_fair] getBBox]] fair_lx fair_ly fair_ux fair_uy
lassign [box_um [[$block findBTerm clk] getBBox]] - port_ly - port_uy
set channel_x [expr {($west_ux + $east_lx) / 2.0}]
set hub_y [expr {($south_uy + $fair_ly) / 2.0}]
set port_y [expr {($port_ly + $port_uy) / 2.0}]
set steps [expr {int(ceil(($hub_y - $port_y) / $trunk_step))}]
set trunk_points {}
for {set step 1} {$step <= $steps} {incr step} {
  lappend trunk_points [list $channel_x [expr {$port_y + ($hub_y - $port_y) * $step / $steps}]]
}
set hub [clock_chain clk_trunk $trunk_cell $clock_net $trunk_points]
puts [format "Clock trunk: %d buffers at x = %.3f um up to the hub at y = %.3f um" $steps $channel_x $hub_y]

# PARTITION BRANCHES
# West and east spine buffers stand halfway between the port columns' clock
# pins and u_fair. Each feeds its south-row port directly and its north-row
# port through a riser beside the middle of u_fair. Each clock pin gets its
# own tap in the spine gap next to it.
set riser_y [expr {($fair_ly + $fair_uy) / 2.0}]
set branches [dict create]
foreach side {west east} south {u_port2 u_port3} north {u_port0 u_port1} fair_x [list $fair_lx $fair_ux] {
  lassign [pin_centre [dict get $partitions $south]] south_x south_y
  lassign [pin_centre [dict get $partitions $north]] north_x north_y
  set x [expr {($south_x + $fair_x) / 2.0}]
  set spine [clock_buffer clk_spine_$side $trunk_cell $hub $x $hub_y]
  set riser [clock_buffer clk_riser_$side $trunk_cell $spine $x $riser_y]
  dict set branches $south [clock_buffer clk_tap_$south $trunk_cell $spine \
    $south_x [expr {$south_y + $pin_clearance_above}]]
  dict set branches $north [clock_buffer clk_tap_$north $trunk_cell $riser \
    $north_x [expr {$north_y - $pin_clearance_below}]]
}
lassign [pin_centre [dict get $partitions u_fair]] fair_pin_x fair_pin_y
dict set branches u_fair [clock_buffer clk_tap_u_fair $trunk_cell $hub \
  $fair_pin_x [expr {$fair_pin_y - $pin_clearance_below}]]
dict for {name net} $branches {
  clock_move_sinks [list [dict get $partitions $name]] $net
}

# TOP REGISTERS
set register_root [clock_buffer clk_registers $trunk_cell $hub [expr {$channel_x + 2.0}] [expr {$hub_y + 1.5}]]
clock_move_sinks $registers $register_root

# The nets behind the top's clock gates get trees first, so that the
# register tree is then balanced with their latency behind each gate.
set gated_nets {}
foreach iterm [$register_root getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock: [llength $gated_nets] gated nets under the register tree"
clock_tree_synthesis -clk_nets $gated_nets -apply_ndr none \
  -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50

# A leaf cluster took a register from the far side of u_fair, 58 um from its
# buffer, and the wire round u_fair broke sign-off's 60 ps clock slew at TT.
# Clusters span 40 um at most.
clock_tree_synthesis -clk_nets [list [$register_root getName] mgmt_clk] -apply_ndr none \
  -sink_clustering_max_diameter 40 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY AIMS
# Partition clock pins at 250 ps (afd_port) and 300 ps (afd_fair), the top's
# registers at 460 ps on average, all at SS. The east ports sit farthest from
# the descriptor pins on the west edge, and their descriptor wires detour
# round u_fair when the lower spine gap is full, so their clock comes 30 ps
# later. Their own outputs go east and keep ample setup. With release 1.2's
# gates the SRAM clock pins of the east ports arrive up to 510 ps (midway
# between early and late), and afd_fair's registers, the earliest sinks of
# the block, 402 ps at an aim of 280 ps: the flat skew came to 108 ps over
# the limit of 100, so afd_fair's pin comes 20 ps later. The top's registers
# were then the earliest late arrivals (439.8 ps against the SRAM pins'
# 544.6 ps, 104.8 ps apart), so they come 10 ps later than in release 1.1.
set aims {u_port0 250 u_port1 280 u_port2 250 u_port3 280 u_fair 300}
dict for {name aim} $aims {
  set added [clock_delay_to [dict get $branches $name] $aim $delay_cell \
    [list clock_arrival $name/clk]]
  puts [format "Clock %s: %d delay buffers, pin at %.1f ps" $name $added [clock_arrival $name/clk]]
}
set added [clock_delay_to $register_root 460 $delay_cell {lindex [clock_register_arrivals clk] 0}]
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
repair_hold 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_stage_timing cts
report_stage_cells cts

save_stage cts
