source [file dirname [info script]]/read_netlist.tcl

# the input port at the root of a pin's clock, and whether a clock gate lies on the way, through buffers, inverters and gates
proc clock_root {pin} {
  set net [pin_net $pin]
  set path {}
  set gates 0
  set found [list "" 0]
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[info exists ::clock_roots($name)]} {
      set found $::clock_roots($name)
      break
    }
    lappend path $name $gates
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} {
      set found [list [get_full_name $port] 0]
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set inst [get_cells -of_objects $drivers]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
    } elseif {[get_property $inst is_clock_gate]} {
      set inputs [get_pins -of_objects $inst -filter "direction == input && is_clock"]
      incr gates
    } else {
      break
    }
    if {[llength $inputs] != 1} break
    set net [pin_net $inputs]
  }
  lassign $found root beyond
  foreach {name passed} $path {
    set ::clock_roots($name) [list $root [expr {$beyond || $gates > $passed}]]
  }
  return [list $root [expr {$beyond || $gates > 0}]]
}

read_activity $::env(VCD)

# each flop against the root clock of its domain
set flops 0
set gated 0
set never_stopped 0
set free 0
set spares 0
set spares_gated 0
set domain_flops [dict create]
set domain_gated [dict create]
foreach flop [all_registers -cells -edge_triggered] {
  if {[get_property $flop ref_name] in $::env(MACROS)} continue
  set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $flop] has [llength $clock_pin] clock pins"
  }
  lassign [clock_root $clock_pin] root behind_gate
  if {$root eq ""} {
    error "the clock of [get_full_name $flop] comes from no input port through buffers and clock gates"
  }
  # densities carry six digits, enough to show one stopped cycle in 50,000
  set density [lindex [get_property $clock_pin activity] 0]
  set root_density [lindex [get_property [get_ports $root] activity] 0]
  incr flops
  dict incr domain_flops $root
  set spare [string match spare_* [get_full_name $flop]]
  incr spares $spare
  if {!$behind_gate} {
    if {$density != $root_density} {
      error "[get_full_name $clock_pin] toggles at $density a second with no clock gate before it, and $root at $root_density"
    }
    incr free
  } elseif {$density < $root_density} {
    incr gated
    dict incr domain_gated $root
    incr spares_gated $spare
  } else {
    incr never_stopped
  }
}
if {$flops == 0} {
  error "no flops in $::env(NETLIST)"
}

dict for {root count} $domain_flops {
  puts "domain $root: $count flops, [expr {[dict exists $domain_gated $root] ? [dict get $domain_gated $root] : 0}] stopped by a clock gate"
}
puts "$flops flops: $gated behind a clock gate that stopped, $never_stopped behind a gate that never stopped, $free on a free clock"
puts "spare flops: $spares of the $flops, $spares_gated of them behind a clock gate that stopped"
set share [expr {double($gated) / $flops}]
set verdict [expr {$share >= 0.90 ? "PASS" : "FAIL"}]
puts [format "%s gated_flops: %d of %d flops (%.1f%%) are clock-gated (at least 90%%)" $verdict $gated $flops [expr {100 * $share}]]
exit [expr {$verdict ne "PASS"}]
