source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl

read_db $::env(BUILD_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Rails and M5/M6 straps as in the partitions; pdngen stops them at the
# partitions, whose obstructions reach M6.
lassign [core_box] core_lx core_ly core_ux core_uy
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset [m5_strap_offset $core_lx]
# The spine's own M6 straps sit 24 tracks above the partitions' phase, which
# keeps every one at least 1.8 um from the pin edges of the partitions, where
# the router drops onto the M5 pins.
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset [expr {[m6_strap_offset $core_ly] + 24 * $m6_pitch}]

# M7 OVER EVERYTHING
# Pairs on M7 tracks, two strap periods apart, landing on the partitions'
# M6 straps.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {2 * $strap_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {0.016 + 40 * 0.064 - $core_lx}]

# M8/M9 MESH
# M9 pairs every 10 um over the whole die, M8 pairs every 20 um, and over
# the SRAM rows along the north and south edges extra M8 pairs halve the M8
# pitch.
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_offset 3.0
set m8_pitch 20.0
set m9_pitch 10.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_pitch -offset $mesh_offset
set sram_band 44.0
set dense_count [expr {int(ceil($sram_band / $m8_pitch))}]
set south_offset [expr {$mesh_offset + $m8_pitch / 2.0}]
set north_offset [expr {$south_offset + \
  ceil(($core_uy - $core_ly - $sram_band - $south_offset) / $m8_pitch) * $m8_pitch}]
foreach offset [list $south_offset $north_offset] {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $m8_pitch -offset $offset -number_of_straps $dense_count
}

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {afd_port afd_fair} \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage pdn
