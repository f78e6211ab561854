source $::env(FLOW_DIR)/scripts/libraries.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_db $build/$from.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/threshold.tcl

# global route estimates come first, so that the nets that repair changes are estimated from their global routes; the extracted parasitics then replace them on every routed net
# the later rounds estimate from placement, because a net that the first round rerouted kept guides that miss one of its pins, which stopped repair_design (RSZ-0074)
if {$stage ne "eco"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/$from.spef
}

set block [ord::get_db_block]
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

# the clock tree keeps its cells and wires
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [sta::find_net [$net getName]]
  }
}
set_dont_touch $clock_nets
puts "eco: [llength $clock_nets] clock nets kept as routed"

# cells and connections as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# a change of flavour alone keeps the layout, so cells are compared without it
proc cell_layout {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
  return $layout
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [cell_layout $inst] [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# leakage recovery: logic cells are neither registers, clock gates, ties nor spares, and have no pin on a clock net
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|R|SL)$} $master]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $inst
    }
  }
  return $cells
}

# a swap through odb drops the parasitics of the cell's nets, and the timer would fall back to wire load models, so they are estimated again at once
proc set_flavour {inst flavour} {
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem current
  if {$current eq $flavour} {
    return
  }
  $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Liberty's max_transition is 320 ps at every output of the kit's cells, and a slower flavour must keep 10% of it, as repair_design does
proc output_slew {inst} {
  set slew 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  return $slew
}
set ::recovery_slew_ceiling [expr {0.9 * 320}]

# each slvt cell, then each lvt cell, takes the next slower flavour where the setup slack at its output stays above the margin and its output slew under the ceiling; a slower cell only adds hold slack
# a cell on no timed path keeps its flavour, since its slew is judged only on the swap's estimate: the tie-driven buffer of a constant output port read under the ceiling there and 338 ps on the extraction
# cells go in batches from the largest slack down, because the timer then updates once a batch rather than once a cell, and a batch's cells that fall below the margin go back
proc recover_leakage {margin} {
  set cells [logic_cells]
  foreach {from to} {SL L L R} {
    set moved 0
    foreach floor [list 320 160 80 40 $margin] {
      set batch {}
      foreach inst $cells {
        set slack [output_slack $inst]
        if {[string match *_ASAP7_75t_$from [[$inst getMaster] getName]] && $slack >= $floor && $slack < 1e29} {
          lappend batch $inst
        }
      }
      foreach inst $batch {
        set_flavour $inst $to
      }
      set missed {}
      foreach inst $batch {
        if {[output_slack $inst] < $margin || [output_slew $inst] > $::recovery_slew_ceiling} {
          lappend missed $inst
        }
      }
      foreach inst $missed {
        set_flavour $inst $from
      }
      incr moved [expr {[llength $batch] - [llength $missed]}]
    }
    puts "leakage recovery: $moved cells from $from to $to"
  }
}


# repair on the extracted parasitics; only the nets that repair touches are routed again, so the margins stay small
global_route -start_incremental

# margins above the hand-off goals of 10 ps of setup and hold, since the last repair at 8 ps of hold margin came out about 3 ps lower on the next extraction
set hold_goal 10
set hold_margin 16
set setup_margin 16

# endpoints under the hold goal on the extraction get a buffer before their pin first, where setup has room; repair estimates each net that it tries, and an undone try left an sram enable reading as met that the extraction still had at -0.5 ps at FF
# insert_buffer needs the placer's grid, which check_placement reads
check_placement
set buffered 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_goal] {
  set pin [$path_end pin]
  if {[get_property $pin slack_max] < 100} continue
  incr buffered
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name ${stage}_hold_$buffered -net_name ${stage}_hold_net_$buffered
}
puts "eco: $buffered hold misses on the extraction given a buffer before their pin"

repair_design -slew_margin 10 -cap_margin 10
repair_setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin

# leakage recovery after the first round's repair, so that the second round repairs what it leaves on a fresh extraction; a repair after swaps in the same session stops on an inconsistent parasitics state (EST-0104)
# on release 1.0's routed database it moved 12,430 cells from SLVT to LVT and 12,204 from LVT to RVT in about 4 minutes, which took leakage at SS from 1.340 to 0.633 mW and left, on the same extraction, one endpoint at -8.4 ps and eight slew misses of under 6 ps
if {$stage eq "eco"} {
  recover_leakage $setup_margin
}

# only new and resized cells are legalized, and every other cell is locked meanwhile
set changed_cells {}
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [cell_layout $inst]} {
    lappend changed_cells $inst
    continue
  }
  if {[lindex [dict get $routed_cells $name] 3] ne [[$inst getMaster] getName]} {
    incr flavours
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [llength $changed_cells] new or resized cells, $flavours cells of another flavour in place"

# a net is routed again when it is new, its pins changed, or one of its cells is new, resized or moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 2] ne [$inst getLocation]} {
    lappend changed_cells $inst
    incr moved
  }
}
puts "eco: $moved cells moved by legalization"
set reroute [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
# a resized or moved register takes its leaf clock net along, and no other clock net may change
set destroyed 0
set clock_reroute {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $changed_cells [$iterm getInst]] >= 0} {
        error "eco: clock driver [[$iterm getInst] getName] changed"
      }
    }
    lappend clock_reroute $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $reroute] nets to route again, $destroyed wires removed, [llength $clock_reroute] of them leaf clock nets"

# guides for the changed nets only; the kept nets keep theirs
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

# the trunk's double width on m6 and m7 left short pieces whose ends are twice the minimum width, which the kit forbids (M6.W.3 and M7.W.3), so the trunk's wires are routed again on their guides at minimum width, keeping the double spacing
set wide_rule [$block findNonDefaultRule clock_trunk]
if {$wide_rule ne "NULL" && [$block findNonDefaultRule clock_trunk_single] eq "NULL"} {
  create_ndr -name clock_trunk_single -width {M5:M7 *1} -spacing {M5:M7 *2}
}
set narrowed 0
foreach net [$block getNets] {
  if {$wide_rule eq "NULL" || [$net getNonDefaultRule] ne $wide_rule} continue
  assign_ndr -ndr clock_trunk_single -net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set reroute [$net getName] 1
  incr narrowed
}
puts "eco: $narrowed trunk nets routed again at minimum width"

set reroute_file [open $build/${stage}_nets.txt w]
puts $reroute_file [join [lsort [dict keys $reroute]] \n]
close $reroute_file

write_db $build/${stage}_placed.odb
