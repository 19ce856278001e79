read_db $::env(CASE_IN)
set block [ord::get_db_block]

# first SRAM moved down by half an M4 pitch, which puts its pins between tracks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - round(0.024 * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] to [$inst getLocation]"
    break
  }
}

write_db $::env(CASE_OUT)
