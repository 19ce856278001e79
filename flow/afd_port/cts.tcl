source flow/common/settings.tcl
source flow/common/timing.tcl
source flow/common/hold.tcl
source flow/common/clock.tcl

read_corner_libraries {SS FF}
read_db $::env(BUILD_DIR)/place.odb
load_timing
set_routing_layers -signal M2-M6 -clock M4-M6

# The clock tree is routed on M4 to M6; M5 is nearer its resistance than
# the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# CLOCK TREE
# Budget: 200 ps of insertion delay inside the partition at SS, with the
# SRAM clock pins on the register tree.
set macro_clocks [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50
attach_macro_clocks $macro_clocks clk
set ::clock_tree_built 1
estimate_parasitics -placement
pad_clock_root clk 200 SS BUFx12f_ASAP7_75t_L
detailed_placement

# BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_macro_clock_arrival {SS FF}
report_stage_timing cts_tree

# REPAIR
# Hold keeps 15 ps in hand at both corners: flat timing reads hold inside a
# block about 5 ps worse than the block alone, and routing moves it too.
repair_timing -setup -setup_margin 10
repair_hold 15
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_stage_timing cts
report_stage_cells cts

save_stage cts
