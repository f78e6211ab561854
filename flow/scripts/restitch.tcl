# the chains are stitched again in clock tree order, because the placement order of the global stage hangs neighbours under different gates and taps, and the skew between them eats the hold of the short scan paths

# clock branch of a register from the port down to its leaf buffer, with the tap's site as a level of its own above the tap
proc clock_branch {inst} {
  global block tap_sites
  set branch {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "restitch: clock net [$net getName] has no driver"
    }
    set branch [linsert $branch 0 [$driver getName]]
    if {[string match clock_tap_* [$net getName]]} {
      lassign [centre $driver] x y
      set best 0
      set best_distance inf
      set index 0
      foreach site $tap_sites {
        lassign $site site_x site_y
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set branch [linsert $branch 0 site_$best]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "restitch: the clock of [$inst getName] reaches no port"
  }
  return [linsert $branch 0 [[lindex [$net getBTerms] 0] getName]]
}

# flops in bands of ten rows, turned so that the walk starts at the corner nearest to where it stands
proc serpentine {members x y} {
  set band [expr {round(2.7 * $::dbu)}]
  set best {}
  set best_distance inf
  foreach flip_x {0 0 1 1} flip_y {0 1 0 1} {
    set entries {}
    foreach member $members {
      lassign $member inst member_x member_y
      set row [expr {($flip_y ? -$member_y : $member_y) / $band}]
      set key [expr {($row % 2) ^ $flip_x ? -$member_x : $member_x}]
      lappend entries [list $row $key $member]
    }
    set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
    lassign [lindex $walk 0] inst first_x first_y
    set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
    if {$distance < $best_distance} {
      set best $walk
      set best_distance $distance
    }
  }
  return $best
}

# a branch walked from a point: its sub-branches and its own flops each as one group, the nearest group next, each sub-branch walked the same way one level down
proc branch_walk {members depth x y} {
  set groups [dict create]
  foreach member $members {
    set branch [lindex $member 3]
    dict lappend groups [expr {$depth < [llength $branch] ? [lindex $branch $depth] : ""}] $member
  }
  set walk {}
  while {[dict size $groups]} {
    set best ""
    set best_distance inf
    dict for {name group} $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set distance [expr {abs($sum_x / [llength $group] - $x) + abs($sum_y / [llength $group] - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set part [serpentine [dict get $groups $best] $x $y]
    } else {
      set part [branch_walk [dict get $groups $best] [expr {$depth + 1}] $x $y]
    }
    lappend walk {*}$part
    lassign [lindex $part end] inst x y
    dict unset groups $best
  }
  return $walk
}

proc shared_depth {first second} {
  set depth 0
  foreach a [lindex $first 3] b [lindex $second 3] {
    if {$a ne $b} break
    incr depth
  }
  return $depth
}

# scan flops by domain, each with its centre and clock branch
set flops [dict create clk_fabric {} clk_core {}]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL" || [$property getValue] eq "none"} continue
  set branch [clock_branch $inst]
  if {[lindex $branch 0] ne [$property getValue]} {
    error "restitch: [$inst getName] is a [$property getValue] register, but its clock comes from [lindex $branch 0]"
  }
  dict lappend flops [$property getValue] [list $inst {*}[centre $inst] $branch]
}

# each domain is walked from its first scan input
lassign [[$block findBTerm "scan_in\[0\]"] getFirstPinLocation] placed x y
set chains [list [branch_walk [dict get $flops clk_fabric] 1 $x $y]]
lassign [[$block findBTerm "scan_in\[1\]"] getFirstPinLocation] placed x y
set walk_core [branch_walk [dict get $flops clk_core] 1 $x $y]

# the clk_core walk is cut near every seventh of its length, where the fewest clock levels are shared; a cut moves by at most 2% of a chain, which keeps the chains within 10% of each other
set count [llength $walk_core]
set reach [expr {$count / 7 / 50}]
set cuts {0}
for {set chain 1} {$chain < 7} {incr chain} {
  set ideal [expr {$chain * $count / 7}]
  set best_score inf
  for {set cut [expr {$ideal - $reach}]} {$cut <= $ideal + $reach} {incr cut} {
    set score [expr {[shared_depth [lindex $walk_core $cut-1] [lindex $walk_core $cut]] * $count + abs($cut - $ideal)}]
    if {$score < $best_score} {
      set best $cut
      set best_score $score
    }
  }
  lappend cuts $best
}
lappend cuts $count
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $walk_core [lindex $cuts $chain] [lindex $cuts $chain+1]-1]
}

