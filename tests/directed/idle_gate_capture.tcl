source [file join [file dirname [info script]] .. .. scripts read_netlist.tcl]

# scan inputs and output ports reached from a net through buffers and inverters, with the inversions on the way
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

# the flop is named as in the netlist, or by its register name without the suffix that synthesis adds after a $
proc is_target {name} {
  set target $::env(CAPTURE_FLOP)
  return [expr {$name eq $target || [string first "$target\$" $name] == 0}]
}

# every chain from its scan input to its port, noting where the named flop sits
set found 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [get_nets -quiet "scan_in\[$chain\]"]
  if {$net eq ""} {
    error "no net on scan_in\[$chain\]"
  }
  set inversions 0
  set length 0
  while {1} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      error "chain $chain reaches [llength $loads] scan inputs or ports after $length flops"
    }
    lassign [lindex $loads 0] kind load inversions
    if {$kind eq "port"} {
      break
    }
    set output [get_pins -of_objects $load -filter "direction == output"]
    if {[llength $output] != 1 || [get_property $output name] ni {Q QN}} {
      error "[get_full_name $load] has no single Q or QN output"
    }
    if {[is_target [get_full_name $load]]} {
      puts "flop [get_full_name $load] chain $chain position $length inversions $inversions output [get_property $output name]"
      incr found
    }
    if {[get_property $output name] eq "QN"} {
      incr inversions
    }
    incr length
    if {$length > 100000} {
      error "chain $chain does not end"
    }
    set net [pin_net $output]
  }
  if {$load ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $load"
  }
  puts "chain $chain length $length inversions $inversions"
}

# a name that no chain holds is either not in the netlist or a flop left out of scan
if {$found == 0} {
  set cells [get_cells -quiet *]
  set exists 0
  foreach cell $cells {
    if {[is_target [get_full_name $cell]]} {
      set exists 1
      break
    }
  }
  if {$exists} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) is in no scan chain"
  }
  error "no cell $::env(CAPTURE_FLOP) in the netlist"
}
