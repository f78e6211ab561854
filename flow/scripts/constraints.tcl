set ::clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# a constraint that matches nothing stops the flow
utl::teeStringBegin
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matches nothing|no valid objects).*$} $messages line]} {
  error "constraints: $line"
}

# scan_en stays free in the flow so that the paths into the scan inputs get hold repair; both sign-off modes hold it by case analysis, so its own paths are never timed there and need no repair here
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of repair; flops stay lvt
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]
