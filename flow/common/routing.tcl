# M6 TRACKS OF THE TOP
# The partition has no M6 track on the top's tracks, but the router may
# still cross them with wrong-way jogs. Obstructions of one wire width hold
# them free while this level routes; they go before the final database is
# written, so that the abstract leaves the tracks open to the top.
proc reserved_m6_boxes {} {
  global m6_pitch
  lassign [die_box] lx ly ux uy
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
  set boxes {}
  set count [m6_track_count [expr {$uy - $ly}]]
  for {set index 0} {$index < $count} {incr index} {
    if {[m6_track_reserved $index]} {
      set y [expr {round(([m6_track_y $index] + $ly) * $dbu)}]
      lappend boxes [list [expr {round($lx * $dbu)}] [expr {$y - $half}] \
        [expr {round($ux * $dbu)}] [expr {$y + $half}]]
    }
  }
  return $boxes
}

proc reserve_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set boxes [reserved_m6_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "M6: [llength $boxes] reserved tracks obstructed"
}

proc release_m6_tracks {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "M6: $removed track obstructions removed"
}

# No signal or clock metal on M6 may come within one spacing of a reserved
# track's wire.
proc check_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set spacing [$layer getSpacing]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach box [reserved_m6_boxes] {
    lassign $box x0 y0 x1 y1
    lappend bands [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
  }
  if {[llength $bands] == 0} {
    error "no reserved M6 track found"
  }
  set shapes 0
  set faults 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes_of_wire [odb::dbWireShapeItr]
    $shapes_of_wire begin $wire
    set shape [odb::new_dbShape]
    while {[$shapes_of_wire next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      incr shapes
      set bottom [$shape yMin]
      set top [$shape yMax]
      foreach band $bands {
        lassign $band low high
        if {$bottom < $high && $top > $low} {
          incr faults
          puts [format "M6 FAULT: %s at y = %.3f to %.3f um meets a reserved track" [$net getName] \
            [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
          break
        }
      }
    }
  }
  puts "M6: $shapes signal shapes, $faults on reserved tracks"
  if {$faults > 0} {
    error "$faults M6 signal shapes on the top's tracks"
  }
}
