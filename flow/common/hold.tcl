# HOLD REPAIR
# The top's input ports need 50 to 80 ps each at FF, since their early budget
# is 0 against the registers' mean arrival, and afd_fair's scan inputs between
# banks behind different clock gates need as much. afd_port's inputs, which may
# come 40 ps early, and its SRAM pins take most of its hold repair. The kit's
# HB delay cells give about 1.7 times the delay of BUFx2 per unit area there.
# The dont-use list bars them only among the fractional-drive cells, so they
# are freed for hold repair alone and barred again after it.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
