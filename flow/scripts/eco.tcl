source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl

# global route estimates come first, so that the nets that repair changes are estimated from their global routes; the extracted parasitics then replace them on every routed net
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}

set block [ord::get_db_block]

# the route stage's layers, so that the rerouted clock nets stay on m5 to m7
set_routing_layers -signal M2-M7 -clock M5-M7

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

report_corners "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair on the extracted parasitics; the reroute of every wire below moves the worst paths again (repaired to +10 ps, setup came back at -23 ps and hold at FF at -10 ps, with 107 slews over), so the margins cover that
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_timing -hold -hold_margin 25

# only new and resized cells are legalized, and every other cell is locked meanwhile
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
dict for {name cell} $routed_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $cell 1]
  }
}
global_connect
puts "eco: [llength $changed_cells] new or resized cells"

# every wire is rebuilt; a detailed route that kept the unchanged wires stopped on kept pins that had lost their access points beside the new cells (DRT-1231), and its rerun in the same session was left with 423 markers that a fresh session did not see
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the incremental global route left overflow around 851 new cells (GRT-0116), so the guides are made again in a full global route, which stops on any overflow
global_route -congestion_report_file $build/eco_congestion.rpt -verbose
set route_arguments [list -output_drc $build/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas, with one more detailed route for any repair
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
puts "eco: $antennas antenna violations"
puts "eco: [drt::detailed_route_num_drvs] drc markers after detailed route"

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
  error "eco: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
report_design_area

write_db $build/eco.odb

# parasitics of the final wires, extracted once the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corners "after the eco"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
