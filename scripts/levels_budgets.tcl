# SETTINGS
# Each level's layout/final.v and parasitics/CORNER.spef sit under LEVELS_RESULTS. LEVELS_BUDGETS_LEVEL
# names a file that replaces that level's constraints/LEVEL.ports.sdc.
set results [expr {[info exists ::env(LEVELS_RESULTS)] ? $::env(LEVELS_RESULTS) : "build/export"}]
set report_root [expr {[info exists ::env(LEVELS_REPORTS)] ? $::env(LEVELS_REPORTS) : "build/levels/budgets"}]
set corners [expr {[info exists ::env(LEVELS_CORNERS)] ? $::env(LEVELS_CORNERS) : "SS FF"}]
set modes [expr {[info exists ::env(LEVELS_MODES)] ? $::env(LEVELS_MODES) : "func shift"}]
set sdc_dir [expr {[info exists ::env(LEVELS_SDC_DIR)] ? $::env(LEVELS_SDC_DIR) : "build/handoff/afd_top"}]
set partitions {u_port0 afd_port u_port1 afd_port u_port2 afd_port u_port3 afd_port u_fair afd_fair}
set memories {fakeram_256x64 fakeregfile_64x64}

# One mode and one corner a session. Without LEVELS_CORNER the script runs
# itself once for each.
if {![info exists ::env(LEVELS_CORNER)]} {
  set status 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(LEVELS_MODE) $mode
      set ::env(LEVELS_CORNER) $corner
      set start [clock seconds]
      if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        set status 1
      }
      puts [format "Session %s %s: %d s" $mode $corner [expr {[clock seconds] - $start}]]
    }
  }
  puts [expr {$status ? "Levels budgets: FAIL" : "Levels budgets: PASS"}]
  exit $status
}
set mode $::env(LEVELS_MODE)
set corner $::env(LEVELS_CORNER)
set report_dir $report_root/$mode/$corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $report_dir

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

# BUDGETS
# Each level's own constraints of the mode are evaluated in an interpreter of
# their own, where the timing commands only record their arguments. What is
# kept: the period, the setup and hold uncertainty, the ports held by case
# analysis, and for every port pattern its input or output delay on each
# side.
proc read_budgets {level mode} {
  set reader [interp create]
  $reader eval {
    rename source source_file
    catch {rename unknown {}}
    proc unknown {args} {
      error "unexpected command in the constraints: [lindex $args 0]"
    }
    set ::recorded {}
    proc record {args} {
      lappend ::recorded $args
    }
    proc options {words} {
      set found {}
      set rest {}
      while {[llength $words]} {
        set words [lassign $words word]
        switch -- $word {
          -clock - -reference_pin - -period - -name - -lib_cell - -pin {
            set words [lassign $words value]
            dict set found $word $value
          }
          -max - -min - -setup - -hold - -add_delay - -early - -late - -cell_delay - -net_delay {
            dict set found $word 1
          }
          default {
            lappend rest $word
          }
        }
      }
      return [list $found $rest]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc get_ports {patterns} {
      return $patterns
    }
    proc create_clock {args} {
      lassign [options $args] found
      record period [dict get $found -period]
    }
    proc set_clock_uncertainty {args} {
      lassign [options $args] found rest
      foreach side {-setup -hold} {
        if {[dict exists $found $side]} {
          record uncertainty [string range $side 1 end] [lindex $rest 0]
        }
      }
    }
    foreach direction {input output} {
      proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
        lassign [options $args] found rest
        lassign $rest value patterns
        foreach side {-max -min} {
          if {[dict exists $found $side] || (![dict exists $found -max] && ![dict exists $found -min])} {
            record DIRECTION [string range $side 1 end] $value $patterns
          }
        }
      }]
    }
    proc set_case_analysis {value patterns} {
      record constant $patterns
    }
    foreach command {set_timing_derate set_driving_cell set_load} {
      proc $command {args} {}
    }
    foreach command {get_lib_cells get_clocks all_inputs all_outputs all_clocks} {
      proc $command {args} {
        return $args
      }
    }
  }
  # The sign-off install's clock arrival procs are stood in for above.
  set override [expr {[info exists ::env(LEVELS_BUDGETS_$level)] ? $::env(LEVELS_BUDGETS_$level) : ""}]
  $reader eval [list proc source {file} [string map [list OVERRIDE $override PORTS $level.ports.sdc] {
    if {[file tail $file] eq "sdc.tcl"} {
      return
    }
    if {"OVERRIDE" ne "" && [file tail $file] eq "PORTS"} {
      set file OVERRIDE
    }
    uplevel #0 [list source_file $file]
  }]]
  set file [need constraints/$level.$mode.sdc]
  if {[catch {$reader eval [list source $file]} message]} {
    puts "FAIL reading the $mode budgets of $level: $message"
    exit 1
  }
  set budgets [dict create constant {}]
  foreach entry [$reader eval {set ::recorded}] {
    switch -- [lindex $entry 0] {
      period {
        dict set budgets period [lindex $entry 1]
      }
      constant {
        dict lappend budgets constant {*}[lindex $entry 1]
      }
      uncertainty {
        dict set budgets uncertainty [lindex $entry 1] [lindex $entry 2]
      }
      default {
        lassign $entry direction side value patterns
        foreach pattern $patterns {
          dict set budgets $direction $pattern $side $value
        }
      }
    }
  }
  interp delete $reader
  foreach key {period uncertainty input output} {
    if {![dict exists $budgets $key]} {
      puts "FAIL no $key in the $mode constraints of $level"
      exit 1
    }
  }
  return $budgets
}

