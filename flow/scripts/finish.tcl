source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/$::env(FINISH_FROM).odb

# filler cells of each threshold voltage, which fill every gap in every row or stop on one they cannot fill (DPL-0002); decap is left out because, placed after routing, it can break spacing to the wires
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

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
