source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/repair.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/threshold.tcl

set block [ord::get_db_block]

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# routing layers; clock nets stay on m5 to m7, since the trunk otherwise ran mostly on m4 at minimum width
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route, which stops on any overflow once the congestion report is written
pin_access
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# repair with global route parasitics; in the first make signoff run the detailed route took setup from -22.9 to -56.6 ps and fast-corner hold to -3.7 ps, and legalizing the repair itself cost about 15 ps of setup, so the margins cover that
repair_design -slew_margin 20 -cap_margin 20
repair_setup -setup_margin 30 -repair_tns 100
repair_hold -hold_margin 24
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners "global route, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antennas before detailed route; the kit's LEF has no antenna rules, so both find nothing today
repair_antennas -iterations 5
check_antennas -report_file $build/route_antennas_global.rpt

# detailed route
set route_arguments [list -output_drc $build/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas after detailed route, with one more detailed route for any repair
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "route: $antennas antenna violations"
puts "route: [drt::detailed_route_num_drvs] drc markers after detailed route"

# every signal net with two pins or more carries a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
report_design_area

write_db $build/route.odb

# routed parasitics, extracted only once the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
report_corners "routed"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
