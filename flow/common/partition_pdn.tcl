# PARTITION GRID
# Rails on M1 and M2, M5 and M6 straps on the reserved-track grid, and the
# supply pins on the M6 straps, where the top's M7 straps land.
proc partition_grid {} {
  global m5_strap_width m5_strap_spacing m6_strap_width m6_strap_spacing strap_pitch
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset [m5_strap_offset $core_lx]
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset [m6_strap_offset $core_ly]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # macro pins are M4 bars, joined by the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  # REGISTER FILE STRAPS
  # The register file is 8.4 um wide, so the core straps cross its M4 bars
  # once a net and its 8 mW came in over one strap (1.75 % static drop). A
  # grid of its own adds a pair of M5 straps every 1.152 um over it, joined
  # to the M6 straps.
  set register_files 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      incr register_files
    }
  }
  if {$register_files > 0} {
    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
      -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
      -pitch 1.152 -offset 0.4
    add_pdn_connect -grid register_files -layers {M4 M5}
    add_pdn_connect -grid register_files -layers {M5 M6}
  }

  pdngen
  partition_grid_check
}

# Every M6 strap centre must sit on a track of the band.
proc partition_grid_check {} {
  global m6_band_start m6_vdd_track m6_vss_track m6_period_tracks m6_pitch m6_first_track
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set index [expr {($centre - $m6_first_track) / $m6_pitch}]
        set track [expr {round($index)}]
        set phase [expr {($track - $m6_band_start) % $m6_period_tracks}]
        set expected [expr {$name eq "VDD" ? $m6_vdd_track : $m6_vss_track}]
        if {abs($index - $track) > 1e-3 || $phase != $expected} {
          error "$name M6 strap at y = $centre is off its track"
        }
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "no M6 straps"
  }
  puts "Grid: $straps M6 straps on their tracks"
}
