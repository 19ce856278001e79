# AREA RECOVERY BOUND OF THE PATCHED PARTITION
# Measures how much cell area the patched afd_port could give back without
# losing timing: first by removing hold buffers, then by giving cells the
# smallest size of their function and threshold voltage that the flow may
# use. Every change is kept only if, on the routed layout's extracted
# wires at SS and FF, the worst setup and hold slack, the slew and
# capacitance violations and the pins of the changed cell stay within the
# limits below; otherwise it is taken back. Run alone on RECOVER_DB, it
# writes nothing back: the report gives the area each step frees and the
# utilization it would leave, before any rerouting. Sourced by
# flow/afd_port/recover_attempt.tcl with the design loaded and extracted (no
# RECOVER_DB), it removes the bypassed buffers and leaves the nets to route
# again in ::recover_nets.
# Clock-tree cells, macros and the cells on macro pins are left alone.
#   RECOVER_SETUP  least setup slack at a changed cell's pins (ps)
#   RECOVER_HOLD   least hold slack at those pins (ps)
#   RECOVER_PORT_PATHS  1 to change cells on port paths too (default 0)
set recover_alone [info exists ::env(RECOVER_DB)]
if {$recover_alone} {
  source flow/common/settings.tcl
  source flow/common/timing.tcl
  read_corner_libraries {SS FF}
  read_db $::env(RECOVER_DB)
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set ::recover_nets {}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set setup_floor $::env(RECOVER_SETUP)
set hold_floor $::env(RECOVER_HOLD)

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cell and macro area over the core, without taps and fillers, as the
# floorplan check counts it.
set bypassed {}
proc utilization {} {
  global block dbu bypassed
  set area 0.0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $bypassed $inst] >= 0} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ([string match CORE* [$master getType]] \
          && [$master getType] ni {CORE_SPACER CORE_WELLTAP})} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
}

proc design_state {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A change stands if the design is no worse than at the start and the
# changed cell's own pins keep the floors.
proc change_stands {pins} {
  global start_state setup_floor hold_floor
  lassign $start_state wns hold slews caps
  lassign [design_state] now_wns now_hold now_slews now_caps
  if {$now_wns < $wns - 1e-3 || $now_hold < $hold - 1e-3 || $now_slews > $slews || $now_caps > $caps} {
    return 0
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor)} {
      return 0
    }
  }
  return 1
}

