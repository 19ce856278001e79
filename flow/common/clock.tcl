# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# apart from the registers. Their clock pins leave the clock net before the
# tree is built and join the register tree afterwards. A macro clock pin
# behind a clock gate stays on the gate, which is an ordinary sink of the
# tree.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc gated_pin {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc detach_macro_clocks {clock_net_name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  set detached {}
  set gated 0
  foreach iterm [macro_clock_pins] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend detached $iterm
    } elseif {[gated_pin $iterm]} {
      incr gated
    } else {
      error "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is neither on $clock_net_name nor behind a clock gate"
    }
  }
  if {[llength $detached] + $gated == 0} {
    error "no macro clock pin on $clock_net_name or behind a clock gate"
  }
  puts "Clock: [llength $detached] macro clock pins detached from $clock_net_name, $gated behind clock gates"
  return $detached
}

# Register clock pins that a net drives.
proc register_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

# Whether a net is fed from the clock port through buffers and inverters
# alone, so that no clock gate stands above it.
proc ungated_clock_net {net port_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Each macro clock pin gets a copy of the nearest leaf driver of the register
# tree, fed from that driver's own input net and placed at the pin: the pin
# then sits at the leaf level of the tree, and its 25 fF load stays off the
# registers' nets.
proc attach_macro_clocks {iterms port_name} {
  if {[llength $iterms] == 0} {
    return
  }
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [register_clock_loads $net] == 0 \
          || ![ungated_clock_net $net $port_net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf driver of the register tree found"
  }
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set master [$best getMaster]
    set input_net ""
    set output_pin ""
    foreach pin [$best getITerms] {
      if {[$pin isInputSignal]} {
        set input_net [$pin getNet]
      } elseif {[$pin isOutputSignal]} {
        set output_pin [[$pin getMTerm] getName]
      }
    }
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $input_net
      } elseif {[[$pin getMTerm] getName] eq $output_pin} {
        $pin connect $net
      }
    }
    $iterm connect $net
    # just outside the macro's pin edge, legalized later
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst_box [[$iterm getInst] getBBox]
    if {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
      set place_x [expr {[$inst_box xMin] - 2 * $dbu}]
    } else {
      set place_x [expr {[$inst_box xMax] + $dbu}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s/%s on %s, a copy of %s (%s)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] [$master getName]]
    incr index
  }
  global_connect
}

# Latency at the macro clock pins, gated or not, for comparison with the
# registers' mean.
proc report_macro_clock_arrival {corners} {
  foreach corner $corners {
    puts "Clock: mean register arrival at $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
    foreach iterm [macro_clock_pins] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      report_arrival -scene $corner [get_pins $name]
    }
  }
}

# ROOT DELAY
# The tree builder makes the shortest tree it can. Buffers at the clock port
# bring the mean register arrival at the slow corner up to the level's
# budget, which the top's tree is balanced against.
proc pad_clock_root {port budget corner cell} {
  set block [ord::get_db_block]
  set added 0
  set step 0.0
  set mean [mean_clock_arrival $port $corner]
  while {$budget - $mean > $step / 2.0} {
    set buffer [insert_buffer -net $port -buffer_cell $cell \
      -buffer_name clock_delay_$added -net_name clock_delay_$added]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setSigType CLOCK
      }
    }
    incr added
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $port $corner]
    set step [expr {$mean - $before}]
    if {$step <= 0.0} {
      error "a root buffer on $port added no delay"
    }
  }
  puts [format "Clock: %d root buffers, mean register arrival at %s %.1f ps against %.1f ps" \
    $added $corner $mean $budget]
}
