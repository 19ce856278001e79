source flow/common/settings.tcl

# RELEASE 1.0'S TOP AS A START DATABASE
# The top's frozen check compares release 1.1's top layout with release
# 1.0's. Release 1.1 keeps the top's layout, so its DEF has the same content
# as release 1.0's, and the sign-off command refuses that file as the start.
# This writes release 1.0's top, read from its DEF with the abstracts of
# release 1.0's partitions, as a database in the revision of the OpenROAD
# that runs it, which is the one that the sign-off command reads.
read_physical [list $::env(PORT_LEF) $::env(FAIR_LEF)]
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne "afd_top"} {
  puts "Error: the DEF holds [$block getName], not afd_top"
  exit 1
}
puts "release 1.0's top: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(ODB)
