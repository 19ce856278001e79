# SETTINGS
# Each level's layout/final.v and parasitics/CORNER.spef sit under LEVELS_RESULTS, and the partitions' own
# views under LEVELS_BUILD (the build tree that made those layouts). LEVELS_VIEWS names a folder of
# LEVEL_CORNER.lib files that replace the partitions' own views.
set results [expr {[info exists ::env(LEVELS_RESULTS)] ? $::env(LEVELS_RESULTS) : "build/export"}]
set report_root [expr {[info exists ::env(LEVELS_REPORTS)] ? $::env(LEVELS_REPORTS) : "build/levels/views"}]
set build_root [expr {[info exists ::env(LEVELS_BUILD)] ? $::env(LEVELS_BUILD) : "build"}]
set corners [expr {[info exists ::env(LEVELS_CORNERS)] ? $::env(LEVELS_CORNERS) : "SS FF"}]
set partitions {u_port0 afd_port u_port1 afd_port u_port2 afd_port u_port3 afd_port u_fair afd_fair}
set worst_count 10

# A view may promise at most this much more slack (ps) than flat timing at
# the same pin. Reconvergence credit is off for the pin tables, and for a
# path across a partition pin its common point lies in the top's tree in
# both sessions anyway, so the sessions differ only where the view folds the
# partition's own wiring into a table arc. The wires at the pins are short
# (0.04 ps RC on the port's clk input), which leaves the linear
# interpolation of the tables: the port view's clock path from clk to its
# registers bends from its chord by up to 0.7 ps between slew points 40 and
# 80 ps apart. A path across a pin meets one clock arc and one data arc, so
# 1.4 ps, rounded up.
set tolerance 2.0

# PIN GROUPS
# Port patterns and the group each falls in. A partition pin that matches
# none fails the check rather than being skipped.
set groups {
  descriptor {in_*}
  verdict {out_*}
  broadcast {fs_*}
  configuration {cfg_*}
  depth {dep*}
  reset {rst_n}
}

proc pin_group {port direction} {
  foreach {name patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return ${name}_[expr {$direction eq "input" ? "in" : "out"}]
      }
    }
  }
  return ""
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

proc view_file {level corner} {
  if {[info exists ::env(LEVELS_VIEWS)]} {
    return $::env(LEVELS_VIEWS)/${level}_$corner.lib
  }
  return $::build_root/$level/views/${level}_$corner.lib
}

# COMPARISON
# Reads both sessions' tables of one corner, writes the corner's reports and
# returns the number of failures.
proc read_table {file} {
  set table [dict create]
  set handle [open [need $file]]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      close $handle
      error "unparsed line in $file: $line"
    }
    lassign $fields kind name group setup hold
    dict set table $kind $name [list $group $setup $hold]
  }
  close $handle
  return $table
}

