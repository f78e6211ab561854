source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/place.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# idle gate
set idle_gate [$block findInst u_idle_gate.u_gate]
if {$idle_gate eq "NULL"} {
  error "cts: the idle gate u_idle_gate.u_gate is not in the netlist"
}
set port_net [[$block findBTerm clk_core] getNet]
if {[[$idle_gate findITerm CLK] getNet] ne $port_net} {
  error "cts: the idle gate u_idle_gate.u_gate is not clocked from the clk_core port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clock pins leave the clock nets until the tree is built, since the tree builder gives macros a tree of their own that arrives about 100 ps early
set sram_roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set sram_roots [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# k-means on instance centres, seeded evenly along x, so that every copy of a gate drives one compact group
proc split_by_location {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set clusters [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set members [lindex $clusters $best]
      lappend members $point
      lset clusters $best $members
    }
    for {set k 0} {$k < $count} {incr k} {
      set members [lindex $clusters $k]
      if {[llength $members] == 0} continue
      set sum_x 0
      set sum_y 0
      foreach point $members {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lset centres $k [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
  }
  return [lmap members $clusters centre $centres {list $centre $members}]
}

# a clock gate with more registers than this is copied once per group of them, each copy placed among its registers; the copies share the enable, so there is still exactly one gate level
set largest_group 48
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] ICG*]
set gate_names [dict create]
foreach entry $gates {
  set inst [lindex $entry 1]
  if {$inst eq $idle_gate} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[centre [$iterm getInst]] $iterm]
    }
  }
  dict set gate_names [$gated_net getName] [list [$inst getName]]
  set count [expr {([llength $points] + $largest_group - 1) / $largest_group}]
  if {$count < 2} continue
  set copy 0
  foreach cluster [split_by_location $points $count] {
    lassign $cluster location members
    if {[llength $members] == 0} continue
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach point $members {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      dict lappend gate_names [$gated_net getName] [$gate getName]
    }
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    incr copy
  }
}
puts "clock gates: [llength $gates] in the netlist, [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]] after copying"

