source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/cts.odb

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/threshold.tcl
estimate_parasitics -placement

proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "after the tree"

# setup, then hold at both corners
repair_setup -repair_tns 100

# hold is repaired 16 ps beyond the uncertainty, because routing and extraction take a few ps of it and the hand-off keeps 10 ps for the flat view at the top and for metal-only changes
repair_hold -hold_margin 16

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_corners "repaired"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/repair.odb
