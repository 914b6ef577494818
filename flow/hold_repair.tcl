# Hold repair with SLVT buffers
# Hold buffers are SLVT, whose delay grows less from FF to SS than RVT's
# (1.6 against 1.9 to 2.2 times), so that a hold fix at FF costs less setup
# at SS. That matters where the windows are narrow: the lane's bank ports,
# and the top's phase outputs, whose divider flops are clocked 550 ps
# ahead of the port budgets' reference.

proc repair_hold {margin} {
  set others [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin
  unset_dont_use $others
}
