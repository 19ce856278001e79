source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/scan.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design afd_fair

# SCAN FLOPS
scan_swap_flops

# OUTLINE
# Release 1.0's outline, sized for its netlist at 54 % (plan, section
# "Outlines").
lassign [released_outline 109.728 54.880] die core
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
partition_tracks

# REGISTER FILE
# South-west corner, flipped so that its pins face east into the loop
# datapath; flush with both core edges, so no short rows are cut beside it.
lassign [core_box] core_lx core_ly core_ux core_uy
set files [macro_insts fakeregfile_64x64]
if {[llength $files] != 1} {
  error "expected 1 fakeregfile_64x64, found [llength $files]"
}
# Its supply bars end 0.096 um inside its east edge: moving it 0.144 um
# east keeps the first M5 strap clear of the bar ends, where no via fits.
place_block [lindex $files 0] [snap_up [expr {$core_lx + 0.144}] $m5_pitch] \
  [snap_up $core_ly $m5_pitch] MY

partition_taps

# PINS
# Depth lanes on the north edge; broadcast, configuration, clock, reset and
# scan on the south edge toward the spine. The file sets each pin in release
# 1.1's order, at its fraction of the edge (the same place, as the outline is
# release 1.0's).
source flow/afd_fair/pins.tcl
released_pins_check

save_stage floorplan
