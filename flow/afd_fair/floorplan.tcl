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
# scan on the south edge toward the spine.
north_pins [port_names dep*] 0.04 0.96
south_pins [port_names fs_*] 0.14 0.44
south_pins [concat [port_names rst_n] [port_names scan_*]] 0.44 0.49
south_pins [port_names cfg_*] 0.52 0.96
centre_clock_pin
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
