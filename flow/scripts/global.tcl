source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/scan.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -density 0.62 -pad_left 1 -pad_right 1 -skip_io

# spare clusters join before the chains are stitched, so that their flops take their place in the walk
source $::env(FLOW_DIR)/scripts/spares.tcl

# scan chains in placement order: flops are walked in serpentine bands, clk_fabric flops make chain 0 and the clk_core walk is cut into chains 1 to 7
set band [expr {round(5.4 * $dbu)}]
set flops [dict create clk_fabric {} clk_core {}]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL" || [$property getValue] eq "none"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops [$property getValue] [list $row $key $inst]
}
set walk_fabric [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops clk_fabric]]] {lindex $entry 2}]
set walk_core [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops clk_core]]] {lindex $entry 2}]
set chains [list $walk_fabric]
set count [llength $walk_core]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $walk_core [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}

set tie_nets {}
foreach chain_flops $chains chain {0 1 2 3 4 5 6 7} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $chain_flops {
    [$inst findITerm SI] connect $net
    odb::dbIntProperty_create $inst scan_chain $chain
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
  }
  $scan_out connect $net
  puts "scan: chain $chain holds [llength $chain_flops] flops"
}

# the tie cells that held scan_out low go once they drive nothing, in name order, since the order of removal sets the object ids that detailed routing later follows
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# every endpoint is constrained, with scan_en held as in the functional mode
set_case_analysis 0 [get_ports scan_en]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
unset_case_analysis [get_ports scan_en]
if {[regexp -line {^.*(unconstrained|missing|no clock|loop).*$} $messages line]} {
  error "global: $line"
}

# macros lie inside the core on the pin grid and overlap nothing
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "global: macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global: macro $name leaves the core"
  }
  if {[$box yMin] % round(0.048 * $dbu)} {
    error "global: macro $name is off the m4 pin grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "global: macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin is on its net, and each net reaches the block's pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "global: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# the cells reach the rails only once legalized, so the grid itself is checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/global.odb
