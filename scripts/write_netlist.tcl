source flow/common/settings.tcl

# NETLIST FROM A LAYOUT
# For timing checks on a level that has no final netlist yet.
set block_lefs {}
foreach block {afd_port afd_fair} {
  set lef $::env(VIEWS_BUILD)/$block/views/$block.lef
  if {$::env(LEVEL) eq "afd_top"} {
    lappend block_lefs $lef
  }
}
read_physical $block_lefs
read_def $::env(DEF)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