# The budget of one port on one side; the last pattern that matches wins, as
# in the constraints.
proc port_budget {budgets direction port side} {
  set value ""
  dict for {pattern sides} [dict get $budgets $direction] {
    if {[string match $pattern $port] && [dict exists $sides $side]} {
      set value [dict get $sides $side]
    }
  }
  return $value
}

foreach level {afd_port afd_fair} {
  set budgets($level) [read_budgets $level $mode]
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
foreach level {afd_port afd_fair afd_top} {
  read_verilog [need $results/$level/layout/final.v]
}
link_design afd_top

# PARASITICS
read_spef [need $results/afd_top/parasitics/$corner.spef]
foreach {inst level} $partitions {
  read_spef -path $inst [need $results/$level/parasitics/$corner.spef]
}

# CONSTRAINTS
# The top's constraints as written for the hand-off at this mode and corner.
# Read flat, the project's file would take the top's port budgets from the
# mean of every register, the partitions' included, and the scan pins meet
# those budgets through buffers alone.
set ::clock_tree_built 1
read_sdc [need $sdc_dir/afd_top.$mode.$corner.sdc]
set_propagated_clock [all_clocks]
# The SRAM has one Liberty view for every corner, so its own delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# Late side of the same SRAM derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# The register file in u_fair has one Liberty view too, and its own constraints derate it likewise.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
# Late side of the register-file derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Reconvergence credit is switched off. With it a vertex's required time
# carries the credit of whichever path set it, which can be more than the
# path from a partition pin gets. Without it the required times are exact
# and on the safe side.
set sta_crpr_enabled 0

# MEAN CLOCK ARRIVAL
# Each copy's rising-edge registers, macros left out, midway between early
# and late arrival, as the partition's own constraints count it. Shift mode
# holds the clock gates' test enable high, and the registers behind them
# then have no clock arrival, so they are left out too.
proc mean_arrival {inst} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $inst/* [get_full_name $pin]] || [get_property [$pin instance] ref_name] in $::memories} {
      continue
    }
    set arrivals [pin_values $pin {arrival_max_rise arrival_min_rise}]
    if {[llength $arrivals] < 2} {
      continue
    }
    lappend times [expr {[tcl::mathop::+ {*}$arrivals] / 2.0}]
  }
  if {[llength $times] == 0} {
    puts "FAIL no clocked registers in $inst"
    exit 1
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# PIN TIMES
# Values of a property over some pins and both transitions; infinite ones
# (no path) are left out.
proc pin_values {pins properties} {
  set values {}
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        lappend values $value
      }
    }
  }
  return $values
}

# Leaf pins of a partition pin's net, inside or outside the copy.
proc leaf_pins {pin inst kind inside} {
  set net [expr {$inside && $kind eq "load" ? [[$pin term] net] : [get_nets -of_objects $pin]}]
  set found {}
  foreach leaf [sta::net_${kind}_pins $net] {
    if {[string match $inst/* [get_full_name $leaf]] == $inside} {
      lappend found $leaf
    }
  }
  return $found
}

# PIN GROUPS
set groups {
  descriptor {in_*}
  verdict {out_*}
  broadcast {fs_*}
  configuration {cfg_*}
  depth {dep*}
  reset {rst_n}
  scan {scan_in* scan_out*}
}

proc pin_group {port direction} {
  foreach {name patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return ${name}_[expr {$direction eq "input" ? "in" : "out"}]
      }
    }
  }
  return other_$direction
}

# CHECK
# An input's figure is the data arrival at the pin less the copy's mean
# clock arrival: the latest is taken at the loads inside, the earliest at
# the driver outside, so the wire across the boundary counts against the
# budget both ways. An output's figure is what the top's path from the pin
# takes out of the cycle, read as an output delay: the period less the
# partition's setup uncertainty less the required time at the driver inside,
# from the mean arrival, for the late side, and the hold uncertainty less
# the required time for the early side. Both must lie within [min, max].
set failures {}
set rows {}
set worst [dict create]
set pins_read 0
foreach {inst level} $partitions {
  set budget $budgets($level)
  lassign [mean_arrival $inst] mean registers
  puts [format "Mean clock arrival %s %s %s: %.1f ps over %d registers" $inst $mode $corner $mean $registers]
  set period [dict get $budget period]
  set setup_margin [dict get $budget uncertainty setup]
  set hold_margin [dict get $budget uncertainty hold]
  foreach pin [get_pins $inst/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || $port eq "clk"} {
      continue
    }
    # The scan enable has no budget, since both modes hold it by case analysis.
    set held 0
    foreach pattern [dict get $budget constant] {
      set held [expr {$held || [string match $pattern $port]}]
    }
    if {$held} {
      continue
    }
    set low [port_budget $budget $direction $port min]
    set high [port_budget $budget $direction $port max]
    if {$low eq "" || $high eq ""} {
      lappend failures "$inst/$port has no $direction budget in the constraints of $level"
      puts "FAIL [lindex $failures end]"
      continue
    }
    incr pins_read
    if {$direction eq "input"} {
      set late [pin_values [leaf_pins $pin $inst load 1] {arrival_max_rise arrival_max_fall}]
      # A scan input that the copy's own previous chain feeds has its driver inside.
      set drivers [leaf_pins $pin $inst driver 0]
      if {[llength $drivers] == 0} {
        set drivers [leaf_pins $pin $inst driver 1]
      }
      set early [pin_values $drivers {arrival_min_rise arrival_min_fall}]
      set figures [list max [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $mean : ""}] \
        min [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $mean : ""}]]
    } else {
      set setup_required {}
      set hold_required {}
      foreach driver [leaf_pins $pin $inst driver 1] {
        foreach rf {rise fall} {
          set arrival [pin_values $driver arrival_max_$rf]
          set slack [pin_values $driver slack_max_$rf]
          if {[llength $arrival] && [llength $slack]} {
            lappend setup_required [expr {$arrival + $slack}]
          }
          set arrival [pin_values $driver arrival_min_$rf]
          set slack [pin_values $driver slack_min_$rf]
          if {[llength $arrival] && [llength $slack]} {
            lappend hold_required [expr {$arrival - $slack}]
          }
        }
      }
      set figures [list \
        max [expr {[llength $setup_required] ? $mean + $period - $setup_margin - [tcl::mathfunc::min {*}$setup_required] : ""}] \
        min [expr {[llength $hold_required] ? $mean + $hold_margin - [tcl::mathfunc::max {*}$hold_required] : ""}]]
    }
    set group [pin_group $port $direction]
    foreach {side figure} $figures {
      if {$figure eq ""} {
        lappend rows [list $inst/$port $group $side none [expr {$side eq "max" ? $high : $low}] none]
        continue
      }
      set margin [expr {$side eq "max" ? $high - $figure : $figure - $low}]
      set limit [expr {$side eq "max" ? $high : $low}]
      lappend rows [list $inst/$port $group $side [format %.1f $figure] [format %.1f $limit] [format %.1f $margin]]
      set key "$group $side"
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $inst/$port $figure $limit]
      }
      if {$margin < 0} {
        lappend failures [format "%s %s %s at %s %s: %.1f ps, budget %s %.1f ps" $inst/$port $direction $side \
          $mode $corner $figure [expr {$side eq "max" ? "at most" : "at least"}] $limit]
        puts "FAIL [lindex $failures end]"
      }
    }
  }
}
if {$pins_read == 0} {
  puts "FAIL no partition pins at $mode $corner"
  exit 1
}

# REPORTS
set handle [open $report_dir/pins.tsv w]
puts $handle [join {pin group side figure_ps budget_ps margin_ps} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
set handle [open $report_dir/summary.tsv w]
puts $handle [join {group side worst_margin_ps pin figure_ps budget_ps} "\t"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] margin pin figure limit
  lassign $key group side
  puts $handle [join [list $group $side [format %.1f $margin] $pin [format %.1f $figure] [format %.1f $limit]] "\t"]
  puts [format "Budget %-18s %s %s %s  worst margin %6.1f ps at %s (%.1f ps against %.1f)" \
    $group $mode $corner $side $margin $pin $figure $limit]
}
close $handle

if {[llength $failures] > 0} {
  puts "FAIL levels budgets $mode $corner: [llength $failures] pins outside their budgets"
  exit 1
}
puts "PASS levels budgets $mode $corner: every pin within its budget"
