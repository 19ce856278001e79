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

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set name [file tail $sdc]

proc fail {text} {
  global name
  puts "FAIL $name: $text"
  exit 1
}

foreach path [concat [list $sdc $::env(CHECK_NETLIST) $::env(CHECK_BASELINE)] [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : ""}]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# DESIGN
read_libraries $corner
foreach view [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : ""}] {
  read_liberty $view
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

# STANDALONE READ
# The receiving site has none of the sign-off install, so every source is
# refused and the install's procedures must not be defined yet.
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    fail "$command is defined before the SDC is read"
  }
}
rename source refused_source
proc source {args} {
  error "the SDC sources [lindex $args end]"
}

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "read_sdc stops: $message"
}
set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] messages while reading, first: [lindex $warnings 0]"
}

# CONSTRAINED
# Unconstrained endpoints, ports without a delay, unclocked registers, loops
# and clocks that meet on one register, against what the project's own
# constraints leave open in the same mode and corner.
set file [open $::env(CHECK_BASELINE)]
set expected [split [string trimright [read $file] "\n"] "\n"]
close $file
set found [split [string trimright [timing_findings] "\n"] "\n"]
set extra {}
foreach line $found {
  if {$line ni $expected} {
    lappend extra $line
  }
}
set missing {}
foreach line $expected {
  if {$line ni $found} {
    lappend missing $line
  }
}
if {[llength $extra] > 0} {
  fail "[llength $extra] findings that the project's constraints do not have, first: [lindex $extra 0]"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] findings of the project's constraints missing, first: [lindex $missing 0]"
}

set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "no clock"
}
puts "PASS $name: read in a bare session, $clocks clocks, [llength $found] check_setup findings as in the project's constraints"
