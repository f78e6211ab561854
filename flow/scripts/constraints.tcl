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

# the reset pins keep their hold check in the flow: the functional constraints drop it, since each pin meets a synchronizer, but the shift constraints time each pin at a minimum delay of 0 against its domain's clock, and the flow repairs only the functional constraints; with test_mode held low the only such path is the pin to its synchronizer's first stage, which the shift mode checks too (-17.8 ps at SS in signoff's timing of the fourth run)
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_fabric_n}]

# wire estimates; the platform's layer values read 10 to 13% less capacitance on long nets than this block's extraction, and about half again the resistance on m2, so global-route estimates use values fitted to the extracted routed block (runs/estimate_correlation.rst)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance capacitance} {
  M2 0.0297 0.190
  M3 0.0313 0.174
  M4 0.0180 0.191
  M5 0.0190 0.193
  M6 0.0119 0.150
  M7 0.0125 0.187
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} {V1 0.0175 V2 0.0177 V3 0.0178 V4 0.0122 V5 0.0121 V6 0.0086} {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -clock -layer M5

# cells kept out of repair; flops stay lvt
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]
