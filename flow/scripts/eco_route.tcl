source $::env(FLOW_DIR)/scripts/libraries.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# nets whose kept pins lost their access points beside new cells (DRT-1231 in an earlier attempt) lose their wires too and follow their guides again; the file holds the words of those messages, and each message must name a net, a pin or a cell
proc access_nets {word} {
  set block [ord::get_db_block]
  set net [$block findNet $word]
  if {$net ne "NULL"} {
    return [list $net]
  }
  set split [string last / $word]
  if {$split > 0} {
    set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [list [$iterm getNet]]
      }
    }
  }
  set inst [$block findInst $word]
  if {$inst ne "NULL"} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }
  return {}
}
set extra 0
if {[file exists $build/${stage}_access.txt]} {
  set access [open $build/${stage}_access.txt]
  foreach message [split [string trim [read $access]] \n] {
    set nets {}
    foreach word [regexp -all -inline {[^\s()',]+} $message] {
      lappend nets {*}[access_nets [string trimright $word .:]]
    }
    if {![llength $nets]} {
      error "eco route: no net, pin or cell in '$message'"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr extra
      }
    }
  }
  close $access
}
puts "eco route: $extra more wires removed for pin access"

# detailed route of the nets without wires, around the kept ones; a round that changed nothing keeps every wire as it is
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
set route_arguments [list -output_drc $build/${stage}_drc.rpt -verbose 1]
set to_route [llength [unrouted_nets]]
puts "eco route: $to_route nets to route"
if {$to_route} {
  detailed_route {*}$route_arguments
}

# antennas, with one more detailed route for any repair
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
set antennas [check_antennas -report_file $build/${stage}_antennas.rpt]
puts "eco route: $antennas antenna violations"
if {$to_route} {
  puts "eco route: [drt::detailed_route_num_drvs] drc markers after detailed route"
}

# every signal net with two pins or more carries a wire
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
report_design_area

write_db $build/$stage.odb

# parasitics of the final wires, extracted once the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
report_corners "after the $stage"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
