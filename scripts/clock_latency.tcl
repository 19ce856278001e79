# Standalone sta has no set_thread_count of its own.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {
    if {[info commands sta::set_thread_count] ne ""} {
      sta::set_thread_count $count
    }
  }
}
source flow/common/settings.tcl

set insertion_limit 595.0
set skew_limit 100.0
set leaf_fanout_limit 64
set failed 0

proc result {ok name figure limit} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit"
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  return $::env($name)
}

# NETLISTS
# Flat timing across the levels: the partitions' netlists are read as modules
# of the top, so that every copy gets its own parasitics by path.
set netlists [list [input PORT_NETLIST] [input FAIR_NETLIST] [input TOP_NETLIST]]
foreach file $netlists {
  if {$file eq "" || ![file exists $file]} {
    result 0 clock_inputs missing_netlist "$netlists"
    exit 1
  }
}
read_libraries SS
foreach file $netlists {
  read_verilog $file
}
link_design afd_top
read_sdc [input SDC]
set_propagated_clock [all_clocks]

# PARASITICS
set spefs [list top [input TOP_SPEF] port [input PORT_SPEF] fair [input FAIR_SPEF]]
set missing {}
foreach {level file} $spefs {
  if {$file eq "" || ![file exists $file]} {
    lappend missing $level
  }
}
if {[llength $missing] == 0} {
  read_spef [input TOP_SPEF]
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    read_spef -path $copy [input PORT_SPEF]
  }
  read_spef -path u_fair [input FAIR_SPEF]
}
result [expr {[llength $missing] == 0}] parasitics "[llength $missing]_missing([join $missing ,])" \
  spef_for_every_level

# SINKS
# Every register and macro clock pin, flat; negative-edge flops are timed on
# their falling edge.
set sinks [all_registers -clock_pins]
result [expr {[llength $sinks] > 0}] clock_sinks [llength $sinks] ">0"
set unclocked {}
set leaf_nets {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[regexp {^(SDFL|DFFL)} $cell] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  foreach clock $clocks {
    lappend latency([get_name $clock]) [list $arrival [get_full_name $pin]]
  }
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
}
result [expr {[llength $unclocked] == 0}] clock_sinks_clocked "[llength $unclocked]_without_clock" 0

# A missing tree shows as a clock net that drives the sinks directly.
set widest 0
set widest_net -
foreach net [dict keys $leaf_nets] {
  set loads [llength [get_pins -of_objects [get_nets $net]]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net $net
  }
}
result [expr {$widest <= $leaf_fanout_limit}] clock_tree_leaf_fanout "${widest}($widest_net)" \
  "<=$leaf_fanout_limit"

# LATENCY AND SKEW
foreach clock [lsort [array names latency]] {
  set ordered [lsort -real -index 0 $latency($clock)]
  lassign [lindex $ordered 0] earliest earliest_pin
  lassign [lindex $ordered end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "FIGURE insertion_delay_%s_ps %.1f" $clock $latest]
  puts [format "FIGURE flat_skew_%s_ps %.1f" $clock $skew]
  result [expr {$latest <= $insertion_limit}] insertion_delay_$clock \
    [format "%.1fps(%s)" $latest $latest_pin] "<=${insertion_limit}ps"
  result [expr {$skew <= $skew_limit}] flat_skew_$clock \
    [format "%.1fps(%.1f-%.1f)" $skew $latest $earliest] "<=${skew_limit}ps"
}
if {[array size latency] == 0} {
  result 0 insertion_delay no_clocked_sinks "<=${insertion_limit}ps"
}

exit [expr {$failed ? 1 : 0}]
