source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the instance or port that drives a net, through buffers and inverters
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the cells that a net reaches, through buffers and inverters
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[data_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

# registers by clock domain
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}

# a synchronizer's first stage takes an asynchronous pin or a register of the other domain and feeds one register of its own, and stays out of the chains
set asynchronous_ports {rst_core_n rst_fabric_n}
set first_stages {}
dict for {inst clock} $domain {
  set source [data_source [[$inst findITerm D] getNet]]
  set loads [data_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1 || ![dict exists $domain [lindex $loads 0]] || [dict get $domain [lindex $loads 0]] ne $clock} continue
  if {[string match *dbBTerm* $source] && [$source getName] in $asynchronous_ports} {
    lappend first_stages $inst
  } elseif {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    lappend first_stages $inst
  }
}

# swap every other register for its scan twin, with the enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
dict for {inst clock} $domain {
  set name [[$inst getMaster] getName]
  if {$inst in $first_stages} {
    puts "scan: [$inst getName] is a synchronizer first stage and stays out of the chains"
    odb::dbStringProperty_create $inst scan_domain none
    continue
  }
  if {$clock ni {clk_core clk_fabric}} {
    error "scan: [$inst getName] is clocked from '$clock', which is neither clk_core nor clk_fabric"
  }
  if {![string match DFFHQNx* $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
  # the scan twin has two more pins, so the instance is rebuilt under its own name
  set instance_name [$inst getName]
  set pins [dict create]
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [string map {DFFHQNx SDFHx} $name]] $instance_name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbStringProperty_create $scan scan_domain $clock
  incr swapped
}
puts "scan: $swapped registers swapped, [llength $first_stages] synchronizer first stages left out"
global_connect

write_db $build/scan.odb