# the old scan connections come off: every scan input, and the input of each scan_out port buffer
set touched {}
foreach chain_members $chains {
  foreach member $chain_members {
    set input [[lindex $member 0] findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend touched [[$input getNet] getName]
      $input disconnect
    }
  }
}
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set end $scan_out
  set net [$scan_out getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set end [[$iterm getInst] findITerm A]
      }
    }
    if {[$end getNet] ne "NULL"} {
      lappend touched [[$end getNet] getName]
      $end disconnect
    }
  }
  lappend ends $end
}

# new chains as in the global stage, from the scan_in port buffer through each flop's own QN net, so a functional QN net keeps its loads and takes the scan input as one more
set links [dict create leaf 0 branch 0 tap 0 site 0 root 0]
foreach chain_members $chains chain {0 1 2 3 4 5 6 7} end $ends {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set previous ""
  foreach member $chain_members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set property [odb::dbIntProperty_find $inst scan_chain]
    if {$property eq "NULL"} {
      odb::dbIntProperty_create $inst scan_chain $chain
    } else {
      $property setValue $chain
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output getNet]
    if {$previous ne ""} {
      set shared [lindex [lindex $member 3] [shared_depth $previous $member]-1]
      switch -glob -- $shared {
        site_* {set level site}
        clock_tap_* {set level tap}
        clock_trunk_* - clk_* {set level root}
        default {set level branch}
      }
      if {[lindex $member 3] eq [lindex $previous 3]} {
        set level leaf
      }
      dict incr links $level
    }
    set previous $member
  }
  $end connect $net
  puts "restitch: chain $chain holds [llength $chain_members] flops"
}
puts "restitch: neighbours sharing a leaf net [dict get $links leaf], a gate or free buffer [dict get $links branch], a tap [dict get $links tap], a site [dict get $links site], only the trunk [dict get $links root]"

# nets left without loads go, and so do the buffers that drove them, back to the flop that starts them
set removed_nets 0
set removed_buffers 0
while {[llength $touched]} {
  set net [$block findNet [lindex $touched 0]]
  set touched [lrange $touched 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend touched [$input getName]
    }
    odb::dbInst_destroy $driver
    incr removed_buffers
  } elseif {$driver ne "" && [odb::dbStringProperty_find $driver scan_domain] eq "NULL"} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "restitch: $removed_nets scan nets and $removed_buffers buffers left without loads removed"

# the links to the scan_out port buffers are long for an SDFHx1, and the buffers that the place stage gave the old chains are gone, so each long net of the chains is repaired as repair_design would repair it; repair_design itself would also take the shared enables of the gate copies, which the route stage repairs
# nets under 20 um are passed over, since no link of up to 84 um between branches needed a buffer
estimate_parasitics -placement
set scan_nets {}
foreach chain_members $chains end $ends {
  foreach member $chain_members {
    lappend scan_nets [[[lindex $member 0] findITerm SI] getNet]
  }
  lappend scan_nets [$end getNet]
}
set cells [llength [$block getInsts]]
# spare flops are held meanwhile, since the repair would otherwise size one up to drive its link
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [$inst getName] $inst}] spare_*_flop*]
foreach entry $spare_flops {
  [lindex $entry 1] setDoNotTouch 1
}
foreach net $scan_nets {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 20 * $dbu} continue
  rsz::repair_net_cmd [get_nets [$net getName]] 0 20 20
}
foreach entry $spare_flops {
  [lindex $entry 1] setDoNotTouch 0
}
puts "restitch: [expr {[llength [$block getInsts]] - $cells}] buffers on the long scan nets"