# Nets on macro pins keep their wires: the SRAMs' pins lie close together
# on one edge, and the router found no access to some of them again once
# their neighbours stood (run 026).
proc on_macro_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc touches_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [on_macro_pin [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# PORT PATHS
# Cells on a path from an input port to the first register or macro, or from
# the last register or macro to an output port, stay as they are, so that
# the partition's timing views keep their arcs and the top its margins.
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc port_path_cells {} {
  global block
  set marked [dict create]
  foreach {direction step} {INPUT forward OUTPUT backward} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set towards [expr {$step eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$towards || [is_sequential $inst] || [dict exists $marked $step,[$inst getName]]} {
            continue
          }
          dict set marked $step,[$inst getName] 1
          dict set marked [$inst getName] 1
          foreach other [$inst getITerms] {
            set far [expr {$step eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$far && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $marked
}
if {[info exists ::env(RECOVER_PORT_PATHS)] && $::env(RECOVER_PORT_PATHS) eq "1"} {
  set port_cells [dict create]
} else {
  set port_cells [port_path_cells]
}

set start_state [design_state]
set start_utilization [utilization]
lassign $start_state wns hold slews caps
puts "Recovery: [llength [lsearch -all -not -glob [dict keys $port_cells] *,*]] cells on port paths left alone"
puts [format "Recovery start: WNS %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, utilization %.2f %%" \
  $wns $hold $slews $caps $start_utilization]

# HOLD BUFFERS
# A hold buffer goes if its path keeps the floors without it: its loads are
# joined to its input net and the buffer is left unconnected, which is
# undone exactly if the change does not stand.
set removed 0
set removed_area 0.0
set tried 0
set candidates {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![dict exists $port_cells [$inst getName]] && ![touches_macro $inst]} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack ne "INF"} {
      lappend candidates [list $slack [$inst getName]]
    }
  }
}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name
  if {$slack < $hold_floor} {
    break
  }
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  incr tried
  $input disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  set pins [get_pins -quiet -of_objects [get_nets [$input_net getName]]]
  if {[change_stands $pins]} {
    incr removed
    set removed_area [expr {$removed_area + [master_area [$inst getMaster]]}]
    lappend bypassed $inst
    lappend ::recover_nets [$input_net getName]
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output_net
    }
    $input connect $input_net
  }
}
lassign [design_state] wns hold slews caps
puts [format "Recovery hold buffers: %d of %d tried removed, %.2f um2; WNS %.1f ps, hold %.1f ps" \
  $removed $tried $removed_area $wns $hold]

# SIZES
# Cells with most setup slack first; each takes the smallest size that
# stands.
array set family {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *x1p* $name] || [string match *xp* $name] || [string match *_SL $name]} {
      continue
    }
    if {[regexp {^(.*)x([0-9]+f?)_ASAP7_75t_(\w+)$} $name -> base drive vt]} {
      lappend family($base,$vt) [list [master_area $master] $name]
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_clock_cell $inst]
      || [dict exists $port_cells [$inst getName]] || [touches_macro $inst]} {
    continue
  }
  if {![regexp {^(.*)x([0-9]+f?)_ASAP7_75t_(\w+)$} [$master getName] -> base drive vt]} {
    continue
  }
  set smaller {}
  foreach entry [lsort -real -index 0 $family($base,$vt)] {
    if {[lindex $entry 0] < [master_area $master] - 1e-6} {
      lappend smaller $entry
    }
  }
  if {$smaller eq {}} {
    continue
  }
  set slack 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  if {$slack >= $setup_floor} {
    lappend candidates [list $slack [$inst getName] $smaller]
  }
}
set resized 0
set resized_area 0.0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name smaller
  set inst [$block findInst $name]
  set old [$inst getMaster]
  foreach entry $smaller {
    lassign $entry area new
    replace_cell [get_cells $name] [get_lib_cells */$new]
    if {[change_stands [get_pins -of_objects [get_cells $name]]]} {
      incr resized
      set resized_area [expr {$resized_area + [master_area $old] - $area}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend ::recover_nets [[$iterm getNet] getName]
        }
      }
      break
    }
    replace_cell [get_cells $name] [get_lib_cells */[$old getName]]
  }
}
lassign [design_state] wns hold slews caps
puts [format "Recovery sizes: %d of %d cells made smaller, %.2f um2; WNS %.1f ps, hold %.1f ps" \
  $resized [llength $candidates] $resized_area $wns $hold]

if {$tried == 0 || [llength $candidates] == 0} {
  error "recovery: no hold buffer or no cell to try, so nothing was measured"
}
set end_utilization [utilization]
set file [open $::env(RECOVER_OUT) w]
if {$recover_alone} {
  puts $file "# generated by flow/common/eco_recover.tcl from $::env(RECOVER_DB); nothing written back"
} else {
  puts $file "# generated by flow/common/eco_recover.tcl in flow/afd_port/recover_attempt.tcl, before routing again"
}
puts $file "setup floor (ps)\t$setup_floor"
puts $file "hold floor (ps)\t$hold_floor"
puts $file "cells on port paths left alone\t[llength [lsearch -all -not -glob [dict keys $port_cells] *,*]]"
puts $file [format "utilization before (%%)\t%.2f" $start_utilization]
puts $file [format "hold buffers removed\t%d of %d tried\t%.2f um2" $removed $tried $removed_area]
puts $file [format "cells made smaller\t%d of %d candidates\t%.2f um2" $resized [llength $candidates] $resized_area]
puts $file [format "utilization after (%%)\t%.2f" $end_utilization]
puts $file [format "WNS / hold after (ps)\t%.1f / %.1f" $wns $hold]
puts $file "slew / capacitance violations after\t$slews / $caps"
close $file
puts [format "Recovery: utilization %.2f %% -> %.2f %%" $start_utilization $end_utilization]

if {!$recover_alone} {
  foreach inst $bypassed {
    odb::dbInst_destroy $inst
  }
  set bypassed {}
  set ::recover_nets [lsort -unique $::recover_nets]
}
