source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# the edits: connect INSTANCE PIN NET, where a net that does not exist yet is made, and disconnect INSTANCE PIN
source $::env(ECO_EDITS)
if {![info exists edits] || [llength $edits] == 0} {
  error "eco: $::env(ECO_EDITS) sets no edits"
}

# a metal-only change makes no cell, so every instance must exist
proc edit_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "eco: $instance/$pin is a supply pin"
  }
  return $iterm
}

global_route -start_incremental

set touched [dict create]
set made 0
foreach edit $edits {
  lassign $edit verb instance pin net_name
  set iterm [edit_pin $instance $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
  }
  # dont_touch stops a change of connection, and a spare keeps it once connected
  set inst [$iterm getInst]
  set kept [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    lappend kept $old_net [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
  }
  switch -- $verb {
    disconnect {
      if {[llength $edit] != 3} {
        error "eco: '$edit' is not disconnect INSTANCE PIN"
      }
      $iterm disconnect
    }
    connect {
      if {[llength $edit] != 4} {
        error "eco: '$edit' is not connect INSTANCE PIN NET"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr made
      }
      # a spare input leaves its tie net by the connection itself; any other pin must be disconnected first
      if {$old_net ne "NULL" && $old_net ne $net && ![regexp {^spare_\d+_\d+_low$} [$old_net getName]]} {
        error "eco: $instance/$pin is on [$old_net getName]; disconnect it before connecting it to $net_name"
      }
      if {$old_net ne "NULL"} {
        $iterm disconnect
      }
      lappend kept $net [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name 1
    }
    default {
      error "eco: unknown edit '$verb'"
    }
  }
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

# a spare's tie net loses its wires when one of its inputs leaves it, like every other touched net
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: the edits touch the clock net $name, whose wiring must stay as released"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $edits] edits, $made nets made, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt

set touched_file [open $build/eco_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
write_db $build/eco_edited.odb
