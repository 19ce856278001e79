source flow/common/settings.tcl

read_physical
foreach prefix $::env(BLOCKS) {
  if {[file exists $prefix.lef]} {
    read_lef $prefix.lef
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $::env(BUILD_DIR)/$stage.def
set design [[ord::get_db_block] getName]

# rails and the top's mesh hidden, so that the cells show
set hidden {}
foreach layer {M1 M2 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(BUILD_DIR)/${design}_$stage.png
