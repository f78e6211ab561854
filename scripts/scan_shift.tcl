source [file dirname [info script]]/read_netlist.tcl

# the scan inputs and output ports that a net reaches through buffers and inverters, with the inversions on the way
proc scan_loads {net inversions} {
  set loads {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output && name =~ scan_out*"] {
    lappend loads [list port [get_full_name $port] $inversions]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set next [pin_net [get_pins -of_objects $inst -filter "direction == output"]]
      if {$next ne ""} {
        lappend loads {*}[scan_loads $next [expr {$inversions + [get_property $inst is_inverter]}]]
      }
    } elseif {[get_property $pin name] eq "SI"} {
      lappend loads [list flop $inst $inversions]
    }
  }
  return $loads
}

# each chain from its scan input to the port that it reaches
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [get_nets -quiet "scan_in\[$chain\]"]
  if {$net eq ""} {
    error "no net on scan_in\[$chain\]"
  }
  set from "scan_in\[$chain\]"
  set inversions 0
  set length 0
  while {1} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      error "chain $chain reaches [llength $loads] scan inputs or ports from $from"
    }
    lassign [lindex $loads 0] kind load inversions
    if {$kind eq "port"} {
      break
    }
    set name [get_full_name $load]
    if {[info exists member($name)]} {
      error "chain $chain comes back to $name"
    }
    set member($name) $chain
    incr length
    set output [get_pins -of_objects $load -filter "direction == output"]
    if {[llength $output] != 1 || [get_property $output name] ni {Q QN}} {
      error "$name ([get_property $load ref_name]) has no single Q or QN output"
    }
    if {[get_property $output name] eq "QN"} {
      incr inversions
    }
    set net [pin_net $output]
    set from $name
  }
  if {$load ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $load"
  }
  puts "chain $chain length $length inversions $inversions"
  lappend lengths $length
}

# chains 1 to 7 hold the clk_core flops and are balanced
set core [lrange $lengths 1 end]
if {[tcl::mathfunc::min {*}$core] == 0} {
  error "a clk_core chain holds no flop"
}
set balance [expr {double([tcl::mathfunc::max {*}$core]) / [tcl::mathfunc::min {*}$core]}]
puts [format "%s scan_shift/balance: clk_core chains of %d to %d flops, ratio %.3f (at most 1.10)" \
  [expr {$balance <= 1.10 ? "PASS" : "FAIL"}] [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] $balance]
