source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/scan.tcl

set block_lefs {}
foreach prefix $::env(BLOCKS) {
  lappend block_lefs $prefix.lef
}
read_physical $block_lefs
read_libraries
foreach prefix $::env(BLOCKS) {
  read_liberty ${prefix}_SS.lib
}
read_verilog $::env(NETLIST)
link_design afd_top

# SCAN FLOPS
# The reset synchronizers stay plain flops.
scan_swap_flops {*reset_sync* *rst_sync*}

# OUTLINE
# Two rows of ports around the spine. The south row is mirrored and sits on
# the die's lower edge; its height keeps the reserved M6 tracks on this
# grid. The channels around u_fair are the largest values under 12 um that
# keep both the fair block and the north row on the M6 grid.
set ports [macro_insts afd_port]
set fair [lindex [macro_insts afd_fair] 0]
if {[llength $ports] != 4 || $fair eq ""} {
  error "expected u_port0 to u_port3 and u_fair"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_master [[lindex $ports 0] getMaster]
set port_w [expr {[$port_master getWidth] / double($dbu)}]
set port_h [expr {[$port_master getHeight] / double($dbu)}]
set fair_w [expr {[[$fair getMaster] getWidth] / double($dbu)}]
set fair_h [expr {[[$fair getMaster] getHeight] / double($dbu)}]

set channel 12.0
set east_x [expr {$port_w + $channel}]
set spine_gap [expr {[snap_down [expr {$channel - 0.032}] $m6_pitch] + 0.032}]
set fair_y [expr {$port_h + $spine_gap}]
set north_y [expr {$fair_y + $fair_h + $spine_gap}]
set die_w [expr {2.0 * $port_w + $channel}]
set die_h [expr {$north_y + $port_h}]
set fair_x [snap_down [expr {($die_w - $fair_w) / 2.0}] $m5_pitch]
foreach {name value} [list "east column x" $east_x "north row y" $north_y "fair y" $fair_y] {
  if {abs($value / $m5_pitch - round($value / $m5_pitch)) > 1e-6 && $name eq "east column x"} {
    error "$name $value is off the M5 grid"
  }
  if {abs($value / $m6_pitch - round($value / $m6_pitch)) > 1e-6 && $name ne "east column x"} {
    error "$name $value is off the M6 grid"
  }
}
puts [format "Outline: die %.3f x %.3f um, east column x %.3f, north row y %.3f, spine gaps %.3f, u_fair at %.3f %.3f" \
  $die_w $die_h $east_x $north_y $spine_gap $fair_x $fair_y]

# The rows and the grid's rails and straps stop one margin inside the die,
# which leaves the die edge to the pins and the router's way into them.
set core_lx [snap_up $core_margin $site_width]
set core_ly [snap_up $core_margin $row_height]
set core_ux [expr {$core_lx + [snap_down [expr {$die_w - $core_lx - $core_margin}] $site_width]}]
set core_uy [expr {$core_ly + [snap_down [expr {$die_h - $core_ly - $core_margin}] $row_height]}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
place_block [lindex $ports 0] 0 $north_y R0
place_block [lindex $ports 1] $east_x $north_y R0
place_block [lindex $ports 2] 0 0 MX
place_block [lindex $ports 3] $east_x 0 MX
place_block $fair $fair_x $fair_y R0
foreach inst [concat $ports [list $fair]] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Every reserved track of every copy must fall on one of this level's M6
# tracks.
set reserved 0
foreach inst $ports {
  foreach y [m6_reserved_y $inst] {
    set index [expr {($y - $m6_first_track) / $m6_pitch}]
    if {abs($index - round($index)) > 1e-6} {
      error "reserved M6 track of [$inst getName] at y = $y is off the grid"
    }
    incr reserved
  }
}
puts "M6: $reserved reserved tracks over the four ports, all on the grid"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# Descriptors west and verdicts east in the spine band, depth lanes in the
# north channel, register port, clocks, resets and scan in the south channel.
# The file sets each pin in release 1.1's order, at its distance from the
# middle of its channel or of the spine band.
set pin_places centre
source flow/afd_top/pins.tcl
released_pins_check

save_stage floorplan
