read_db $::env(BUILD_DIR)/global.odb
set block [ord::get_db_block]

# every spare cell twice, the copy unplaced, so that the spares count double
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
  odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy
}
puts "start_utilization damage: [llength $spares] spare cells copied"

write_db $::env(BUILD_DIR)/start_utilization_spares_damaged.odb
