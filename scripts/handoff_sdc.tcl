# Standalone sta has no set_thread_count of its own.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {
    if {[info commands sta::set_thread_count] ne ""} {
      sta::set_thread_count $count
    }
  }
}
source flow/common/settings.tcl
source scripts/timing_findings.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_out $::env(HANDOFF_SDC_OUT)
set budgets_out $::env(HANDOFF_BUDGETS_OUT)

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

# DESIGN AT ONE CORNER
# The top sees the partitions through their Liberty views of the same corner,
# as the sign-off run times it.
read_libraries $corner
foreach view [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : ""}] {
  read_liberty [need $view]
}
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design $level
read_spef [need $::env(HANDOFF_SPEF)]

# PROJECT CONSTRAINTS
# With the tree built, at_mean_arrival gives every port budget the register
# nearest the mean clock arrival at this corner as its reference pin, and
# write_sdc keeps that pin.
set ::clock_tree_built 1
read_sdc [need constraints/$level.$mode.sdc]
set_propagated_clock [all_clocks]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Hand-off %s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]

# Endpoints and ports that the project's constraints leave open in this mode.
# The standalone read of the written file must find exactly these.
set file [open $::env(HANDOFF_FINDINGS_OUT) w]
puts -nonewline $file [timing_findings]
close $file

set raw $sdc_out.raw
write_sdc -no_timestamp -digits 3 $raw

# A session whose first Liberty has other units would read every value
# scaled, so the file states its own and OpenSTA warns on a mismatch.
set file [open $raw]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set index [lsearch -exact $lines "current_design $level"]
if {$index < 0} {
  puts "FAIL write_sdc wrote no current_design line"
  exit 1
}
set lines [linsert $lines [expr {$index + 1}] "set_units -time ps -capacitance fF"]
set file [open $sdc_out w]
puts $file [join $lines "\n"]
close $file
file delete $raw

# CLOCK REFERENCES
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "FAIL no reference pin for $name: is the clock tree built?"
    exit 1
  }
  set pin [lindex $words [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references $name [list [get_full_name $pin] [expr {($early + $late) / 2.0}] [mean_clock_arrival $name]]
}

# PARTITION CLOCK PINS
# The clock arrival at each partition copy's clk pin, midway between early
# and late, where the top sees the copy as its Liberty cell.
if {[info exists ::env(HANDOFF_PINS_OUT)]} {
  set file [open $::env(HANDOFF_PINS_OUT) w]
  foreach instance [get_cells -filter "ref_name == afd_port || ref_name == afd_fair"] {
    set pin [get_pins [get_full_name $instance]/clk]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $file [join [list [get_property $instance ref_name] [get_full_name $instance] clk pin_arrival $corner \
      [format %.1f $time]] "\t"]
  }
  close $file
}

# BUDGET TABLE
# Read back from the written file, one port a line, so that the table shows
# exactly what the hand-off SDC holds.
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*?)(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
set groups {}
foreach line $lines {
  if {![string match "set_input_delay *" $line] && ![string match "set_output_delay *" $line]} {
    continue
  }
  if {![regexp $delay_pattern $line -> direction value clock flags reference port]} {
    puts "FAIL unparsed line in $sdc_out: $line"
    exit 1
  }
  set bus [regsub {\[[0-9]+\]$} $port ""]
  set key [list $direction $bus $clock $reference]
  foreach side {min max} {
    if {[lsearch -exact $flags -$side] >= 0 || [lsearch -regexp $flags {^-(min|max)$}] < 0} {
      dict lappend groups $key $side $value
    }
  }
  dict set bits $key $port 1
}

set file [open $budgets_out w]
foreach key [lsort -index 1 [dict keys $groups]] {
  lassign $key direction bus clock reference
  set values [dict get $groups $key]
  set least {}
  set most {}
  foreach {side value} $values {
    if {$side eq "min"} {
      lappend least $value
    } else {
      lappend most $value
    }
  }
  if {[llength $least] == 0 || [llength $most] == 0} {
    puts "FAIL $bus has no -min or no -max $direction delay"
    exit 1
  }
  lassign [dict get $references $clock] chosen reference_latency mean_latency
  if {$reference ne "" && $reference ne $chosen} {
    puts "FAIL $bus counts from $reference, not from $chosen"
    exit 1
  }
  puts $file [join [list $mode $corner $direction $bus [dict size [dict get $bits $key]] $clock \
    [format %.1f [tcl::mathfunc::min {*}$least]] [format %.1f [tcl::mathfunc::max {*}$most]] \
    [expr {$reference eq "" ? "-" : $reference}] [format %.1f $reference_latency] [format %.1f $mean_latency]] "\t"]
}
close $file
puts "Hand-off $level $mode $corner: $sdc_out, [dict size $groups] port groups"
