set level [lindex $argv 0]
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, since the first library sets the time unit (ps). The macros' ns views follow.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_slang -top $level {*}$::env(SYNTH_RTL)

# RESETS
set_reset_inputs $::env(SYNTH_RESETS)

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off comparison with the RTL
# pairs them one to one. Constant and duplicate registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# XOR NETWORKS
# The hash matrices are written bit by bit, and rebuilding them as parity trees keeps them inside one stage.
set_design_rules -rebuild $::env(SYNTH_REBUILD)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_worst_slack -max > $out/slack.rpt
write_register_record $out/registers.tsv
write_netlist $out/$level.v
