# AREA RECOVERY OF THE PATCHED PARTITION
# Gives cell area of the patched afd_port back without losing timing:
# first by removing hold buffers, then by giving cells the smallest size
# of their function and threshold voltage that the flow may use, and, if
# asked, by removing the buffers of timing repair. Every change is kept
# only if, on the routed layout's extracted wires at SS and FF, the worst
# setup and hold slack, the slew and capacitance violations and the pins
# of the changed cell stay within the
# limits below; otherwise it is taken back. Run alone on RECOVER_DB, it
# writes nothing back: the report gives the area each step frees and the
# utilization it would leave, before any rerouting. Sourced by
# flow/afd_port/recover.tcl with the design loaded and extracted (no
# RECOVER_DB), it removes the bypassed buffers and leaves the nets to route
# again in ::recover_nets.
# Clock-tree cells, macros, and the cells on the nets of macro pins and of
# the partition's own pins are left alone.
#   RECOVER_SETUP  least setup slack at a changed cell's pins (ps)
#   RECOVER_HOLD   least hold slack at those pins (ps)
#   RECOVER_PORT_PATHS  1 to change cells on port paths too (default 0)
#   RECOVER_BUFFERS  1 to remove timing repair's own buffers too (default 0)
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

# A change stands if the design is no worse than before it and the changed
# cell's own pins keep the floors. "Before" is the start, or the state that
# the last undone bypass left (see try_bypass).
proc change_stands {pins} {
  global reference_state
  lassign $reference_state wns hold slews caps
  lassign [design_state] now_wns now_hold now_slews now_caps
  if {$now_wns < $wns - 1e-3 || $now_hold < $hold - 1e-3 || $now_slews > $slews || $now_caps > $caps} {
    return 0
  }
  return [pins_keep_floors $pins]
}

proc pins_keep_floors {pins} {
  global setup_floor hold_floor
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor)} {
      return 0
    }
  }
  return 1
}

# Nets on macro pins and on the partition's own pins keep their wires. The
# SRAMs' pins lie close together on one edge, and the router found no
# access to some of them again once their neighbours stood (run 026). A net
# on a pin of the partition, routed again, moves the wires at the pin edge
# that the abstract gives the top (run 028).
proc on_held_pin {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Recovery times the functional mode, where the scan enable is held low and
# the scan inputs are not timed: a buffer on a net that reaches a scan
# input or enable stays, so that shift mode keeps its hold margin.
proc on_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      return 1
    }
  }
  return 0
}

proc touches_held_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [on_held_pin [$iterm getNet]]} {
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

# The functional constraints hold the scan enable low, and a constant net
# gets no slew of its own in the timer; sign-off still holds the scan
# enable's tree to the slew limit. The recovery times that tree as a
# switching net (and the scan paths with it), and the constraint comes back
# at the end.
unset_case_analysis [get_ports scan_en]
# Slews are judged against a limit 20 ps under the kit's 320 ps, since the
# wires routed again after recovery move them by a few ps (run 028). The
# limit stays for the repair after routing.
set_max_transition 300 [current_design]
set start_state [design_state]
set reference_state $start_state
set start_utilization [utilization]
lassign $start_state wns hold slews caps
puts "Recovery: [llength [lsearch -all -not -glob [dict keys $port_cells] *,*]] cells on port paths left alone"
puts [format "Recovery start: WNS %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, utilization %.2f %%" \
  $wns $hold $slews $caps $start_utilization]

# BUFFERS
# A buffer goes if its path keeps the floors without it: its loads are
# joined to its input net and the buffer is left unconnected, which is
# undone if the change does not stand. Hold buffers (named hold*) are
# tried first, most hold slack first. With RECOVER_BUFFERS=1, the buffers
# that timing repair put in for setup, slew or capacitance (named
# rebuffer*, split* or wire*) are tried last, after the sizes, most setup
# slack first; the buffers on the partition's ports and the clock tree's
# stay.
proc try_bypass {inst} {
  global bypassed
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL"} {
    return -1
  }
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    return -1
  }
  # Only nets whose pins already keep the floors are touched: undoing a
  # change leaves the input net with estimated instead of extracted wires,
  # which on a path near the worst slack would move the design's own figure.
  set pins [get_pins -quiet -of_objects [get_nets [list [$input_net getName] [$output_net getName]]]]
  if {![pins_keep_floors $pins] || [on_scan_pin $input_net] || [on_scan_pin $output_net]} {
    return -1
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  $input disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  set pins [get_pins -quiet -of_objects [get_nets [$input_net getName]]]
  if {[change_stands $pins]} {
    lappend bypassed $inst
    lappend ::recover_nets [$input_net getName]
    return 1
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  $input connect $input_net
  # The two nets now carry estimated instead of extracted wires, which can
  # read worse than before; the next change is judged against that.
  set ::reference_state [design_state]
  return 0
}

proc bypass_candidates {kind} {
  global block port_cells
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $port_cells $name] || [touches_held_net $inst]} {
      continue
    }
    if {$kind eq "hold"} {
      if {![string match hold* $name]} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_min]
    } else {
      if {![regexp {^(rebuffer|split|wire)} $name] || ![string match BUF* [[$inst getMaster] getName]]
          || [is_clock_cell $inst]} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_max]
    }
    if {$slack ne "INF"} {
      lappend candidates [list $slack $name]
    }
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

