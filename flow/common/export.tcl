source flow/common/settings.tcl

# NETLIST AND PARASITICS OF ONE LEVEL
# For flat timing across the levels and for the hand-off: the routed
# database of a level gives its netlist without physical-only cells, and one
# extraction. The kit has one set of extraction rules, so the same file
# serves every corner.
read_libraries
read_db $::env(EXPORT_DB)
set design [[ord::get_db_block] getName]
set out $::env(EXPORT_DIR)/$design
file mkdir $out/layout $out/parasitics

write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/layout/final.v

# The technology LEF gives the cuts no resistance. These are the kit's via
# resistances (its setRC.tcl), in ohms.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# A layout with shorts left by the router is extracted only on request, so
# that its flat timing is marked as such.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
if {[info exists ::env(EXPORT_ALLOW_FAULTS)] && $::env(EXPORT_ALLOW_FAULTS)} {
  lappend extract_args -allow_connection_faults
  puts "Export: extracted despite connection faults"
}
extract_parasitics {*}$extract_args
write_spef $out/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $out/parasitics/SS.spef $out/parasitics/$corner.spef
}
puts "Export: $design to $out"
