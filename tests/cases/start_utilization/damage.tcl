read_db $::env(BUILD_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the core grown by two 2.16 um steps in height and three in width, as a stale outline from a larger netlist would be
set core [$block getCoreArea]
set grown [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMax] + round(6.48 * $dbu)}] [expr {[$core yMax] + round(4.32 * $dbu)}]]
$block setCoreArea $grown

write_db $::env(BUILD_DIR)/start_utilization_damaged.odb
