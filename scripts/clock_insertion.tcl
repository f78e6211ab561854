source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef -corner slow $::env(CLOCK_SPEF)

  # every loaded driver must carry parasitics, while outputs that drive nothing, such as the tree's dummy loads, need none
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set block [ord::get_db_block]
  set missing {}
  set counts 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counts
      continue
    }
    set slash [string last / $line]
    if {$slash < 0} {
      set terminal [$block findBTerm $line]
    } else {
      set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
      set terminal [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $line [expr {$slash + 1}] end]]}]
    }
    if {$terminal eq "NULL"} {
      error "clock_insertion: cannot read the annotation report at: $line"
    }
    set net [$terminal getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $line
    }
  }
  if {$counts != 2} {
    error "clock_insertion: cannot read the annotation report:\n$annotation"
  }
  if {[llength $missing]} {
    error "clock_insertion: [llength $missing] loaded drivers lack parasitics in the spef, such as [lrange $missing 0 2]"
  }
  set parasitics "extracted, from $::env(CLOCK_SPEF)"
} else {
  # until the routed design has its spef, wires are estimated from placement, clock nets with m5's rc as in the flow
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, no spef"
}

# clk_core registers and every sram clock pin on clk_core
set pins [all_registers -clock clk_core -clock_pins -edge_triggered]
set registers [llength $pins]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk_core"} {
        lappend clock_pins $pin
      }
    }
  }
  if {[llength $clock_pins] != 1} {
    error "clock_insertion: [$inst getName] has [llength $clock_pins] clock pins on clk_core, not 1"
  }
  lappend pins {*}$clock_pins
  incr srams
}
if {$registers == 0 || $srams == 0} {
  error "clock_insertion: $registers clk_core registers and $srams srams found"
}

# late rising arrival of every pin at the slow corner
set arrivals {}
foreach pin $pins {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set report [sta::redirect_string_end]
  if {![regexp -line {^\(clk_core \^\) r [-0-9.]+:([-0-9.]+) f ---:---$} $report -> arrival]} {
    error "clock_insertion: no clk_core rising arrival at [get_full_name $pin] in:\n$report"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals end] latest latest_pin
lassign [lindex $arrivals 0] earliest earliest_pin
set skew [expr {$latest - $earliest}]

puts "clk_core at slow, parasitics $parasitics, over $registers registers and $srams sram clock pins"
puts [format "latest %.1f ps at %s" $latest $latest_pin]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
set failed 0
foreach figure {insertion skew} value [list $latest $skew] limit {350 80} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_insertion: %s %.1f ps (at most %d ps)" $verdict $figure $value $limit]
  incr failed [expr {$verdict eq "FAIL"}]
}
exit [expr {$failed ? 1 : 0}]
