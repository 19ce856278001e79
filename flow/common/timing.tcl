# TIMING SET-UP
# Slow corner; the constraints bring the on-chip variation derates.
proc load_timing {} {
  global platform_dir
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  # Repairs keep to the threshold flavours that synthesis uses.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
}

proc report_stage_timing {stage} {
  set file $::env(BUILD_DIR)/$stage.timing.rpt
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "Timing %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
    $stage $worst $tns $hold $hold_tns]
}

# CELL FIGURES
# Utilization counts cells and macros over the core, without taps and
# fillers. Hold buffers are the cells that hold repair names hold*.
proc report_stage_cells {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macros 0.0
  set slvt 0
  set holds 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts [format "Cells %s: %d cells, %.1f um2, macros %.1f um2, utilization %.1f %%" \
    $stage $cells $area $macros [expr {100.0 * ($area + $macros) / $core_area}]]
  puts [format "Cells %s: SLVT %d (%.2f %% of cells), hold buffers %d, %.1f um2 (%.2f %% of cell area)" \
    $stage $slvt [expr {100.0 * $slvt / $cells}] $holds $hold_area [expr {100.0 * $hold_area / $area}]]
}
