# Standalone sta has no set_thread_count of its own.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {
    if {[info commands sta::set_thread_count] ne ""} {
      sta::set_thread_count $count
    }
  }
}
source flow/common/settings.tcl

set corner $::env(LATENCY_CORNER)
set export $::env(LATENCY_EXPORT)
set out $::env(LATENCY_OUT)
set partitions {u_port0 afd_port u_port1 afd_port u_port2 afd_port u_port3 afd_port u_fair afd_fair}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

# FLAT DESIGN
# Every partition copy gets its own level's parasitics under its instance
# path, so its registers are timed as they stand in the top.
read_libraries $corner
foreach level {afd_port afd_fair afd_top} {
  read_verilog [need $export/$level/layout/final.v]
}
link_design afd_top
read_spef [need $export/afd_top/parasitics/$corner.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need $export/$level/parasitics/$corner.spef]
}

# The top's hand-off SDC of this corner gives the clocks, the drivers and the
# derates without the sign-off install.
read_sdc [need $::env(LATENCY_SDC)]

# REGISTER ARRIVALS
# Each rising-edge register's clock arrival midway between early and late, as
# the port budgets' reference takes it. Clock gates are left out, since
# their outputs are clocks.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set arrivals {}
foreach clock {clk mgmt_clk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAIL no $clock arrival at [get_full_name $pin]"
      exit 1
    }
    set owner [lindex [split [get_full_name $instance] /] 0]
    if {![dict exists $partitions $owner]} {
      set owner afd_top
    }
    dict lappend arrivals [list $owner $clock] $time
  }
}

# TABLE
# The arrival at a copy's clk pin comes from the top's session with the
# partitions as Liberty cells, since a hierarchical pin has no arrival here.
set pin_arrivals {}
set file [open [need $::env(LATENCY_PINS)]]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] level instance clock item row_corner value
  if {$item ne "pin_arrival" || $row_corner ne $corner} {
    puts "FAIL unexpected line in $::env(LATENCY_PINS): $line"
    exit 1
  }
  dict set pin_arrivals $instance $value
}
close $file

set file [open $out w]
proc row {level instance clock item value} {
  global file corner
  puts $file [join [list $level $instance $clock $item $corner [format %.1f $value]] "\t"]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock {clk mgmt_clk} {
  if {![dict exists $arrivals [list afd_top $clock]]} {
    puts "FAIL no afd_top register on $clock"
    exit 1
  }
  set times [dict get $arrivals [list afd_top $clock]]
  row afd_top - $clock register_mean [mean $times]
  row afd_top - $clock register_least [tcl::mathfunc::min {*}$times]
  row afd_top - $clock register_largest [tcl::mathfunc::max {*}$times]
  puts [format "afd_top %s %s: %d registers, mean %.1f ps" $clock $corner [llength $times] [mean $times]]
}

foreach {instance level} $partitions {
  if {![dict exists $arrivals [list $instance clk]]} {
    puts "FAIL no register of $instance on clk"
    exit 1
  }
  if {![dict exists $pin_arrivals $instance]} {
    puts "FAIL no clk pin arrival of $instance in $::env(LATENCY_PINS)"
    exit 1
  }
  set pin_time [dict get $pin_arrivals $instance]
  set times [dict get $arrivals [list $instance clk]]
  row $level $instance clk register_mean [mean $times]
  row $level $instance clk register_least [tcl::mathfunc::min {*}$times]
  row $level $instance clk register_largest [tcl::mathfunc::max {*}$times]
  row $level $instance clk internal_mean [expr {[mean $times] - $pin_time}]
  puts [format "%s %s: clk pin %.1f ps, %d registers, mean %.1f ps" $instance $corner $pin_time \
    [llength $times] [mean $times]]
}
close $file
