source flow/common/settings.tcl

# NETLIST AND PARASITICS OF ONE LEVEL
# For flat timing across the levels: the routed database of a level gives
# its netlist without physical-only cells, and one extraction, which serves
# both corners on this kit.
read_libraries
read_db $::env(EXPORT_DB)
set design [[ord::get_db_block] getName]
set out $::env(EXPORT_DIR)/$design
file mkdir $out/layout $out/parasitics

write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/layout/final.v
# A layout with shorts left by the router is extracted only on request, so
# that its flat timing is marked as such.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
if {[info exists ::env(EXPORT_ALLOW_FAULTS)] && $::env(EXPORT_ALLOW_FAULTS)} {
  lappend extract_args -allow_connection_faults
  puts "Export: extracted despite connection faults"
}
extract_parasitics {*}$extract_args
write_spef $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "Export: $design to $out"
