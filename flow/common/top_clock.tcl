# TOP CLOCK TRUNK
# Buffers of the trunk are placed by hand and legalized later. Each returns
# the net that it drives.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # A net named like its driver would make parasitics and netlist readers
  # take the net's nodes for the instance's pins.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $output
}

# A chain of buffers from input through the given points.
proc clock_chain {prefix master input points} {
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set net [clock_buffer ${prefix}_$index $master $net $x $y]
    incr index
  }
  return $net
}

proc clock_move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Flop and block clock pins on a net.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean, least and largest arrival over the register clock pins of a net's
# tree, partitions left out.
proc clock_register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {[get_property $pin name] eq "CLK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# Adds buffers ahead of the buffer that drives net until the measure
# reaches the aim, less half a step. Returns the buffers added.
proc clock_delay_to {net aim master measure {limit 20}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  lassign [$driver getLocation] x y
  set added 0
  set step 0.0
  set value [uplevel #0 $measure]
  while {$added < $limit && $value + $step / 2.0 < $aim} {
    set name [$driver getName]_delay$added
    set buffered [clock_buffer $name $master [$input getNet] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * ($added + 1)}]]
    $input disconnect
    $input connect $buffered
    estimate_parasitics -placement
    set next [uplevel #0 $measure]
    set step [expr {$next - $value}]
    set value $next
    incr added
  }
  return $added
}
