# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_64x64}

set_thread_count 4

# LIBERTY
# Every Vt is read so that any mix chosen in synthesis links.
proc corner_libs {corner} {
  global lib_dir macro_names
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

proc read_libraries {{corner SS}} {
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
}

# Slow and fast corners in one session, for repairs that must hold at both.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {{extra_lefs {}}} {
  global tech_lef cell_lefs platform_dir macro_names
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach name $macro_names {
    read_lef $platform_dir/lef/$name.lef
  }
  foreach file $extra_lefs {
    read_lef $file
  }
}

# GRID
set site_width 0.054
set row_height 0.27
set m5_pitch 0.048
set m6_pitch 0.064

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# STAGE FILES
proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
}