proc bypass_buffers {kind floor} {
  global block
  set removed 0
  set removed_area 0.0
  set tried 0
  foreach candidate [bypass_candidates $kind] {
    lassign $candidate slack name
    if {$slack < $floor} {
      break
    }
    set inst [$block findInst $name]
    set result [try_bypass $inst]
    if {$result < 0} {
      continue
    }
    incr tried
    if {$result} {
      incr removed
      set removed_area [expr {$removed_area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $removed $tried $removed_area]
}

lassign [bypass_buffers hold $hold_floor] removed tried removed_area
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
      || [dict exists $port_cells [$inst getName]] || [touches_held_net $inst]} {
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

set recover_buffers [expr {[info exists ::env(RECOVER_BUFFERS)] && $::env(RECOVER_BUFFERS) eq "1"}]
if {$recover_buffers} {
  lassign [bypass_buffers repair $setup_floor] repair_removed repair_tried repair_area
  lassign [design_state] wns hold slews caps
  puts [format "Recovery repair buffers: %d of %d tried removed, %.2f um2; WNS %.1f ps, hold %.1f ps" \
    $repair_removed $repair_tried $repair_area $wns $hold]
}

if {$tried == 0 || [llength $candidates] == 0 || ($recover_buffers && $repair_tried == 0)} {
  error "recovery: no hold buffer, repair buffer or cell to try, so nothing was measured"
}
set_case_analysis 0 [get_ports scan_en]
set end_utilization [utilization]
set file [open $::env(RECOVER_OUT) w]
if {$recover_alone} {
  puts $file "# generated by flow/common/eco_recover.tcl from $::env(RECOVER_DB); nothing written back"
} else {
  puts $file "# generated by flow/common/eco_recover.tcl in flow/afd_port/recover.tcl, before routing again"
}
puts $file "setup floor (ps)\t$setup_floor"
puts $file "hold floor (ps)\t$hold_floor"
puts $file "cells on port paths left alone\t[llength [lsearch -all -not -glob [dict keys $port_cells] *,*]]"
puts $file [format "utilization before (%%)\t%.2f" $start_utilization]
puts $file [format "hold buffers removed\t%d of %d tried\t%.2f um2" $removed $tried $removed_area]
if {$recover_buffers} {
  puts $file [format "repair buffers removed\t%d of %d tried\t%.2f um2" $repair_removed $repair_tried $repair_area]
}
puts $file [format "cells made smaller\t%d of %d candidates\t%.2f um2" $resized [llength $candidates] $resized_area]
puts $file [format "utilization after (%%)\t%.2f" $end_utilization]
puts $file [format "WNS / hold after (ps)\t%.1f / %.1f" $wns $hold]
puts $file "slew / capacitance violations after\t$slews / $caps"
close $file
puts [format "Recovery: utilization %.2f %% -> %.2f %%" $start_utilization $end_utilization]

if {!$recover_alone} {
  # A bypassed buffer's output net keeps no pin once the buffer goes, but
  # its wires would still lie on the pins that it fed: the net goes too.
  foreach inst $bypassed {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  set bypassed {}
  set ::recover_nets [lsort -unique $::recover_nets]
}
