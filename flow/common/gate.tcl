source flow/common/settings.tcl

set faults 0
proc fault {kind text} {
  global faults
  incr faults
  puts "GATE FAULT $kind: $text"
}

read_libraries
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(GATE_REPORTS)
file mkdir $reports

# CONSTRAINTS
# Every pattern of every object query must match on its own, so that a query that names a missing port among
# found ones is caught too. Queries with -quiet are left as written.
set unmatched {}
foreach command {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports} {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [gate_COMMAND {*}$args]
    if {"-quiet" in $args} {
      return $result
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $patterns] == 0} {
      if {[llength $result] == 0} {
        lappend ::unmatched "COMMAND $args"
      }
      return $result
    }
    foreach pattern $patterns {
      if {[llength [gate_COMMAND -quiet {*}$options [list $pattern]]] == 0} {
        lappend ::unmatched [concat COMMAND $options [list $pattern]]
      }
    }
    return $result
  }]
}

read_sdc $::env(SDC)
foreach command {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports} {
  rename $command ""
  rename gate_$command $command
}
foreach query $unmatched {
  fault constraint "$query matches nothing in $::env(SDC)"
}

# A clean set of constraints gives no output here at all.
tee -quiet -variable setup_report {check_setup -verbose}
set setup_file $reports/check_setup.rpt
set channel [open $setup_file w]
puts -nonewline $channel $setup_report
close $channel
foreach line [split $setup_report \n] {
  if {[regexp {^\S} $line]} {
    fault endpoint $line
  }
}
if {[string trim $setup_report] ne ""} {
  puts "Constraint gaps listed in $setup_file"
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
  fault placement "check_placement failed: $message"
}

# MACROS
# A macro is fixed, inside the core, unrotated, on the manufacturing grid, clear of the other macros, and
# each of its signal pins is centred on a track of its layer.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    fault macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault macro "$name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name reaches outside the core"
  }
  if {$x % $grid || $y % $grid} {
    fault macro "$name origin ($x, $y) is off the manufacturing grid"
  }

  set transform [$inst getTransform]
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set positions [$tracks getGridY]
        } else {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set positions [$tracks getGridX]
        }
        if {$centre ni $positions} {
          lappend off_track "[$mterm getName] ([$layer getName] at [expr {$centre / double([$block getDbUnitsPerMicron])}])"
        }
      }
    }
  }
  if {[llength $off_track] > 0} {
    fault macro "$name has [llength $off_track] pins off their tracks, such as [lrange $off_track 0 2]"
  }
}

foreach first $macros {
  set first_box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set second_box [$second getBBox]
    if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
        [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      fault macro "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "Gate: [llength $macros] macros checked"

# SUPPLY
# Every supply pin of every instance is on a supply net of its own kind, and each supply net's shapes form one
# connected grid.
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  fault supply "[llength $open_pins] supply pins off their net, such as [lrange $open_pins 0 4]"
}
puts "Gate: $checked supply pins checked"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fault supply "$name has no net or no pin"
    continue
  }
  if {[catch {check_power_grid -net $name -error_file $reports/$name.grid.rpt} message]} {
    fault supply "check_power_grid on $name failed: $message"
  }
}

# VERDICT
if {$faults > 0} {
  error "gate failed with $faults faults on $::env(GATE_DB) under $::env(SDC)"
}
puts "Gate passed on $::env(GATE_DB) under $::env(SDC)"
