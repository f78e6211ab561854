source [file dirname [info script]]/read_netlist.tcl

# parasitics
sta::redirect_string_begin
read_spef $::env(SPEF)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*not found.*$} $messages line]} {
  error "the parasitics do not fit the netlist: $line"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match *pins:* $name]} continue
  # an input port is named bare
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [pin_net $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set driver [get_ports $name]
    set net [get_nets -quiet $name]
  } else {
    error "cannot read the parasitic annotation line '$line'"
  }
  # a driver with nothing on its net (a dummy clock load, an unread input) has no wire to extract
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "the net of [get_full_name $driver] has no parasitics"
  }
}

# activity of the run
read_activity $::env(VCD)

# power by group
sta::redirect_string_begin
report_power -digits 6 -format json
set report [sta::redirect_string_end]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.0-9eE\]+)" $report -> watts($group)]} {
    error "report_power gives no total for $group"
  }
}

# the macro group must be exactly the srams, so that the rest is the standard cells
set sram_watts 0.0
foreach macro $::env(MACROS) {
  foreach inst [get_cells -quiet -filter "ref_name == $macro" *] {
    set sram_watts [expr {$sram_watts + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
}
if {abs($sram_watts - $watts(Macro)) > 1e-3 * $watts(Total)} {
  error "report_power counts [format %.4g $watts(Macro)] W as macros, and the srams draw [format %.4g $sram_watts] W"
}
set cells [expr {$watts(Sequential) + $watts(Combinational) + $watts(Clock)}]
if {$cells <= 0.0} {
  error "no standard cell power"
}
puts [format "standard_cells_mw %.4f flops %.4f other_cells %.4f srams_left_out %.4f" [expr {1e3 * $cells}] \
  [expr {1e3 * $watts(Sequential)}] [expr {1e3 * ($watts(Combinational) + $watts(Clock))}] [expr {1e3 * $watts(Macro)}]]
