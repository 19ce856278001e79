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

# Each partition keeps the outline that release 1.0 sized for it, since the
# top's floorplan, the pins and the abstracts rest on it: the core was then the
# routed cell area at 54 % utilization, at the level's aspect ratio (run 013).
# The core keeps the margin on every side, snapped to whole sites and rows.
proc released_outline {die_w die_h} {
  global core_margin site_width row_height
  lassign [design_areas] cells macros
  set m $core_margin
  set core_w [snap_down [expr {$die_w - 2.0 * $m}] $site_width]
  set core_h [snap_down [expr {$die_h - 2.0 * $m}] $row_height]
  set die [list 0 0 $die_w $die_h]
  set core [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %% now" \
    $die_w $die_h $core_w $core_h $cells $macros [expr {100.0 * ($cells + $macros) / ($core_w * $core_h)}]]
  return [list $die $core]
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
# A pin of a released layout, set in the database with its exact shape in
# database units: the pin placer's own command centres a pin on a point and
# rounds an odd-sized shape up by one unit.
proc released_pin {name layer_name x1 y1 x2 y2 status} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a released pin"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name for pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  # DEF's FIXED is the database's FIRM
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}
