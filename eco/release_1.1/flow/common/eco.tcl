# FUNCTIONAL PATCH ON A ROUTED DATABASE
# The patch file, written by flow/common/eco_patch.py, calls the procedures
# below: registers first, then the new cells, then the rewired endpoints.
# Names in the patch are those of the synthesized netlist; the database
# escapes the brackets of hierarchical names.

proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# A net of the patch: a port, a register or macro output, a net of the
# released layout with the same logic, or a net of the patch itself.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch: no port net $name"
      }
      return [$bterm getNet]
    }
    leaf {
      set iterm [eco_iterm [eco_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_leaf_[incr ::eco_count(nets)]"]
        $iterm connect $net
        lappend ::eco_touched [$net getName]
      }
      return $net
    }
    net {
      set net [$block findNet [eco_db_name $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "patch: released net $name is not in the database"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        incr ::eco_count(nets)
      }
      return $net
    }
  }
  error "patch: unknown net reference $reference"
}

proc eco_connect {inst pins} {
  foreach {pin reference} $pins {
    set net [eco_net $reference]
    [eco_iterm $inst $pin] connect $net
    lappend ::eco_touched [$net getName]
  }
}

# A new register takes the scan twin of its synthesized flop, the clock net
# of a released register of the same clock, and the place in the chain just
# ahead of that register.
proc eco_register {name master sibling pins} {
  set block [ord::get_db_block]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    error "patch: register $name is a $master, which has no scan twin here"
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set neighbour [eco_inst $sibling]
  set inst [odb::dbInst_create $block $scan_master [eco_db_name $name]]
  lappend ::eco_added $inst
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y

  [eco_iterm $inst CLK] connect [[eco_iterm $neighbour CLK] getNet]
  [eco_iterm $inst SE] connect [$block findNet scan_en]
  set chain [[eco_iterm $neighbour SI] getNet]
  set output [odb::dbNet_create $block "eco_q_[incr ::eco_count(registers)]"]
  [eco_iterm $inst QN] connect $output
  [eco_iterm $inst SI] connect $chain
  [eco_iterm $neighbour SI] disconnect
  [eco_iterm $neighbour SI] connect $output
  lappend ::eco_touched [$chain getName] [$output getName]
  lappend ::eco_pending_registers $inst $pins
}

proc eco_cell {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend ::eco_added $inst
  eco_connect $inst $pins
}

proc eco_endpoint {name pin reference} {
  if {$name eq "port"} {
    error "patch: output port $pin changed, which this stage does not rewire"
  }
  set iterm [eco_iterm [eco_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  set net [eco_net $reference]
  $iterm connect $net
  lappend ::eco_touched [$net getName]
  incr ::eco_count(endpoints)
}

proc eco_remove_register {name} {
  set inst [eco_inst $name]
  set input [[eco_iterm $inst SI] getNet]
  set output [[eco_iterm $inst QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend ::eco_touched [$input getName] [$output getName]
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Inputs of new registers are connected once every new cell stands.
proc eco_finish_registers {} {
  foreach {inst pins} $::eco_pending_registers {
    eco_connect $inst $pins
  }
}

# DEAD LOGIC
# Cells that drive nothing once the endpoints have moved go, repeatedly,
# since each removal can leave its own drivers without loads. Cells that
# already drove nothing in the released layout are left alone.
proc eco_output_loads {inst} {
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  return [list $outputs $loads]
}

proc eco_idle_cells {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [eco_output_loads $inst] outputs loads
    if {$outputs > 0 && $loads == 0} {
      lappend idle [$inst getName]
    }
  }
  return $idle
}

proc eco_sweep {keep} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[dict exists $keep [$inst getName]]} {
        continue
      }
      lassign [eco_output_loads $inst] outputs loads
      if {$outputs > 0 && $loads == 0} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend ::eco_touched [[$iterm getNet] getName]
        }
      }
      lappend ::eco_removed [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# PLACEMENT
# New cells start at the centre of the released cells that they connect to,
# and legalisation moves only them: every released cell is locked.
proc eco_seed_locations {} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::eco_added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [[$peer getMaster] isBlock]} {
            continue
          }
          if {$pass == 0 && [lsearch -exact $::eco_added $peer] >= 0} {
            continue
          }
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      }
    }
  }
  foreach inst $::eco_added {
    $inst setPlacementStatus PLACED
  }
}

proc eco_lock_released {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_added $inst] >= 0} {
      continue
    }
    dict set locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $locked
}

proc eco_unlock_released {locked} {
  set block [ord::get_db_block]
  dict for {name status} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# ROUTING
# Wires of every net whose pins changed are removed, so that the router
# connects them again; all other wires stay.
proc eco_unroute_touched {} {
  set block [ord::get_db_block]
  set done {}
  foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $done]
}

# CELLS OF THE PATCH
proc eco_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

proc eco_write_cells {path start} {
  set now [eco_cell_names]
  set file [open $path w]
  dict for {name master} $now {
    if {![dict exists $start $name]} {
      puts $file "added $name $master"
    }
  }
  dict for {name master} $start {
    if {![dict exists $now $name]} {
      puts $file "removed $name"
    }
  }
  close $file
}

# Released cells are dont_touch while repair works on the patch.
proc eco_hold_released {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_added $inst] >= 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend held [$inst getName]
    $inst setDoNotTouch 1
  }
  return $held
}

proc eco_release_held {held} {
  set block [ord::get_db_block]
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}