# clk_core trunk: the idle gate at the southwest pin drives a buffer at the core centre, which drives two in each half, one for the north and one for the south tap sites; one buffer for all 16 taps of a half gave them a 68 ps slew and made the tap the slowest stage
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] placed pin_x pin_y
set idle_net [[$idle_gate findITerm GCLK] getNet]
set loads [lmap iterm [$idle_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set always_on_loads [lmap iterm [$port_net getITerms] {expr {[$iterm getInst] ne $idle_gate ? $iterm : [continue]}}]
if {[llength $always_on_loads] == 0} {
  error "cts: the clk_core port clocks nothing besides the idle gate, so there is no always-on branch"
}
set trunk_nets {}

proc trunk_buffer {name master x y input_net} {
  global block db trunk_nets
  set buffer [odb::dbInst_create $block [$db findMaster $master] clock_${name}_buffer]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

# the idle gate takes the place of the trunk's first buffer as an ICGx8DC, the largest gate cell: 35 ps into 22 fF at SS, near a BUFx12f's 34.5 ps, where an ICGx4 takes 56 ps
$idle_gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
$idle_gate setLocation $pin_x [expr {$pin_y + 1000}]
$idle_gate setPlacementStatus PLACED
$idle_net setSigType CLOCK
lappend trunk_nets $idle_net
set centre_net [trunk_buffer trunk_centre BUFx24_ASAP7_75t_L \
  [expr {[$core xMin] + $core_width / 2}] [expr {[$core yMin] + $core_height / 2}] $idle_net]
set tap_sites {}
foreach half {west east} half_column {0 1} {
  foreach row {0 1} {
    set half_net [trunk_buffer trunk_${half}_$row BUFx24_ASAP7_75t_L \
      [expr {[$core xMin] + $core_width * (2 * $half_column + 1) / 4}] [expr {[$core yMin] + $core_height * (3 + 2 * $row) / 8}] $centre_net]
    foreach column {0 1} {
      set x [expr {[$core xMin] + $core_width * (4 * $half_column + 2 * $column + 1) / 8}]
      set y [expr {[$core yMin] + $core_height * (2 * $row + 1) / 4}]
      lappend tap_sites [list $x $y $half_net]
    }
  }
}

# every clock gate and free register goes to the tap site nearest to what it clocks
set site_loads [lrepeat [llength $tap_sites] {}]
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [centre [$sink getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    set x [expr {$sum_x / max(1, $count)}]
    set y [expr {$sum_y / max(1, $count)}]
  } else {
    lassign [centre $inst] x y
  }
  set best 0
  set best_distance inf
  set index 0
  foreach site $tap_sites {
    lassign $site site_x site_y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set members [lindex $site_loads $best]
  lappend members [list $x $y $iterm]
  lset site_loads $best $members
}

# each site's loads are split among tap buffers of about a dozen loads, each placed in the middle of its group; one buffer for a whole site drove 98 fF in 69 ps
# the gates sit at their tap, so that only the trunk and the gates' clock pins toggle at idle, and are sized up since they drive the first level of their tree directly
set tap_loads_limit 12
set taps {}
foreach site $tap_sites members $site_loads {
  if {[llength $members] == 0} continue
  lassign $site site_x site_y half_net
  set count [expr {([llength $members] + $tap_loads_limit - 1) / $tap_loads_limit}]
  foreach cluster [split_by_location $members $count] {
    lassign $cluster location group
    if {[llength $group] == 0} continue
    lassign $location x y
    set tap_net [trunk_buffer tap_[llength $taps] BUFx24_ASAP7_75t_L $x $y $half_net]
    lappend taps [list $x $y $tap_net]
    foreach point $group {
      set iterm [lindex $point 2]
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect $tap_net
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
      } else {
        set free_name [string map {clock_tap clock_free} [$tap_net getName]]
        if {[$block findNet $free_name] eq "NULL"} {
          trunk_buffer [string range $free_name 6 end] BUFx6f_ASAP7_75t_L $x $y $tap_net
        }
        $iterm connect [$block findNet $free_name]
      }
    }
  }
}
puts "clock taps: [llength $taps] at [llength $tap_sites] sites"

# always-on branch: a buffer beside the idle gate drives the port net's other loads, its gates where they stand among their registers and its free registers through one buffer at their centre
# the branch enters through a BUFx2, since the port's modelled driver is a BUFx2_R: a BUFx12f input there slowed the idle gate by 7 ps until balancing put its chain in front, and the target, taken before that, came out 7 ps late
set always_on_input [trunk_buffer always_on_input BUFx2_ASAP7_75t_L [expr {$pin_x + 2000}] [expr {$pin_y + 1000}] $port_net]
set always_on_net [trunk_buffer always_on BUFx12f_ASAP7_75t_L [expr {$pin_x + 2000}] [expr {$pin_y + 1000}] $always_on_input]
set free_points {}
foreach iterm $always_on_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $always_on_net
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  } else {
    lappend free_points [list {*}[centre $inst] $iterm]
  }
}
if {[llength $free_points]} {
  lassign [lindex [split_by_location $free_points 1] 0 0] x y
  set free_net [trunk_buffer free_always_on BUFx6f_ASAP7_75t_L $x $y $always_on_net]
  foreach point $free_points {
    [lindex $point 2] connect $free_net
  }
}

# the always-on loads lie together by the sample pins, about 110 um north of the pin, so a buffer among them takes the long wire; driven straight from the buffer at the pin, their gates saw about 200 ps of clock slew at SS
set tap_points {}
foreach iterm [$always_on_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tap_points [list {*}[centre [$iterm getInst]] $iterm]
  }
}
lassign [lindex [split_by_location $tap_points 1] 0 0] x y
set always_on_tap_net [trunk_buffer always_on_tap BUFx12f_ASAP7_75t_L $x $y $always_on_net]
foreach point $tap_points {
  set iterm [lindex $point 2]
  $iterm disconnect
  $iterm connect $always_on_tap_net
}
puts [format "always-on branch: %d loads, %d of them free registers, tap buffer at (%.1f, %.1f) um" \
  [llength $always_on_loads] [llength $free_points] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
global_connect
detailed_placement

# the tree builder would move each gate back among its registers, so the gates stay where the taps put them
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# the trunk and the taps take double spacing on m5 to m7 and double width on m6 and m7; m5 keeps its minimum width, since the kit's m5 rules allow no even multiple of it (M5.W.3 and the width table's 0.024, 0.12, ...), and a doubled m5 wire left the router's Rect_Only markers
create_ndr -name clock_trunk -width {M5 *1 M6:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below every clock gate and on clk_fabric; the trunk is left as drawn, and a gated net that is not listed would get no tree
set tree_nets [list clk_fabric]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $idle_gate} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# each tap's free registers get a tree below their buffer too: hung on the one buffer, the farthest of 58 saw 113 ps of clock slew at TT
foreach net [$block getNets] {
  if {[string match clock_free* [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none
report_cts

# the tree builder puts a root buffer behind every gate, a whole stage of insertion, so the gate takes over the root buffer's loads
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$root getName]]} continue
  set root_net [[$root findITerm Y] getNet]
  [$root findITerm A] disconnect
  [$root findITerm Y] disconnect
  odb::dbInst_destroy $root
  [$inst findITerm GCLK] disconnect
  odb::dbNet_destroy $gated_net
  [$inst findITerm GCLK] connect $root_net
  incr bypassed
}
puts "root buffers bypassed behind $bypassed clock gates"
detailed_placement
global_connect

# the register clock pins that a clock net reaches through the tree's buffers, stopping at clock gates other than those named in through
proc clock_sinks {net {through {}}} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [$inst getName] in $through} {
      lassign [clock_sinks [[$inst findITerm GCLK] getNet] $through] more_sinks more_gates
      lappend sinks {*}$more_sinks
      lappend gates {*}$more_gates
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [clock_sinks [[$inst findITerm Y] getNet] $through] more_sinks more_gates
      lappend sinks {*}$more_sinks
      lappend gates {*}$more_gates
    }
  }
  return [list $sinks $gates]
}

