source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/global.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers; buffer_ports passes over inputs held by case analysis, so those get one of their own
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  if {[$bterm getName] in {clk_core clk_fabric}} continue
  set loads [$net getITerms]
  # an unread input keeps no buffer: one would drive nothing, and its bracketed name would not match the extracted parasitics
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name input_buffer_[$bterm getName] -net_name [$bterm getName]_buffered
}

# electrical repair and ties; test_mode is freed meanwhile, because repair passes over a net held constant, and its long net broke the slew limit at TT
# the margin leaves room for the routed wires, since an SDFHx1 output already reaches 307 ps of its 320 ps slew limit at 24 fF
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# setup repair with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup -repair_tns 0

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing before the tree
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/place.odb
