source flow/common/settings.tcl
source flow/common/top_scan.tcl

read_db $::env(SEGMENT_DB)
set design [[ord::get_db_block] getName]
set chains [llength [get_ports -quiet scan_in*]]
set lengths [scan_chain_lengths $chains]

set file [open $::env(SEGMENT_FILE) w]
foreach length $lengths {
  puts $file "$design $length"
}
close $file
puts "Segments of $design: $lengths"
