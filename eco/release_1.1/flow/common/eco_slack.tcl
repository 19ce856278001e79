# RELEASED SLACK
# The worst setup slack at the slow corner of every signal net of the
# released layout, read at its driver on extracted wires. The patch reuses a
# released net only where that slack leaves room for the new loads and the
# logic behind them, since the released cells on the net's path are held as
# they are and the repair cannot speed them up.
source flow/common/settings.tcl
source flow/common/timing.tcl

read_libraries SS
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out [open $::env(SLACK_OUT).new w]
puts $out "# net\tslack_ps (slow corner, at the driver; INF where no timed path passes)"
set count 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set slack [get_property [lindex $drivers 0] slack_max]
  if {$slack ne "INF"} {
    set slack [format %.1f $slack]
  }
  puts $out "[get_full_name $net]\t$slack"
  incr count
}
close $out
if {$count == 0} {
  error "no net slack written"
}
file rename -force $::env(SLACK_OUT).new $::env(SLACK_OUT)
puts "Released slack: $count nets"
