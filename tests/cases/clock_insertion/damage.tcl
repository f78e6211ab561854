read_db $::env(BUILD_DIR)/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]

# three buffers in front of the clock pin of input sram a, as a branch left out of balancing would be
set sram [$block findInst u_input_buffer.u_input_a/u_macro]
if {$sram eq "NULL"} {
  error "damage: no input sram a"
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$sram getLocation] x y
for {set i 0} {$i < 3} {incr i} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] clock_damage_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_damage_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_db $::env(BUILD_DIR)/clock_insertion_damaged.odb
