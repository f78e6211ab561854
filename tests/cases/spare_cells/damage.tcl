read_db $::env(BUILD_DIR)/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# spares of one role in name order
proc spares {role} {
  set block [ord::get_db_block]
  set names [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_$role [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {[llength $names] == 0} {
    error "spare_cells damage: no spare of role $role"
  }
  return [lmap name $names {$block findInst $name}]
}

# dont_touch is lifted around each change and set again, so that only the change itself shows
proc untouched {inst script} {
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch 1
}

# one spare gone, its tie net kept as it was
set removed [lindex [spares xor2] 0]
set removed_name [$removed getName]
set tie [[$removed findITerm A] getNet]
$removed setDoNotTouch 0
untouched $tie {odb::dbInst_destroy $removed}

# one nand2 resized and one inverter made slvt
set nand [lindex [spares nand2_0] 0]
untouched $nand {$nand swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]}
set inverter [lindex [spares inv_0] 0]
untouched $inverter {$inverter swapMaster [$db findMaster INVx1_ASAP7_75t_SL]}

# one spare output driving a new load
set driver [lindex [spares buf] 0]
set net [odb::dbNet_create $block damage_net]
untouched $driver {[$driver findITerm Y] connect $net}
set load [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] damage_load]
$load setLocation {*}[$driver getLocation]
$load setPlacementStatus PLACED
[$load findITerm A] connect $net

# one clk_core spare flop moved below a group gate
set flop ""
foreach inst [spares flop] {
  if {[[odb::dbStringProperty_find $inst scan_domain] getValue] eq "clk_core"} {
    set flop $inst
    break
  }
}
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne "u_idle_gate.u_gate" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
if {$flop eq "" || $gate eq ""} {
  error "spare_cells damage: no clk_core spare flop or no group gate"
}
# the routed clock nets are dont_touch from the eco rounds on
set clock [$flop findITerm CLK]
set gated [[$gate findITerm GCLK] getNet]
[$clock getNet] setDoNotTouch 0
$gated setDoNotTouch 0
$clock disconnect
$clock connect $gated
puts "spare_cells damage: removed $removed_name, resized [$nand getName], slvt [$inverter getName], load on [$driver getName], [$flop getName] below [$gate getName]"

write_db $::env(BUILD_DIR)/spare_cells_damaged.odb
