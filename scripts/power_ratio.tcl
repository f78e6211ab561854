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

# leakage by threshold flavour, from the name suffix of each standard cell
set flavours {R RVT L LVT SL SLVT}
foreach {suffix flavour} $flavours {
  set leakage($flavour) 0.0
  set count($flavour) 0
}
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [get_property $inst ref_name] in $::env(MACROS)} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> suffix]} {
    error "[get_full_name $inst] is a [get_property $inst ref_name], which has no flavour suffix"
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching cell_leakage total
  set flavour [dict get $flavours $suffix]
  set leakage($flavour) [expr {$leakage($flavour) + $cell_leakage}]
  incr count($flavour)
  set dynamic([get_full_name $inst]) [expr {$internal + $switching}]
}
foreach {suffix flavour} $flavours {
  puts [format "leakage_mw %s %.4f cells %d" $flavour [expr {1e3 * $leakage($flavour)}] $count($flavour)]
}

# dynamic power by clock stage: the cells that a clock reaches, walked from each clock port through buffers and gates
proc clock_stage {name} {
  if {[regexp {^clock_trunk_} $name]} { return trunk }
  if {[regexp {^clock_tap_} $name]} { return taps }
  return ""
}
set stage_of [dict create]
set pending {}
lappend pending [list [get_nets clk_core] free_tree] [list [get_nets clk_fabric] fabric]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net stage
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $stage_of $name]} continue
    set reference [get_property $inst ref_name]
    if {$stage eq "fabric"} {
      dict set stage_of $name fabric
      if {[regexp {^(BUF|INV|ICG)} $reference]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          if {[pin_net $output] ne ""} {
            lappend pending [list [pin_net $output] fabric]
          }
        }
      }
    } elseif {[string match ICG* $reference]} {
      dict set stage_of $name gate_pins
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[pin_net $output] ne ""} {
          lappend pending [list [pin_net $output] below_gates]
        }
      }
    } elseif {[regexp {^(BUF|INV|HB)} $reference]} {
      set own [clock_stage $name]
      dict set stage_of $name [expr {$own ne "" ? $own : $stage}]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[pin_net $output] ne ""} {
          lappend pending [list [pin_net $output] [expr {$own ne "" ? "free_tree" : $stage}]]
        }
      }
    } elseif {$stage eq "free_tree"} {
      dict set stage_of $name ungated_flops
    } else {
      dict set stage_of $name below_gates
    }
  }
}
foreach stage {trunk taps free_tree ungated_flops gate_pins below_gates fabric logic} {
  set stage_power($stage) 0.0
}
foreach {name power} [array get dynamic] {
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "logic"}]
  set stage_power($stage) [expr {$stage_power($stage) + $power}]
}
foreach stage {trunk taps free_tree ungated_flops gate_pins below_gates fabric logic} {
  puts [format "dynamic_mw %s %.4f" $stage [expr {1e3 * $stage_power($stage)}]]
}
