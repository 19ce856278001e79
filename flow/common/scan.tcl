# SCAN FLOP SWAP
# The kit has no scan_replace support, so each DFFHQN/DFFLQN becomes the
# SDFH/SDFL of the same drive by hand. SE goes to scan_en and SI, until the
# chains are stitched, to the flop's own QN (a local net that does not pull
# placement).
proc scan_swap_flops {{exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net in [$block getName]"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  set left [llength [scan_plain_flops]]
  puts "Scan: $swapped flops swapped, $kept excluded, $left without a scan twin"
  return $swapped
}

proc scan_plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# CHAIN STITCHING
# Flops are ordered in a serpentine over horizontal bands, then cut into
# chains of equal length. The chains invert at every stage (SI from QN).
proc scan_stitch {flops chains in_pattern out_pattern {band 5.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  set length [expr {int(ceil($total / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findNet [format $in_pattern $chain]]
    set scan_out [$block findBTerm [format $out_pattern $chain]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan port of chain $chain not found"
    }
    set previous $scan_in
    set segment [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    foreach item $segment {
      set inst [lindex $item 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_connect_output $scan_out $previous
    puts "Scan chain $chain: [llength $segment] flops"
  }
}

# The RTL ties scan outputs low: the tie cell goes once its net is left
# without the port.
proc scan_connect_output {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}
