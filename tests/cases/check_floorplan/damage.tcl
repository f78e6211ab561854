read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a leaf sram turned back to R0, so its pins face west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# a sample pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {s_axis_tdata[0]} -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.216} -force_to_die_boundary

# a flop of chain 3 also hung on scan_in[3], so the chain forks
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_chain]
  if {$property ne "NULL" && [$property getValue] == 3} {
    [$inst findITerm SI] connect [[$block findBTerm {scan_in[3]}] getNet]
    break
  }
}

# a cell dropped into the halo beside the coefficient sram
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMin]
    break
  }
}

# the soft blockages over the channels removed
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# the coefficient sram moved up under the north engine copy, which leaves a narrow channel with no blockage
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set coefficients $inst
  }
}
set box [$coefficients getBBox]
set north_copy_bottom [$die yMax]
foreach inst [$block getInsts] {
  set copy [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$copy xMin] < [$box xMax] && [$copy xMax] > [$box xMin]
      && [$copy yMin] > [$box yMax] && [$copy yMin] < $north_copy_bottom} {
    set north_copy_bottom [$copy yMin]
  }
}
$coefficients setPlacementStatus PLACED
$coefficients setLocation [$box xMin] [expr {$north_copy_bottom - round(10.0 * $dbu) - ([$box yMax] - [$box yMin])}]
$coefficients setPlacementStatus FIRM

write_db $::env(BUILD_DIR)/damaged.odb
