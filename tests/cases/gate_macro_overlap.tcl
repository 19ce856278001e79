read_db $::env(CASE_IN)
set block [ord::get_db_block]

# second SRAM moved east by 100 M4 pitches, onto the third
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set ram [lindex $rams 1]
lassign [$ram getLocation] x y
$ram setPlacementStatus PLACED
$ram setLocation [expr {$x + round(4.8 * [$block getDbUnitsPerMicron])}] $y
$ram setPlacementStatus FIRM
puts "Moved [$ram getName] to [$ram getLocation]"

write_db $::env(CASE_OUT)
