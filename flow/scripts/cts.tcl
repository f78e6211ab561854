source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/place.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# clk_core trunk: an lvt buffer at the southwest pin drives the wire to a second one at the die centre, which takes every clk_core load
set die [$block getDieArea]
set port_net [[$block findBTerm clk_core] getNet]
lassign [[$block findBTerm clk_core] getFirstPinLocation] pin_x pin_y
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set loads [$port_net getITerms]
set net $port_net
set trunk_nets [list clk_core]
foreach step {1 2} x [list $pin_x $centre_x] y [list [expr {$pin_y + 1000}] $centre_y] {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clock_trunk_buffer_$step]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_$step]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets clock_trunk_$step
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
global_connect
detailed_placement
foreach step {1 2} {
  [$block findInst clock_trunk_buffer_$step] setPlacementStatus FIRM
}

# the trunk takes double width and spacing on m5 to m7
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# trees below the trunk tap, below every clock gate and on clk_fabric; a gated net that is not listed would get no tree
set tree_nets [list clock_trunk_2 clk_fabric]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none
report_cts
detailed_placement
global_connect

# the register clock pins that a clock net reaches through the tree's buffers, stopping at clock gates
proc clock_sinks {net} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [clock_sinks [[$inst findITerm Y] getNet]] more_sinks more_gates
      lappend sinks {*}$more_sinks
      lappend gates {*}$more_gates
    }
  }
  return [list $sinks $gates]
}

# branch groups: each clock gate with its registers, and the free registers of each leaf net of the trunk's tree
lassign [clock_sinks [$block findNet clock_trunk_2]] free_sinks gates
set groups [dict create]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  dict set groups [$gate getName] [list [list $clock_pin] [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]]
}
set free [dict create]
foreach iterm $free_sinks {
  dict lappend free [[$iterm getNet] getName] $iterm
}
dict for {net iterms} $free {
  dict set groups $net [list $iterms $iterms]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set_propagated_clock [all_clocks]

# gated and free branches balanced to the latest group's mean arrival: an early group gets a chain of delay buffers in front, sized from below by what each buffer has added so far, so that no group overshoots
set dbu [$block getDbUnitsPerMicron]
set added [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name group} $groups {
    dict set means $name [mean_arrival [lindex $group 1]]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set start $means
  }
  set early 0
  dict for {name group} $groups {
    set lack [expr {$target - [dict get $means $name]}]
    if {$lack < 10} continue
    set buffers [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set delay [expr {$buffers ? max(5.0, ([dict get $means $name] - [dict get $start $name]) / $buffers) : 25.0}]
    set count [expr {max(1, int(0.8 * $lack / $delay))}]
    set roots [lmap iterm [lindex $group 0] {get_pins [pin_name $iterm]}]
    lassign [[[lindex $group 0 0] getInst] getLocation] x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $roots \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_balance -net_name clock_balance
    }
    dict incr added $name $count
    incr early
  }
  puts "balance round $round: target [format %.1f $target] ps, $early groups delayed"
  if {$early == 0} break
}
detailed_placement
check_placement -verbose
global_connect

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
estimate_parasitics -placement

# insertion and skew at the slow corner
report_clock_latency -scenes slow -clocks {clk_core clk_fabric}
foreach clock {clk_core clk_fabric} root {clock_trunk_2 clk_fabric} {
  lassign [clock_sinks [$block findNet $root]] registers gates
  foreach gate $gates {
    lappend registers {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  }
  set arrivals [lmap iterm $registers {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "%s at slow: insertion %.0f ps, skew %.0f ps over %d registers" $clock $insertion $skew [llength $arrivals]]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/cts.odb
