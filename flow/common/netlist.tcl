source flow/common/settings.tcl

read_libraries
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Well taps and other physical-only cells have no function and no timing view.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[string match {CORE_WELLTAP} [$master getType]] || [string match {ENDCAP*} [$master getType]] ||
      [string match {CORE_SPACER} [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# COMPARISON COPY
# The RTL ties the scan outputs low and the stitched chains drive them, so the copy for the equivalence
# check leaves these ports out. Their nets stay as inner wires.
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(NETLIST_REMOVE_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no port matches $::env(NETLIST_REMOVE_PORTS)"
}
puts "Netlist: $removed ports left out of the comparison copy"
write_verilog -remove_cells $physical $::env(NETLIST_COMPARE_OUT)
