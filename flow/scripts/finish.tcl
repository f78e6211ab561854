source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/eco.odb

set block [ord::get_db_block]

# filler cells in every gap; decap is left out because, placed after routing, it can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

# every row is filled: the cells, taps and fillers cover exactly the rows' area
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error "finish: cells cover [expr {$cell_area * 100.0 / $row_area}]% of the rows"
}

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_db $build/final.odb
write_def $build/final.def

# the netlist leaves out cells without a timing view (taps and fillers)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
