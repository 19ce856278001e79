source flow/common/settings.tcl
source flow/common/m6_tracks.tcl
source flow/common/partition_pdn.tcl

read_db $::env(BUILD_DIR)/floorplan.odb

partition_grid

save_stage pdn
