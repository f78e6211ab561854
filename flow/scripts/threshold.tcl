# threshold voltages in repair
# an slvt cell leaks about 3.5 times an lvt one and fifty times an rvt one at SS and 100 C, so setup repair works in rvt and lvt before it may take slvt, and hold buffers are rvt
set kept_cells [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]

proc repair_setup {args} {
  set_dont_use $::slvt_cells
  repair_timing -setup {*}$args
  unset_dont_use $::slvt_cells
  set_dont_use $::kept_cells
  repair_timing -setup {*}$args
}

proc repair_hold {args} {
  set_dont_use $::fast_buffers
  repair_timing -hold {*}$args
  unset_dont_use $::fast_buffers
  set_dont_use $::kept_cells
}