# each sram clock pin gets a buffer of its own at the pin, fed straight from the nearest copy of its unit's gate, so that it arrives with the gate's registers one leaf buffer below
set sram_buffers [dict create]
dict for {name root} $sram_roots {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $gate_names $root]} {
    error "the sram $name is clocked by $root, which no clock gate drives"
  }
  set best ""
  set best_distance inf
  foreach gate_name [dict get $gate_names $root] {
    set gate [$block findInst $gate_name]
    lassign [centre $gate] gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set feed_net [[$best findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clock_sram_buffer_[dict size $sram_buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  set sram_net [odb::dbNet_create $block clock_sram_[dict size $sram_buffers]]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  dict set sram_buffers $name [$buffer getName]
  puts [format "sram %s clocked through %s from %s, %.1f um from the gate" $name [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# branch groups: each clock gate with its registers, and the free registers of each leaf net, with the idle gate passed through
lassign [clock_sinks $port_net [list [$idle_gate getName]]] free_sinks gates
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

# always-on groups: those that the port net reaches without passing the idle gate
lassign [clock_sinks $port_net] always_on_free always_on_gates
set always_on_groups {}
foreach gate $always_on_gates {
  if {$gate ne $idle_gate} {
    lappend always_on_groups [$gate getName]
  }
}
foreach iterm $always_on_free {
  lappend always_on_groups [[$iterm getNet] getName]
}
set always_on_groups [lsort -unique $always_on_groups]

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

# a group is balanced by its registers' mean, or by its sram pin where that is later, since the sram buffer puts the pin a stage below the gate's registers
proc group_arrival {iterms} {
  set arrival [mean_arrival $iterms]
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {max($arrival, [get_property [get_pins [pin_name $iterm]] arrival_max_rise])}]
    }
  }
  return $arrival
}

set_propagated_clock [all_clocks]

# a gate with a slow first level takes the largest gate cell; the latest groups before balancing were ICGx4 gates with an 80 ps output slew
estimate_parasitics -placement
set resized {}
foreach inst [$block getInsts] {
  if {$inst eq $idle_gate || [[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_L"} continue
  if {[get_property [get_pins [pin_name [$inst findITerm GCLK]]] slew_max_rise] < 60} continue
  $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
  $inst setPlacementStatus PLACED
  lappend resized $inst
}
detailed_placement
foreach inst $resized {
  $inst setPlacementStatus FIRM
}
puts "clock gates resized for a slow first level: [llength $resized]"

# a register hung far from its leaf buffer moves to the nearest leaf buffer under its gate or one of the gate's copies, which share its enable, or failing that gets a leaf buffer of its own beside it, fed from the net above its old one so that it keeps its level; the one clock pin over signoff's 60 ps at TT in the ninth run lay 55 um below its leaf buffer and read 64 ps here at SS, where the next was 49 ps
proc tree_gate {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
estimate_parasitics -placement
set slow_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[get_property [get_pins [pin_name $iterm]] slew_max_rise] > 52} {
      lappend slow_sinks $iterm
    }
  }
}
set leaf_nets [dict create]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (![$master isSequential] || [string match ICG* [$master getName]])} {
      set leaf 0
    }
  }
  set gate [tree_gate $net]
  if {$leaf && $gate ne ""} {
    dict lappend leaf_nets [regsub {_copy[0-9]+$} [$gate getName] {}] $net
  }
}
# free registers are balanced by their own clock pins, so only gated ones are handled here
set moved_sinks 0
set slew_buffers 0
set left_sinks 0
foreach iterm $slow_sinks {
  lassign [centre [$iterm getInst]] x y
  set net [$iterm getNet]
  set gate [tree_gate $net]
  if {$gate eq "" || $gate eq $idle_gate} {
    puts "clock slew: [pin_name $iterm] is a free register, left as it is"
    incr left_sinks
    continue
  }
  set best $net
  lassign [centre [net_driver $net]] driver_x driver_y
  set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set gate_name [regsub {_copy[0-9]+$} [$gate getName] {}]
  if {[dict exists $leaf_nets $gate_name]} {
    foreach other [dict get $leaf_nets $gate_name] {
      lassign [centre [net_driver $other]] driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  } else {
    set parent_net [[[net_driver $net] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_slew_buffer_$slew_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    set slew_net [odb::dbNet_create $block clock_slew_$slew_buffers]
    $slew_net setSigType CLOCK
    [$buffer findITerm Y] connect $slew_net
    $iterm disconnect
    $iterm connect $slew_net
    incr slew_buffers
  }
}
detailed_placement
puts "clock slew: [llength $slow_sinks] register clock pins over 52 ps at SS, $moved_sinks moved to a nearer leaf buffer of their gate, $slew_buffers given a buffer, $left_sinks left"
write_db $build/cts_tree.odb

estimate_parasitics -placement
set means [dict create]
dict for {name group} $groups {
  dict set means $name [group_arrival [lindex $group 1]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach name [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 15] {
  if {[dict exists $groups $name]} {
    puts [format "latest groups before balancing: %.1f ps, %d registers, %s" [dict get $means $name] [llength [lindex [dict get $groups $name] 1]] $name]
  }
}

# the always-on branch misses the trunk, so it is first delayed as a whole by the lack of its latest group, with a chain at the pin in front of its buffer; that chain toggles at idle in place of one in front of each of its groups
set always_on_latest [tcl::mathfunc::max {*}[lmap name $always_on_groups {dict get $means $name}]]
set always_on_buffers [expr {int(($target - $always_on_latest) / 20.0)}]
for {set buffer 0} {$buffer < $always_on_buffers} {incr buffer} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins clock_always_on_buffer/A] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y + 1000) / $dbu}]] -buffer_name clock_always_on_delay_buffer -net_name clock_always_on_delay_net
}
puts [format "always-on branch: latest of %d groups at %.1f ps, %d buffers at the pin" [llength $always_on_groups] $always_on_latest $always_on_buffers]

