source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/top_route.tcl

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
# Pairs on M7 tracks, one strap period apart, landing on the partitions' M6
# straps. The ir check feeds each partition supply pin shape's share of the
# partition's power at the middle of the shape, so the drop along the M6
# strap to the nearest landing counts in full. The pairs take the track
# phase that brings the landings of both nets nearest to the middle of the
# port columns, which draw the most current per strap.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch $strap_pitch
set m7_track 0.064
set m7_pair [expr {$m7_width + $m7_spacing}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middles {}
foreach inst [macro_insts afd_port] {
  set box [$inst getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
proc landing_distance {middle centre pitch} {
  set offset [expr {fmod($middle - $centre, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {min($offset, $pitch - $offset)}]
}
set m7_first ""
set m7_worst 0.0
for {set track 0} {$track < round($m7_pitch / $m7_track)} {incr track} {
  set centre [expr {0.016 + $track * $m7_track}]
  set worst 0.0
  foreach middle $middles {
    foreach net_centre [list $centre [expr {$centre + $m7_pair}]] {
      set worst [expr {max($worst, [landing_distance $middle $net_centre $m7_pitch])}]
    }
  }
  if {$m7_first eq "" || $worst < $m7_worst} {
    set m7_first $centre
    set m7_worst $worst
  }
}
# first pair wholly inside the core
while {$m7_first - $m7_width / 2.0 < $core_lx} {
  set m7_first [expr {$m7_first + $m7_pitch}]
}
puts [format "M7: pairs from x = %.3f um, landings within %.3f um of the port columns' middles" \
  $m7_first $m7_worst]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {$m7_first - $core_lx}]

# M8/M9 MESH
# Pairs every 5.4 um on both layers, at the wide-metal spacing, so that every
# 16 um bump pad stands on two or three straps of its net.
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 5.4
set mesh_offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset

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

# The abstracts obstruct only the partitions' own wires on M5 and M6, so the
# spine's rails and straps would run on over the partitions and land a second
# V6 array beside the partitions' own. Keep-outs over the outlines on M1 to
# M6 hold them in the spine and channels while the grid is built.
partition_keepouts {M1 M2 M3 M4 M5 M6} 0
pdngen
release_partition_keepouts

save_stage pdn
