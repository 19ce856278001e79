source flow/common/settings.tcl

# RELEASED TOP AGAINST THE PATCHED ABSTRACTS
# The top's routing was made against release 1.0's partition abstracts. The
# router's rule check runs on it again with the abstracts of the patched
# partitions, so that any wire of the top that the new obstructions reach is
# a marker.
read_physical $::env(CHECK_LEFS)
read_def $::env(CHECK_DEF)
set report $::env(CHECK_REPORT)
drt::check_drc -output_file $report
set file [open $report]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "Top against the patched abstracts: $markers markers"
if {$markers > 0} {
  error "$markers markers between the released top and the patched abstracts, see $report"
}
