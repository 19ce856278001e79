# TOP SCAN CHAINS
# The top's own flops and the partitions' chain segments are ordered in a
# serpentine over horizontal bands and cut into chains of balanced length.
# A segment counts as one item of its length, placed at its scan_in pin.

# Loads of a net, followed through buffers and inverters that repair put on
# a chain.
proc scan_trace_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_trace_loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Flops of each chain of a placed block, from scan_in[i] to scan_out[i].
proc scan_chain_lengths {chains} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set loads {}
      foreach load [scan_trace_loads $net] {
        if {[string match "*dbBTerm*" $load] ? [string match "scan_out*" [$load getName]] : [[$load getMTerm] getName] eq "SI"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "chain $chain forks or ends after $length flops"
      }
      set load [lindex $loads 0]
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          error "chain $chain reaches [$load getName]"
        }
        break
      }
      incr length
      set net [[[$load getInst] findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}

# Clock net at a flop's clock pin, before the tree is built, followed
# through clock gates to the clock that feeds them.
proc scan_flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return [$net getName]
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# A synchronizer's first stage goes into the chain right before its second
# stage, so that no chain can end on it.
proc scan_sync_pairs {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set second_of [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.first(\$.*)$} $name -> prefix suffix]} {
      set partner "${prefix}.q$suffix"
      if {![dict exists $by_name $partner]} {
        error "no second stage $partner for $name"
      }
      dict set second_of $name [dict get $by_name $partner]
    }
  }
  return $second_of
}

# Items: {kind object weight x y}. kind is flop or segment; a segment's
# object is {instance chain}.
proc scan_serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item kind object weight x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut at the cumulative weight nearest to each chain's share.
proc scan_cut {items chains} {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set cuts {}
  set current {}
  set sum 0
  set chain 0
  foreach item $items {
    set weight [lindex $item 2]
    set goal [expr {($chain + 1) * double($total) / $chains}]
    if {$chain < $chains - 1 && [llength $current] > 0 && \
        abs($sum + $weight - $goal) > abs($sum - $goal) && $sum + $weight > $goal} {
      lappend cuts $current
      set current {}
      incr chain
    }
    lappend current $item
    incr sum $weight
  }
  lappend cuts $current
  if {[llength $cuts] != $chains} {
    error "[llength $cuts] chains cut, $chains wanted"
  }
  return $cuts
}

# Joins the items of one chain from scan_in[index] to scan_out[index].
proc scan_join {index items second_of} {
  global top_scan_max_length
  set block [ord::get_db_block]
  set previous [$block findNet "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$previous eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $index not found"
  }
  set length 0
  set segments 0
  foreach item $items {
    lassign $item kind object weight
    if {$kind eq "segment"} {
      lassign $object inst chain
      set pin [$inst findITerm "scan_in\[$chain\]"]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        [$inst findITerm "scan_out\[$chain\]"] connect $previous
      }
      incr segments
    } else {
      set flops [list $object]
      if {[dict exists $second_of [$object getName]]} {
        lappend flops [dict get $second_of [$object getName]]
      }
      foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
    }
    incr length $weight
  }
  scan_connect_output $scan_out $previous
  if {$length > $top_scan_max_length} {
    error "chain $index holds $length flops, over $top_scan_max_length"
  }
  puts [format "Scan chain %d: %d flops, %d partition segments" $index $length $segments]
  return $length
}

# Constant drivers that the partitions' scan inputs leave without a load.
proc scan_sweep_ties {} {
  set block [ord::get_db_block]
  set total 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} {
        continue
      }
      if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
    incr total $removed
  }
  puts "Scan: $total tie cells and buffers left without a load removed"
}

# Takes the count plain flops nearest to the scan outputs out of the named
# item list and returns them.
proc scan_tails {list_name count} {
  upvar $list_name items
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set px 0.0
  set py 0.0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set px [expr {$px + [$box xMin] / double($dbu)}]
      set py [expr {$py + [$box yMin] / double($dbu)}]
      incr pins
    }
  }
  set px [expr {$px / $pins}]
  set py [expr {$py / $pins}]
  set keyed {}
  set index 0
  foreach item $items {
    lassign $item kind object weight x y
    if {$kind eq "flop" && $weight == 1} {
      lappend keyed [list [expr {hypot($x - $px, $y - $py)}] $index]
    }
    incr index
  }
  set chosen {}
  foreach entry [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] {
    lappend chosen [lindex $entry 1]
  }
  set tails {}
  set rest {}
  set index 0
  foreach item $items {
    if {[lsearch -integer $chosen $index] >= 0} {
      lappend tails $item
    } else {
      lappend rest $item
    }
    incr index
  }
  if {[llength $tails] != $count} {
    error "only [llength $tails] tail flops found"
  }
  set items $rest
  return $tails
}

# segments: list of {instance chain length}; core_chains: indices on clk;
# mgmt_chain: the index on mgmt_clk.
proc top_scan_stitch {segments core_chains mgmt_chain {band 5.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops [scan_flops]
  set second_of [scan_sync_pairs $flops]
  set seconds {}
  dict for {first second} $second_of {
    lappend seconds [$second getName]
    if {[scan_flop_clock $second] ne [scan_flop_clock [$block findInst $first]]} {
      error "synchronizer $first and its second stage are on different clocks"
    }
  }

  set core_items {}
  set mgmt_items {}
  foreach inst $flops {
    if {[lsearch -exact $seconds [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set weight [expr {[dict exists $second_of [$inst getName]] ? 2 : 1}]
    set item [list flop $inst $weight [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    switch -- [scan_flop_clock $inst] {
      clk { lappend core_items $item }
      mgmt_clk { lappend mgmt_items $item }
      default { error "[$inst getName] is clocked by neither clk nor mgmt_clk" }
    }
  }
  foreach segment $segments {
    lassign $segment name chain length
    set inst [$block findInst $name]
    set pin [$inst findITerm "scan_in\[$chain\]"]
    if {[[[$inst findITerm clk] getNet] getName] ne "clk"} {
      error "partition $name is not on clk"
    }
    set box [$pin getBBox]
    lappend core_items [list segment [list $inst $chain] $length \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }

  # Every chain ends on a flop near the scan outputs, so that the last
  # stage's path to its pin stays short in functional mode too.
  set core_tails [scan_tails core_items [llength $core_chains]]
  set mgmt_tails [scan_tails mgmt_items 1]

  set lengths {}
  set cuts [scan_cut [scan_serpentine $core_items $band] [llength $core_chains]]
  foreach index $core_chains items $cuts tail $core_tails {
    lappend lengths [scan_join $index [concat $items [list $tail]] $second_of]
  }
  set items [concat [scan_serpentine $mgmt_items $band] $mgmt_tails]
  lappend lengths [scan_join $mgmt_chain $items $second_of]
  scan_sweep_ties
  return $lengths
}