proc compare_sessions {corner report_dir} {
  global tolerance worst_count
  set views [read_table $report_dir/views.tsv]
  set flat [read_table $report_dir/flat.tsv]
  set failures 0
  foreach kind {pin group} {
    if {![dict exists $views $kind] || ![dict exists $flat $kind]} {
      puts "FAIL no $kind rows at $corner"
      return 1
    }
  }

  # PINS
  set view_pins [dict get $views pin]
  set flat_pins [dict get $flat pin]
  set rows {}
  set excess {setup {} hold {}}
  set summary [dict create]
  foreach pin [lsort -unique [concat [dict keys $view_pins] [dict keys $flat_pins]]] {
    if {![dict exists $view_pins $pin] || ![dict exists $flat_pins $pin]} {
      puts "FAIL $pin at $corner is a pin in one session only"
      incr failures
      continue
    }
    lassign [dict get $view_pins $pin] group view_setup view_hold
    lassign [dict get $flat_pins $pin] - flat_setup flat_hold
    set row [list $pin $group]
    foreach side {setup hold} view_slack [list $view_setup $view_hold] flat_slack [list $flat_setup $flat_hold] {
      if {$view_slack eq "none" && $flat_slack eq "none"} {
        lappend row none none none
        dict incr summary "$group $side unconstrained"
        continue
      }
      if {$view_slack eq "none" || $flat_slack eq "none"} {
        set where [expr {$view_slack eq "none" ? "flat" : "views"}]
        puts "FAIL $pin $side at $corner: paths in the $where session only"
        incr failures
        lappend row $view_slack $flat_slack none
        continue
      }
      set gap [expr {$view_slack - $flat_slack}]
      lappend row $view_slack $flat_slack [format %.1f $gap]
      dict lappend excess $side [list $gap $pin $group $view_slack $flat_slack]
      dict incr summary "$group $side pins"
      foreach {key value pick} [list views $view_slack min flat $flat_slack min gap $gap max] {
        set name "$group $side $key"
        if {![dict exists $summary $name] || ($pick eq "min" ? $value < [dict get $summary $name] : $value > [dict get $summary $name])} {
          dict set summary $name $value
          if {$key eq "gap"} {
            dict set summary "$group $side gap_pin" $pin
          }
        }
      }
      if {$gap > $tolerance} {
        puts [format "FAIL %s %s at %s: view %.1f ps, flat %.1f ps, view optimistic by %.1f ps (tolerance %.1f)" \
          $pin $side $corner $view_slack $flat_slack $gap $tolerance]
        incr failures
      }
    }
    lappend rows $row
  }
  set handle [open $report_dir/pins.tsv w]
  puts $handle [join {pin group setup_views_ps setup_flat_ps setup_gap_ps hold_views_ps hold_flat_ps hold_gap_ps} "\t"]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle

  # GROUP SUMMARY
  # Pin slacks without reconvergence credit, and each group's worst path with it.
  set view_groups [dict get $views group]
  set flat_groups [dict get $flat group]
  set handle [open $report_dir/summary.tsv w]
  puts $handle [join {group check pins worst_views_ps worst_flat_ps largest_gap_ps gap_pin path_views_ps path_flat_ps} "\t"]
  foreach group [lsort [dict keys $view_groups]] {
    if {![dict exists $flat_groups $group]} {
      puts "FAIL group $group at $corner in the views session only"
      incr failures
      continue
    }
    lassign [dict get $view_groups $group] - view_path(setup) view_path(hold)
    lassign [dict get $flat_groups $group] - flat_path(setup) flat_path(hold)
    foreach side {setup hold} {
      if {![dict exists $summary "$group $side pins"]} {
        puts "FAIL no $side path through the $group pins at $corner"
        incr failures
        continue
      }
      set fields [list $group $side [dict get $summary "$group $side pins"]]
      foreach key {views flat gap} {
        lappend fields [format %.1f [dict get $summary "$group $side $key"]]
      }
      lappend fields [dict get $summary "$group $side gap_pin"] $view_path($side) $flat_path($side)
      puts $handle [join $fields "\t"]
      puts [format "Group %-18s %s %-5s %4d pins  views %7.1f  flat %7.1f  largest gap %5.1f ps  paths %s / %s" \
        $group $corner $side {*}[lrange $fields 2 5] $view_path($side) $flat_path($side)]
      if {$view_path($side) ne "none" && $flat_path($side) ne "none" \
            && $view_path($side) - $flat_path($side) > $tolerance} {
        puts "FAIL $group $side at $corner: worst path $view_path($side) ps in the views, $flat_path($side) ps flat"
        incr failures
      }
    }
  }
  close $handle

  # WORST PINS
  # Those where the view comes nearest to promising more than flat timing.
  set handle [open $report_dir/worst.tsv w]
  puts $handle [join {check pin group gap_ps views_ps flat_ps} "\t"]
  foreach side {setup hold} {
    foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $excess $side]] 0 [expr {$worst_count - 1}]] {
      lassign $entry gap pin group view flat
      puts $handle [join [list $side $pin $group [format %.1f $gap] $view $flat] "\t"]
    }
  }
  close $handle

  if {$failures} {
    puts "FAIL levels views $corner: $failures failures"
  } else {
    puts "PASS levels views $corner: every pin within $tolerance ps of flat timing"
  }
  return $failures
}