# gated and free branches balanced to the latest group's mean arrival: an early group gets a chain of delay buffers in front, counted from below so that no group overshoots the target; the first buffer of a chain adds about 35 ps, since it also drives the wire to the gate, and each further one about 18 ps
set added [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name group} $groups {
    dict set means $name [group_arrival [lindex $group 1]]
  }
  set early 0
  dict for {name group} $groups {
    set lack [expr {$target - [dict get $means $name]}]
    if {$lack < 10} continue
    set buffers [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set count [expr {$buffers ? int($lack / 18.0) : ($lack < 35.0 ? 0 : 1 + int(($lack - 35.0) / 18.0))}]
    if {$count == 0} continue
    set roots [lmap iterm [lindex $group 0] {get_pins [pin_name $iterm]}]
    lassign [[[lindex $group 0 0] getInst] getLocation] x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $roots \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_balance_buffer -net_name clock_balance_net
    }
    dict incr added $name $count
    incr early
  }
  puts "balance round $round: target [format %.1f $target] ps, $early groups delayed"
  if {$early == 0} break
}
source $::env(FLOW_DIR)/scripts/restitch.tcl
detailed_placement
check_placement -verbose
global_connect

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
estimate_parasitics -placement

# insertion and skew at the slow corner
report_clock_latency -scenes slow -clocks {clk_core clk_fabric}
foreach clock {clk_core clk_fabric} {
  lassign [clock_sinks [[$block findBTerm $clock] getNet] [list [$idle_gate getName]]] registers gates
  foreach gate $gates {
    lappend registers {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  }
  set arrivals [lmap iterm $registers {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "%s at slow: insertion %.0f ps, skew %.0f ps over %d registers" $clock $insertion $skew [llength $arrivals]]
}
lassign [clock_sinks $port_net] always_on_registers always_on_gates
foreach gate $always_on_gates {
  if {$gate ne $idle_gate} {
    lappend always_on_registers {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  }
}
lassign [clock_sinks [[$idle_gate findITerm GCLK] getNet]] gated_registers gated_gates
foreach gate $gated_gates {
  lappend gated_registers {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
}
puts [format "clk_core at slow: always-on mean %.1f ps over %d registers, gated mean %.1f ps over %d registers" \
  [mean_arrival $always_on_registers] [llength $always_on_registers] [mean_arrival $gated_registers] [llength $gated_registers]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/cts.odb
