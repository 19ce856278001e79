# SETTINGS
# Each level's layout/final.v and parasitics/CORNER.spef sit under FLAT_RESULTS, and the top's hand-off
# constraints (afd_top.func.CORNER.sdc) under FLAT_SDC_DIR.
set results [expr {[info exists ::env(FLAT_RESULTS)] ? $::env(FLAT_RESULTS) : "build/export"}]
if {![info exists ::env(FLAT_SDC_DIR)]} {
  puts "FAIL FLAT_SDC_DIR is not set"
  exit 1
}
set report_root [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]

# One corner a session, as sign-off times them. Without FLAT_CORNER the
# script runs itself once for each corner.
if {![info exists ::env(FLAT_CORNER)]} {
  set status 0
  foreach corner {SS FF} {
    set ::env(FLAT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts [expr {$status ? "Flat timing: FAIL" : "Flat timing: all targets met"}]
  exit $status
}
set corner $::env(FLAT_CORNER)
set report_dir $report_root/$corner
set partitions {u_port0 afd_port u_port1 afd_port u_port2 afd_port u_port3 afd_port u_fair afd_fair}
set insertion_limit 595.0     ;# ps at SS, to any flop or macro clock pin
set skew_limit 100.0          ;# ps, over all sinks of clk
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $report_dir

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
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
# Each partition copy takes its own level's file under its instance path.
read_spef [need $results/afd_top/parasitics/$corner.spef]
foreach {inst level} $partitions {
  read_spef -path $inst [need $results/$level/parasitics/$corner.spef]
}

# CONSTRAINTS
# The top's functional constraints as written for the hand-off at this
# corner, with the derates of the partitions' SRAM and register file, which
# their own constraints carry. The project's file would take the port
# budgets' reference from the mean of every register here, the partitions'
# included, where the top's own timing takes it from the top's registers;
# the hand-off file names the reference pin that the top's own session
# chose.
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC_DIR)/afd_top.func.$corner.sdc]
set_propagated_clock [all_clocks]
# The SRAM has one Liberty view for every corner, so its own delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# Late side of the same SRAM derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# The register file in u_fair has one Liberty view too, and its own constraints derate it likewise.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
# Late side of the register-file derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# SLACK
set summary [open $report_dir/summary.tsv w]
puts $summary "item\tcorner\tvalue_ps"
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $summary "setup_slack\t$corner\t[format %.1f $setup]"
puts $summary "hold_slack\t$corner\t[format %.1f $hold]"
puts [format "Flat %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
foreach {side label} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "Worst %s %s: %.1f ps, %s -> %s" $label $corner [expr {[$worst slack] * 1e12}] \
    [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
if {$setup < 0} {
  fail "setup at $corner: $setup ps"
}
if {$hold < 0} {
  fail "hold at $corner: $hold ps"
}

# BOUNDARIES
# The worst path through each group of partition pins, either way.
set boundaries {
  descriptor {u_port*/in_*}
  verdict {u_port*/out_*}
  broadcast_out {u_fair/fs_*}
  broadcast_in {u_port*/fs_*}
  configuration_in {u_port*/cfg_req u_port*/cfg_write u_port*/cfg_addr* u_port*/cfg_wdata* u_fair/cfg_req u_fair/cfg_write u_fair/cfg_addr* u_fair/cfg_wdata*}
  configuration_out {u_port*/cfg_ack u_port*/cfg_rdata* u_fair/cfg_ack u_fair/cfg_rdata*}
  depth {u_fair/dep*}
}
set report $report_dir/boundaries.rpt
close [open $report w]
foreach {name patterns} $boundaries {
  set pins [get_pins $patterns]
  foreach {side label} {max setup min hold} {
    set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {[llength $found] == 0} {
      fail "no $label path through the $name pins at $corner"
      continue
    }
    set path [lindex $found 0]
    set slack [expr {[$path slack] * 1e12}]
    puts $summary "${name}_${label}\t$corner\t[format %.1f $slack]"
    puts [format "Boundary %-18s %s %-5s %8.1f ps  %s -> %s" $name $corner $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $report
  }
}

# INSERTION DELAY AND SKEW
# Every rising-edge register and macro clock pin of clk and mgmt_clk, the
# partitions' flops and SRAMs included. Insertion is the late arrival; skew
# is the spread of the arrivals midway between early and late, since the
# derates alone part those by a tenth of the latency.
set latencies [open $report_dir/insertion.tsv w]
puts $latencies "pin\tclock\tcorner\tlate_ps\tearly_ps"
foreach clock {clk mgmt_clk} {
  set late_values {}
  set middle_values {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    puts $latencies "[get_full_name $pin]\t$clock\t$corner\t[format %.1f $late]\t[format %.1f $early]"
    lappend late_values $late
    lappend middle_values [expr {($late + $early) / 2.0}]
  }
  if {[llength $late_values] == 0} {
    fail "no clock pins of $clock at $corner"
    continue
  }
  set largest [tcl::mathfunc::max {*}$late_values]
  set least [tcl::mathfunc::min {*}$late_values]
  set skew [expr {[tcl::mathfunc::max {*}$middle_values] - [tcl::mathfunc::min {*}$middle_values]}]
  puts $summary "insertion_max_${clock}\t$corner\t[format %.1f $largest]"
  puts $summary "insertion_min_${clock}\t$corner\t[format %.1f $least]"
  puts $summary "skew_${clock}\t$corner\t[format %.1f $skew]"
  puts [format "Clock %s %s: %d pins, insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock $corner [llength $late_values] $least $largest $skew]
  if {$clock eq "clk" && $corner eq "SS" && $largest > $insertion_limit} {
    fail "insertion delay $largest ps at SS over $insertion_limit"
  }
  if {$clock eq "clk" && $skew > $skew_limit} {
    fail "flat skew of clk at $corner $skew ps over $skew_limit"
  }
}
close $latencies
close $summary

if {[llength $failures] > 0} {
  puts "Flat timing $corner: [llength $failures] failures"
  exit 1
}
puts "Flat timing $corner: all targets met"