# One corner and one session a run. Without LEVELS_CORNER the script runs
# both sessions of each corner and compares their tables.
if {![info exists ::env(LEVELS_CORNER)]} {
  set status 0
  foreach corner $corners {
    set report_dir $report_root/$corner
    file mkdir $report_dir
    file delete $report_dir/views.tsv $report_dir/flat.tsv
    set ::env(LEVELS_CORNER) $corner
    foreach session {views flat} {
      set ::env(LEVELS_SESSION) $session
      set start [clock seconds]
      if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        puts "FAIL session $session at $corner"
        set status 1
      }
      puts [format "Session %s %s: %d s" $session $corner [expr {[clock seconds] - $start}]]
    }
    if {[catch {compare_sessions $corner $report_dir} failures]} {
      puts "FAIL comparison at $corner: $failures"
      set status 1
    } elseif {$failures > 0} {
      set status 1
    }
  }
  puts [expr {$status ? "Levels views: FAIL" : "Levels views: PASS"}]
  exit $status
}
set corner $::env(LEVELS_CORNER)
set session $::env(LEVELS_SESSION)
set report_dir $report_root/$corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$session eq "views"} {
  foreach level {afd_port afd_fair} {
    read_liberty [need [view_file $level $corner]]
  }
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

# NETLISTS
set levels [expr {$session eq "views" ? "afd_top" : "afd_port afd_fair afd_top"}]
foreach level $levels {
  read_verilog [need $results/$level/layout/final.v]
}
link_design afd_top

# PARASITICS
read_spef [need $results/afd_top/parasitics/$corner.spef]
if {$session eq "flat"} {
  foreach {inst level} $partitions {
    read_spef -path $inst [need $results/$level/parasitics/$corner.spef]
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/afd_top.func.sdc
set_propagated_clock [all_clocks]
if {$session eq "flat"} {
  # The SRAM has one Liberty view for every corner, so its own delays take twice the usual derate.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  # Late side of the same SRAM derate.
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  # The register file in u_fair has one Liberty view too, and its own constraints derate it likewise.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  # Late side of the register-file derate.
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
}

# PIN SLACK
# A pin's slack is read from the leaf pins on the far side of the boundary:
# the view's own pin, or flat, the loads inside for an input and outside for
# an output. Every path through them crosses the pin. Reconvergence credit is
# switched off first, because with it a vertex takes the credit of whichever
# path set its required time, and then a pin's slack is no longer that of the
# worst path through it.
set sta_crpr_enabled 0
proc far_side {pin inst direction} {
  global session
  if {$session eq "views"} {
    return [list $pin]
  }
  if {$direction eq "input"} {
    set net [[$pin term] net]
  } else {
    set net [get_nets -of_objects $pin]
  }
  set inside [expr {$direction eq "input"}]
  set found {}
  foreach load [sta::net_load_pins $net] {
    if {[string match $inst/* [get_full_name $load]] == $inside} {
      lappend found $load
    }
  }
  return $found
}

proc worst_slack {pins property} {
  set worst none
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set table [open $report_dir/$session.tsv.new w]
puts $table [join {kind name group setup_ps hold_ps} "\t"]
set group_pins [dict create]
foreach {inst level} $partitions {
  set count 0
  foreach pin [get_pins $inst/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || $port eq "clk" || [string match scan_* $port]} {
      continue
    }
    set group [pin_group $port $direction]
    if {$group eq ""} {
      puts "FAIL $inst/$port belongs to no pin group"
      exit 1
    }
    set leaves [far_side $pin $inst $direction]
    set setup [worst_slack $leaves slack_max]
    set hold [worst_slack $leaves slack_min]
    puts $table [join [list pin $inst/$port $group \
      [expr {$setup eq "none" ? $setup : [format %.2f $setup]}] \
      [expr {$hold eq "none" ? $hold : [format %.2f $hold]}]] "\t"]
    dict lappend group_pins $group $pin
    incr count
  }
  if {$count == 0} {
    puts "FAIL no pins of $inst in the $session session"
    exit 1
  }
}

# GROUP PATHS
# Each group's worst path with reconvergence credit, as sign-off times it.
set sta_crpr_enabled 1
dict for {group pins} $group_pins {
  set slacks {}
  foreach side {max min} {
    set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    lappend slacks [expr {[llength $found] ? [format %.2f [expr {[[lindex $found 0] slack] * 1e12}]] : "none"}]
  }
  puts $table [join [list group $group $group {*}$slacks] "\t"]
}
close $table
file rename -force $report_dir/$session.tsv.new $report_dir/$session.tsv
puts "Session $session $corner: [dict size $group_pins] groups, [llength [concat {*}[dict values $group_pins]]] pins"
