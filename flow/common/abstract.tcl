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

# PIN CLEARANCE
# The exact wires include the wire that continues from each pin, kept as an
# obstruction of no net right at the pin's end. The pin's end is then a line
# end with metal inside its M5 keep-out (0.048 um ahead), wherever the top
# lands on it. Every layer's obstructions are cut back by 0.05 um around its
# signal pins, since one spacing (0.024 um) still ends inside the keep-out.
set pin_clearance 0.05

proc cut_box {box hole} {
  lassign $box lx ly ux uy
  lassign $hole hole_lx hole_ly hole_ux hole_uy
  if {$hole_lx >= $ux || $hole_ux <= $lx || $hole_ly >= $uy || $hole_uy <= $ly} {
    return [list $box]
  }
  set pieces {}
  if {$hole_lx > $lx} {
    lappend pieces [list $lx $ly $hole_lx $uy]
  }
  if {$hole_ux < $ux} {
    lappend pieces [list $hole_ux $ly $ux $uy]
  }
  set mid_lx [expr {max($lx, $hole_lx)}]
  set mid_ux [expr {min($ux, $hole_ux)}]
  if {$hole_ly > $ly} {
    lappend pieces [list $mid_lx $ly $mid_ux $hole_ly]
  }
  if {$hole_uy < $uy} {
    lappend pieces [list $mid_lx $hole_uy $mid_ux $uy]
  }
  return $pieces
}

proc clear_pins {lef_file} {
  global pin_clearance
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  set holes [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set supply 0
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && !$supply && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> lx ly ux uy]} {
      dict lappend holes $layer [list [expr {$lx - $pin_clearance}] [expr {$ly - $pin_clearance}] \
        [expr {$ux + $pin_clearance}] [expr {$uy + $pin_clearance}]]
    }
  }

  set kept {}
  set in_obstructions 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obstructions && [dict exists $holes $layer] \
                && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> lx ly ux uy]} {
      set pieces [list [list $lx $ly $ux $uy]]
      foreach hole [dict get $holes $layer] {
        set remaining {}
        foreach piece $pieces {
          lappend remaining {*}[cut_box $piece $hole]
        }
        set pieces $remaining
      }
      if {$pieces ne [list [list $lx $ly $ux $uy]]} {
        incr cut
      }
      foreach piece $pieces {
        lappend kept [rect_line $piece]
      }
      continue
    }
    lappend kept $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Abstract: $cut obstructions cut back from the signal pins"
}

if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  exact_obstructions $views/$design.lef M6 0
  exact_obstructions $views/$design.lef M5 1.0
  # The partition drops from each M5 pin to M4 with a V4 cut right behind the
  # pin's end. The top reaches the same pin through its own V4, and without
  # these cuts in the abstract it put the two 24 nm apart (33 nm rule). V5
  # cuts stay out: one inside a pin's own shape reads to the router as a
  # short between the pin's net and the obstruction.
  exact_obstructions $views/$design.lef V4 1.0
  clear_pins $views/$design.lef
}
