source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/eco_routed.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# antennas are only reported, since a diode would be a new cell
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
puts "eco: $antennas antenna violations"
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

# timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_corners "after the eco"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
