source flow/common/settings.tcl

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
# M6 OBSTRUCTIONS
# The abstract grows its shapes until they merge, which would close the top's
# tracks over the partition. Its M6 obstructions become the exact M6 metal of
# the signal wires, which keeps off those tracks.
proc m6_signal_rects {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rects {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::new_dbShape]
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [[$shape getTechVia] getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M6"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lappend rects [format "      RECT  %.3f %.3f %.3f %.3f ;" \
          {*}[lmap value $box {expr {$value / double($dbu)}}]]
      }
    }
  }
  return $rects
}

proc exact_m6_obstructions {lef_file} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstructions 0
  set in_m6 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      lappend kept "    LAYER M6 ;" {*}[m6_signal_rects]
      set in_obstructions 0
      set in_m6 0
    } elseif {$in_obstructions && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set in_m6 [expr {$layer eq "M6"}]
    }
    if {!$in_m6} {
      lappend kept $line
    }
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  exact_m6_obstructions $views/$design.lef
}
