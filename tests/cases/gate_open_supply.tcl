read_db $::env(CASE_IN)
set block [ord::get_db_block]

# VDD of the first standard cell with one, and VSS of the first SRAM
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "Opened [$inst getName]/VDD"
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VSS] disconnect
    puts "Opened [$inst getName]/VSS"
    break
  }
}

write_db $::env(CASE_OUT)
