source flow/common/settings.tcl

read_db $::env(BUILD_DIR)/$::env(BUMP_STAGE).odb

# BUMPS
# Each rail's bumps stand on a 50 um grid, VSS half a pitch off VDD in both
# directions. A bump feeds the grid where the M9 straps of its net cross its
# 16 um landing pad, at five points along each strap.
set pitch 50.0
set pad 16.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [list [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]] die_w die_h

set lines {}
dict for {name origin} $origins {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $name"
  }
  set points {}
  set bumps 0
  set bare {}
  lassign $origin x0 y0
  for {set cx $x0} {$cx - $pad / 2.0 < $die_w} {set cx [expr {$cx + $pitch}]} {
    for {set cy $y0} {$cy - $pad / 2.0 < $die_h} {set cy [expr {$cy + $pitch}]} {
      set found 0
      set under 0
      foreach strap $straps {
        lassign $strap lx ly ux uy
        set x [expr {($lx + $ux) / 2.0}]
        if {$x < $cx - $pad / 2.0 || $x > $cx + $pad / 2.0} {
          continue
        }
        incr under
        foreach step {-7.0 -3.5 0.0 3.5 7.0} {
          set y [expr {$cy + $step}]
          if {$y >= $ly && $y <= $uy} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
      if {$found > 0} {
        incr bumps
      }
      # A pad wholly on the die must sit on at least two straps of its net.
      if {$under < 2 && $cx + $pad / 2.0 <= $die_w && $cy + $pad / 2.0 <= $die_h} {
        lappend bare [format "(%.1f, %.1f)" $cx $cy]
      }
    }
  }
  if {[llength $bare] > 0} {
    error "$name bumps with fewer than two M9 straps under the pad: $bare"
  }
  puts "Bumps $name: $bumps bumps, [llength $points] feed points, [llength $straps] M9 straps"
  lappend lines "sources.$name = \[[join $points {, }]\]"
}
set file [open $::env(BUILD_DIR)/bump_sources.toml w]
puts $file [join $lines \n]
close $file
