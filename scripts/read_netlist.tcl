set platform $::env(PLATFORM_DIR)

# standard cells of every flavour at one corner, TT unless LIBRARY_CORNER names another
set corner TT
if {[info exists ::env(LIBRARY_CORNER)]} {
  set corner $::env(LIBRARY_CORNER)
}
if {$corner ni {TT SS FF}} {
  error "LIBRARY_CORNER is $corner, not TT, SS or FF"
}
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]]
if {[llength $libraries] != 15} {
  error "expected 15 $corner libraries in $platform/lib/NLDM, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}

# the srams have one typical view, read from a run-time copy whose clocked output arcs are made combinational, because OpenSTA takes no dumped activity behind a clocked output that has no function
file mkdir $::env(WORK)
foreach macro $::env(MACROS) {
  set file [open $platform/lib/NLDM/$macro.lib]
  set view [read $file]
  close $file
  if {[regsub -all {timing_type\s*:\s*"?rising_edge"?\s*;} $view {timing_type : combinational ;} view] == 0} {
    error "$macro.lib has no clocked output arc"
  }
  set file [open $::env(WORK)/$macro.lib w]
  puts -nonewline $file $view
  close $file
  read_liberty $::env(WORK)/$macro.lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# tap and fill cells have no Liberty and no signal pins, and any other cell without Liberty stops the check
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] != 0} {
    error "[get_full_name $inst] is a [get_property $inst ref_name], which has no $corner Liberty"
  }
}

# clocks, drivers and loads of the functional mode
set file [open $::env(SDC)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
foreach command {create_clock set_driving_cell set_load} {
  set found 0
  foreach line [split $constraints \n] {
    if {[regexp "^\\s*$command\\s" $line]} {
      eval $line
      incr found
    }
  }
  if {$found == 0} {
    error "$::env(SDC) has no $command"
  }
}

# the net on a pin, or nothing for an unconnected pin
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# a dump of the dut, read with the clocks of the constraints and checked pin by pin
proc read_activity {vcd} {
  sta::redirect_string_begin
  read_vcd -scope chinquapin_activity/bench/dut $vcd
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  # a dump whose clock runs at another period than the constraint's has the wrong time base or comes from another run
  if {[regexp -line {^.*(differs|not found|unknown).*$} $messages line]} {
    error "the activity does not fit: $line"
  }

  # the clocks are removed once the dump is read, since OpenSTA would otherwise run the free tree at the ideal rate and slew
  delete_clock [all_clocks]
  set missing {}
  set counted 0
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
      if {[pin_net $pin] eq ""} continue
      incr counted
      set origin [lindex [get_property $pin activity] 2]
      if {$origin ne "vcd"} {
        lappend missing "[get_full_name $pin] ($origin)"
      }
    }
  }
  if {$counted == 0 || [llength $missing] != 0} {
    error "[llength $missing] of $counted pins take no activity from $vcd, such as [lrange $missing 0 4]"
  }
}
