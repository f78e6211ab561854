set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# standard cells at the corner
# with a clock gate's scan enable held high, OpenSTA passes no rising edge from CLK to GCLK while the gate's first falling arc keeps its when condition, so the sequential libraries are read from run-time copies without it, as flow/scripts/views.tcl reads them
file mkdir $::env(WORK)
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    set path $platform/lib/NLDM/asap7sc7p5t_$library
    if {[string match SEQ_* $library]} {
      set file [open $path]
      set text [read $file]
      close $file
      set gates [regexp -all {cell \(ICG} $text]
      if {$gates == 0 || [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] != $gates} {
        error "view_sdc: $library does not have one conditional falling arc in each clock gate"
      }
      set path $::env(WORK)/asap7sc7p5t_$library
      set file [open $path w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $path
  }
}

# the srams have one typical view
foreach ram {fakeram_256x64 fakeram_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_verilog $::env(NETLIST)
link_design chinquapin

# the view constraints, which must read without a warning
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  error "view_sdc: $::env(SDC) does not read cleanly: $line"
}

# the spef after the constraints, since a load set after it is not timed until it is read again
read_spef $::env(SPEF)

# every loaded driver must carry parasitics, while clock dummy loads and unread inputs drive nothing and need none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    incr counts
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } elseif {[llength [set driver [get_pins -quiet $name]]] == 1} {
    set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]]] - 1}]
  } else {
    error "view_sdc: cannot read the annotation report at: $line"
  }
  if {$loads > 0} {
    lappend missing $name
  }
}
if {$counts != 2} {
  error "view_sdc: cannot read the annotation report:\n$annotation"
}
if {[llength $missing]} {
  error "view_sdc: [llength $missing] loaded drivers lack parasitics in $::env(SPEF), such as [lrange $missing 0 2]"
}

# every endpoint constrained and every register clocked, which a dropped port delay or a lost clock breaks
sta::redirect_string_begin
check_setup -verbose
set unchecked [sta::redirect_string_end]
if {[string trim $unchecked] ne ""} {
  puts [join [lrange [split $unchecked \n] 0 20] \n]
  error "view_sdc: check_setup finds paths or registers that the constraints leave out"
}

# worst slack over every check, then by the clock that captures
foreach {side check} {max setup min hold} {
  puts "slack $check all [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {![dict exists $worst $name] || [$end slack] < [dict get $worst $name]} {
      dict set worst $name [$end slack]
    }
  }
  dict for {name slack} $worst {
    puts "slack $check $name [format %.3f [expr {$slack * 1e12}]]"
  }
}
