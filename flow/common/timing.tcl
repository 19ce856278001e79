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
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  puts [format "Timing %s: WNS %.1f ps, TNS %.1f ps" $stage $worst $tns]
}
