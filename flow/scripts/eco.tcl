source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}

set block [ord::get_db_block]

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

report_corners "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and connections as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [net_pins $net]
}

# repair on the extracted parasitics; the nets that repair changes are estimated from their global routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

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

# wires of every net whose pins changed or moved are rebuilt
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# detailed route; a pin that finds no access point beside the kept wires stops it (DRT-1231), so that pin's net loses its wires too and the route is run again
set route_arguments [list -output_drc $build/eco_drc.rpt -verbose 1]
for {set attempt 1} {[catch {detailed_route {*}$route_arguments} message]} {incr attempt} {
  if {$attempt == 4 || ![regexp {DRT-1231.*No access point for (\S+)/([^/\s]+) } $message -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access point for $inst_name/$pin_name, so [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
