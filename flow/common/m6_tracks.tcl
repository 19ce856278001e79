# M6 TRACK RESERVATION
# Track indices count from the first M6 track of a level's die (y = 0.016).
# Each period holds one strap pair inside a band of 15 tracks, and every
# third track outside the band is left to the top level.
set m6_first_track 0.016
set m6_period_tracks 84       ;# 5.376 um, one strap pair
set m6_band_start 16          ;# first band, in tracks from the die's lower edge
set m6_band_tracks 15
set m6_vdd_track 4            ;# strap centres, in tracks from the band start
set m6_vss_track 10
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set strap_pitch 5.376

proc m6_track_y {index} {
  global m6_first_track m6_pitch
  return [expr {$m6_first_track + $index * $m6_pitch}]
}

proc m6_track_reserved {index} {
  global m6_period_tracks m6_band_start m6_band_tracks
  set phase [expr {($index - $m6_band_start) % $m6_period_tracks}]
  if {$phase < $m6_band_tracks} {
    return 0
  }
  return [expr {$phase % 3 == 1}]
}

proc m6_track_count {height} {
  global m6_first_track m6_pitch
  return [expr {int(floor(($height - $m6_first_track) / $m6_pitch)) + 1}]
}

# Partition tracks: one grid per free track of a period, so that the router
# has no track on the reserved ones.
proc m6_make_partition_tracks {} {
  global m6_period_tracks m6_band_start m5_pitch m6_pitch strap_pitch
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  set free 0
  for {set index 0} {$index < $m6_period_tracks} {incr index} {
    if {![m6_track_reserved $index]} {
      make_tracks M6 -x_offset 0.012 -x_pitch $m5_pitch \
        -y_offset [m6_track_y $index] -y_pitch $strap_pitch
      incr free
    }
  }
  puts "M6: $free of $m6_period_tracks tracks a period for the partition"
}

# Centres of a partition's reserved tracks in the top's frame, for an
# instance placed R0 or MX.
proc m6_reserved_y {inst} {
  set bbox [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y0 [expr {[$bbox yMin] / double($dbu)}]
  set height [expr {[$bbox getDY] / double($dbu)}]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set centres {}
  set count [m6_track_count $height]
  for {set index 0} {$index < $count} {incr index} {
    if {[m6_track_reserved $index]} {
      set local [m6_track_y $index]
      if {$mirrored} {
        lappend centres [expr {$y0 + $height - $local}]
      } else {
        lappend centres [expr {$y0 + $local}]
      }
    }
  }
  return $centres
}

# Strap offsets for pdngen: from the core's lower left to the centre of the
# first (VDD) strap.
proc m6_strap_offset {core_ly} {
  global m6_band_start m6_vdd_track m6_strap_width
  set centre [m6_track_y [expr {$m6_band_start + $m6_vdd_track}]]
  set offset [expr {$centre - $core_ly}]
  if {$offset < 0} {
    error "first M6 strap lies below the core"
  }
  return $offset
}

proc m5_strap_offset {core_lx} {
  global m5_pitch m5_strap_width
  set first [expr {ceil(($core_lx + $m5_strap_width / 2.0 - 0.012) / $m5_pitch) * $m5_pitch + 0.012}]
  return [expr {$first - $core_lx}]
}
