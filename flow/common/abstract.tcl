source flow/common/settings.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(BUILD_DIR)/place.odb
set design [[ord::get_db_block] getName]
set views $::env(BUILD_DIR)/views
file mkdir $views

# The clock port's driving cell would count into every arc of the view, so
# set_driving_cell is made a no-op while the constraints are read.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
}
