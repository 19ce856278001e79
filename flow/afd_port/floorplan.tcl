source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/scan.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design afd_port

# SCAN FLOPS
# Swapped before sizing so that the outline counts the larger scan flops.
scan_swap_flops

# OUTLINE
# Port buffers, the clock tree, timing repair and hold buffers took the cell
# area from 2,272.6 um2 after the scan swap to 2,508.2 um2 routed, with an
# outline sized for the netlist alone (run 013).
set cell_growth 1.104
lassign [partition_outline 0.54 1.5 $cell_growth] die core
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
partition_tracks

# SRAMS
# Two mirrored pairs under the north edge, each pair's pins facing the
# channel between them: FN (pins east) at the west end of the pair, N (pins
# west) at its east end. The two middle macros stand back to back.
lassign [core_box] core_lx core_ly core_ux core_uy
set rams [macro_insts fakeram_256x64]
if {[llength $rams] != 4} {
  error "expected 4 fakeram_256x64, found [llength $rams]"
}
set ram_w 16.72
set ram_h 42.0
set ram_y [snap_down [expr {$core_uy - $ram_h}] $m5_pitch]
set west [snap_up $core_lx $m5_pitch]
set middle [snap_down [expr {($core_lx + $core_ux) / 2.0}] $m5_pitch]
set east [snap_down [expr {$core_ux - $ram_w}] $m5_pitch]

# The rows stop at the 2 um tap halo beside each SRAM, so an M5 strap pair in
# that gap reaches no rail, and the rows at the pin edges are fed along their
# rails from the last strap pair before the gap. The middle pair moves by up to
# half a strap pitch to make that bare rail equally long at both inner pin
# edges: 4.5 um on the west one gave 0.55 % of static drop at the SRAM clock
# buffer there (run 016).
set row_gap 2.0
set pair_centre [expr {$core_lx + [m5_strap_offset $core_lx] + ($m5_strap_width + $m5_strap_spacing) / 2.0}]
set centred $middle
set best_rail ""
for {set step -56} {$step <= 56} {incr step} {
  set candidate [expr {$centred + $step * $m5_pitch}]
  set west_rows_end [expr {$candidate - $ram_w - $row_gap - $pair_centre}]
  set east_rows_start [expr {$pair_centre - $candidate - $ram_w - $row_gap}]
  set west_rail [expr {$west_rows_end - floor($west_rows_end / $strap_pitch) * $strap_pitch}]
  set east_rail [expr {$east_rows_start - floor($east_rows_start / $strap_pitch) * $strap_pitch}]
  # a pair within 0.4 um of the row end may miss the rows, so the pair before it counts
  if {$west_rail < 0.4} {
    set west_rail [expr {$west_rail + $strap_pitch}]
  }
  if {$east_rail < 0.4} {
    set east_rail [expr {$east_rail + $strap_pitch}]
  }
  set rail [expr {max($west_rail, $east_rail)}]
  if {$best_rail eq "" || $rail < $best_rail - 1e-6 ||
      (abs($rail - $best_rail) < 1e-6 && abs($candidate - $centred) < abs($middle - $centred))} {
    set best_rail $rail
    set middle $candidate
  }
}
puts [format "SRAM pair: middle at %.3f um (centre %.3f), %.3f um of rail beyond the last strap pair" \
  $middle $centred $best_rail]
place_block [lindex $rams 0] $west $ram_y MY
place_block [lindex $rams 1] [expr {$middle - $ram_w}] $ram_y R0
place_block [lindex $rams 2] $middle $ram_y MY
place_block [lindex $rams 3] $east $ram_y R0

partition_taps

# PINS
# All on the south edge on M5: descriptor in the west, verdict in the east,
# broadcast and configuration between them, clock in the middle. The file
# sets each pin in release 1.1's order, at its fraction of the edge.
source flow/afd_port/pins.tcl
released_pins_check

save_stage floorplan
