# AREA RECOVERY OF THE PATCHED PARTITION (the last step of the ECO stage)
# Starts from the routed, repaired patch (flow/afd_port/eco.tcl), gives
# area back by removing hold buffers and timing repair's buffers and by
# smaller cell sizes where timing allows (flow/common/eco_recover.tcl),
# routes the nets on the changed cells again and repairs real misses, as
# the patch step does after its own routing. No cell is moved: removed
# buffers leave their place to the final stage's fill, and a smaller cell
# keeps its origin.
#   RECOVER_START   the patch step's routed database
#   RECOVER_CELLS   the list of cells that it removes, adds or resizes
#   RECOVER_OUT     the recovery's report
# Settings (run 028): a change stands if its cell's pins keep 20 ps of setup
# and 15 ps of hold slack, the hold margin that the flow's repair keeps in
# the partition; port paths are included, since the top's smallest margins
# lie outside the partitions, and timing repair's buffers may go.
set ::env(RECOVER_SETUP) 20
set ::env(RECOVER_HOLD) 15
set ::env(RECOVER_PORT_PATHS) 1
set ::env(RECOVER_BUFFERS) 1
source flow/common/settings.tcl
foreach procs $::env(PNR_PROCS) {
  source $procs
}
source flow/common/timing.tcl
source flow/common/m6_tracks.tcl
source flow/common/outline.tcl
source flow/common/routing.tcl
source flow/common/eco.tcl

read_corner_libraries {SS FF}
read_db $::env(RECOVER_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_start
set start_cells [eco_cell_names]

source flow/common/eco_recover.tcl

set block [ord::get_db_block]
foreach name $::recover_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Recovery: wires of [llength $::recover_nets] nets removed"

# A pin that the router finds no access to is shut in by the cells around
# it, not by wires: a smaller size changes where a cell's pins lie. Every
# cell within 1 um of the pin's cell that this step made smaller, the cell
# itself included, takes its released size again, and the nets on those
# cells and on the pin's cell are routed again.
proc release_pins {pins} {
  global start_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [[ord::get_db_tech] getDbUnitsPerMicron]
  set restored {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "recovery: no cell for the pin $pin"
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $reach}]
    set ly [expr {[$box yMin] - $reach}]
    set ux [expr {[$box xMax] + $reach}]
    set uy [expr {[$box yMax] + $reach}]
    set unroute [list $inst]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < $lx || [$near xMin] > $ux || [$near yMax] < $ly || [$near yMin] > $uy} {
        continue
      }
      set name [$other getName]
      if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$other getMaster] getName]} {
        $other swapMaster [$db findMaster [dict get $start_cells $name]]
        lappend restored $name
        lappend unroute $other
      }
    }
    foreach cell $unroute {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  if {$restored eq {}} {
    error "recovery: no smaller cell near the pins without access, so nothing to give back: $pins"
  }
  puts "Recovery: [llength $restored] cells near [llength $pins] pins without access take their released sizes: $restored"
  global_route
}

# The start still holds the obstructions on the top's M6 tracks, which the
# final stage takes out.
set_global_routing_layer_adjustment M2-M6 0.25
global_route
detailed_route_releasing [list -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(BUILD_DIR)/recover_drc.rpt] release_pins 3
check_m6_tracks
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_route

repair_on_extracted_wires 0 -0.01 [list -ext_model_file $extraction_rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M6]
check_m6_tracks
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing recover_repair
report_stage_cells recover_repair

# Every cell that this step removed, added or gave another size.
set now_cells [eco_cell_names]
set file [open $::env(RECOVER_CELLS) w]
dict for {name master} $start_cells {
  if {![dict exists $now_cells $name]} {
    puts $file "removed $name $master"
  } elseif {[dict get $now_cells $name] ne $master} {
    puts $file "resized $name $master [dict get $now_cells $name]"
  }
}
dict for {name master} $now_cells {
  if {![dict exists $start_cells $name]} {
    puts $file "added $name $master"
  }
}
close $file
save_stage route
