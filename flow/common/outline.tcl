# PARTITION OUTLINE
set core_margin 1.08

proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The core is sized for the routed design (plan, section "Outlines"): the
# netlist's cell area after the scan swap, times the level's growth through
# port buffers, clock tree and repairs, plus the macros, at the target
# utilization and aspect ratio. The die adds the margin on every side; its
# width is snapped up to the M5 pitch and its height to the next mirror-safe
# value, and the core down to whole sites and rows.
proc partition_outline {utilization aspect growth} {
  global core_margin site_width row_height m5_pitch
  lassign [design_areas] cells macros
  set routed_cells [expr {$cells * $growth}]
  set core_area [expr {($routed_cells + $macros) / $utilization}]
  set m $core_margin
  # (aspect h - 2m)(h - 2m) = core area
  set b [expr {-2.0 * $m * ($aspect + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set die_w [snap_up [expr {$aspect * $height}] $m5_pitch]
  set die_h [mirror_safe_height $height]
  lassign [outline_boxes $die_w $die_h] die core
  lassign $core core_lx core_ly core_ux core_uy
  set core_area_snapped [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  puts [format "Outline: cells %.1f um2, growth %.3f, routed cells %.1f um2, macros %.1f um2, target core %.1f um2" \
    $cells $growth $routed_cells $macros $core_area]
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f %% now, %.1f %% once routed" \
    $die_w $die_h [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
    [expr {100.0 * ($cells + $macros) / $core_area_snapped}] \
    [expr {100.0 * ($routed_cells + $macros) / $core_area_snapped}]]
  return [list $die $core]
}

# A partition that keeps a given die, with the same margin and snapping.
# afd_fair keeps the outline that release 1.0 sized for it from its netlist
# (run 013), since its routed utilization has stayed inside the floorplan
# check's band in every release since.
proc released_outline {die_w die_h} {
  lassign [design_areas] cells macros
  lassign [outline_boxes $die_w $die_h] die core
  lassign $core core_lx core_ly core_ux core_uy
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %% now" \
    $die_w $die_h [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cells $macros \
    [expr {100.0 * ($cells + $macros) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]
  return [list $die $core]
}

proc outline_boxes {die_w die_h} {
  global core_margin site_width row_height
  set m $core_margin
  set core_w [snap_down [expr {$die_w - 2.0 * $m}] $site_width]
  set core_h [snap_down [expr {$die_h - 2.0 * $m}] $row_height]
  return [list [list 0 0 $die_w $die_h] [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]]
}

# The smallest height of at least the given one that is 0.032 um modulo the
# M6 pitch, so that an MX copy's M6 tracks fall on the top's grid.
proc mirror_safe_height {height} {
  global m6_pitch
  set units [expr {int(ceil(($height - 0.032) / $m6_pitch - 1e-6))}]
  return [expr {0.032 + $units * $m6_pitch}]
}

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc core_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc die_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# Macro pins are M4 bars on 0.048 from the macro's origin: callers keep the
# lower left corner on that grid so that the pins meet the M4 tracks. The
# database is set directly because a partition at the top may reach past the
# last whole row.
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

proc partition_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
  m6_make_partition_tracks
}

proc partition_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0
}

# RELEASED PINS
# Each level's pin file keeps release 1.1's pins: layer, shape in database
# units, status, and place on that release's die, which the file names first
# (released_die). A pin is set in the database with its exact shape, since the
# pin placer's own command centres a pin on a point and rounds an odd-sized
# shape up by one unit. Its place is carried onto the current die along its
# edge and snapped to its layer's pitch, so that every pin keeps its side, its
# layer, its track grid and its order:
# - scale (partitions): a pin keeps its fraction of the edge;
# - centre (the top): a pin keeps its distance from the die's centre line
#   across its edge, which is the middle of the channel between the port
#   columns for the north and south edges, and the middle of the spine band
#   for the west and east edges.
# A pin on the north or east edge moves with that edge.
set pin_places scale
set released_die {}
set released_places {}

proc released_die {width height} {
  global released_die released_places
  set released_die [list $width $height]
  set released_places {}
}

proc released_pin {name layer_name x1 y1 x2 y2 status} {
  global released_die pin_places released_places
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a released pin"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name for pin $name"
  }
  if {[llength $released_die] != 2} {
    error "pin $name: the pin file names no released die"
  }
  lassign $released_die old_w old_h
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "pin $name: the die does not start at the origin"
  }
  set new_w [$die xMax]
  set new_h [$die yMax]
  if {$y1 == 0} {
    set edge south
  } elseif {$y2 == $old_h} {
    set edge north
  } elseif {$x1 == 0} {
    set edge west
  } elseif {$x2 == $old_w} {
    set edge east
  } else {
    error "pin $name lies on no edge of the released die"
  }
  set pitch [$layer getPitch]
  if {$edge in {south north}} {
    set lo $x1
    set hi $x2
    set old_len $old_w
    set new_len $new_w
  } else {
    set lo $y1
    set hi $y2
    set old_len $old_h
    set new_len $new_h
  }
  # the centre of a pin's shape is on its track: keep that offset from the pitch
  set centre [expr {($lo + $hi) / 2.0}]
  set offset [expr {$centre - floor($centre / $pitch) * $pitch}]
  if {$pin_places eq "scale"} {
    set wanted [expr {$centre * double($new_len) / $old_len}]
    set moved [expr {$offset + round(($wanted - $offset) / $pitch) * $pitch}]
  } elseif {$pin_places eq "centre"} {
    set moved [expr {$centre + round(($new_len - $old_len) / 2.0 / $pitch) * $pitch}]
  } else {
    error "pin places '$pin_places' are neither scale nor centre"
  }
  set shift [expr {round($moved - $centre)}]
  switch $edge {
    south {
      set box [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    }
    north {
      set box [list [expr {$x1 + $shift}] [expr {$y1 + $new_h - $old_h}] [expr {$x2 + $shift}] $new_h]
    }
    west {
      set box [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
    }
    east {
      set box [list [expr {$x1 + $new_w - $old_w}] [expr {$y1 + $shift}] $new_w [expr {$y2 + $shift}]]
    }
  }
  lassign $box bx1 by1 bx2 by2
  if {$bx1 < 0 || $by1 < 0 || $bx2 > $new_w || $by2 > $new_h} {
    error "pin $name falls off the die at $box"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $bx1 $by1 $bx2 $by2
  # DEF's FIXED is the database's FIRM
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  lappend released_places [list $edge $layer_name $lo $hi [expr {$lo + $shift}] [expr {$hi + $shift}] $name]
}

# After a pin file: along each edge and layer, the pins must keep their order
# and must not touch each other.
proc released_pins_check {} {
  global released_places
  set groups [dict create]
  foreach place $released_places {
    dict lappend groups [lrange $place 0 1] $place
  }
  set count 0
  dict for {key places} $groups {
    set old [lsort -integer -index 2 $places]
    set new [lsort -integer -index 4 $places]
    if {[lmap p $old {lindex $p 6}] ne [lmap p $new {lindex $p 6}]} {
      error "pins on the $key edge and layer changed their order"
    }
    set last ""
    foreach place $new {
      if {$last ne "" && [lindex $place 4] <= [lindex $last 5]} {
        error "pins [lindex $last 6] and [lindex $place 6] touch on the $key edge and layer"
      }
      set last $place
      incr count
    }
  }
  puts "Pins: $count released pins carried onto the die, [dict size $groups] edge and layer groups in order"
}
