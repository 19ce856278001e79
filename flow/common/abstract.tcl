source flow/common/settings.tcl
source flow/common/outline.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(BUILD_DIR)/final.odb
set design [[ord::get_db_block] getName]
set views $::env(BUILD_DIR)/views
file mkdir $views

# The clock port's driving cell would count into every arc of the view, so
# set_driving_cell is made a no-op while the constraints are read. The tree
# is built, so the port budgets follow the registers' mean arrival.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# EXACT OBSTRUCTIONS
# The abstract grows its shapes until they merge. On M6 that would close the
# top's tracks over the partition, and on M5 along the pin edges it puts
# metal beside the pins, where the top's wires that end on them break the
# spacing rule. M6 becomes the exact metal of the signal wires, and M5 does
# within a band along the die edges; the grown M5 shapes are cut back out of
# that band.
proc signal_boxes {layer_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::new_dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [[$shape getTechVia] getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [lmap value [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] {expr {$value / double($dbu)}}]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
        lappend boxes [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          {expr {$value / double($dbu)}}]
      }
    }
  }
  return $boxes
}

proc rect_line {box} {
  return [format "      RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
}

# A band of 0 makes the whole layer exact.
proc exact_obstructions {lef_file layer band} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set inner [list [expr {$die_lx + $band}] [expr {$die_ly + $band}] \
    [expr {$die_ux - $band}] [expr {$die_uy - $band}]]
  set exact {}
  foreach box [signal_boxes $layer] {
    lassign $box lx ly ux uy
    if {$band == 0 || $lx < [lindex $inner 0] || $ly < [lindex $inner 1] \
          || $ux > [lindex $inner 2] || $uy > [lindex $inner 3]} {
      lappend exact [rect_line $box]
    }
  }
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstructions 0
  set in_layer 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      lappend kept "    LAYER $layer ;" {*}$exact
      set in_obstructions 0
      set in_layer 0
    } elseif {$in_obstructions && [regexp {^    LAYER (\S+) ;} $line -> name]} {
      set in_layer [expr {$name eq $layer}]
      if {$in_layer} {
        continue
      }
    }
    if {!$in_layer} {
      lappend kept $line
    } elseif {$band > 0 && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> lx ly ux uy]} {
      set lx [expr {max($lx, [lindex $inner 0])}]
      set ly [expr {max($ly, [lindex $inner 1])}]
      set ux [expr {min($ux, [lindex $inner 2])}]
      set uy [expr {min($uy, [lindex $inner 3])}]
      if {$lx < $ux && $ly < $uy} {
        lappend exact [rect_line [list $lx $ly $ux $uy]]
      }
    }
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  exact_obstructions $views/$design.lef M6 0
  exact_obstructions $views/$design.lef M5 1.0
}
