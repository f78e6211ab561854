# spare clusters on a regular grid over the standard-cell area, for metal-only changes after release
# each cluster lies in one row centred on its grid point, its inputs held by its own tie-low cell
set spare_pitch 18.0
set spare_cells {
  inv_0 INVx1_ASAP7_75t_R {A}
  inv_1 INVx1_ASAP7_75t_R {A}
  nand2_0 NAND2x1_ASAP7_75t_R {A B}
  nand2_1 NAND2x1_ASAP7_75t_R {A B}
  nor2_0 NOR2x1_ASAP7_75t_R {A B}
  nor2_1 NOR2x1_ASAP7_75t_R {A B}
  aoi22 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
  oai22 OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}
  xor2 XOR2x1_ASAP7_75t_R {A B}
  buf BUFx4_ASAP7_75t_R {A}
  tie TIELOx1_ASAP7_75t_R {}
  flop SDFHx1_ASAP7_75t_L {D}
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cluster_width 0
foreach {role master pins} $spare_cells {
  incr cluster_width [[$db findMaster $master] getWidth]
}

# keep-outs: macros with their halos, and every placement blockage, which covers the halos and the channels
set keep_outs {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# registers by domain, to give each cluster's flop the domain of the registers around it
set domain_points {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL" || [$property getValue] eq "none"} continue
  lassign [$inst getLocation] x y
  lappend domain_points [list $x $y [$property getValue]]
}

# the core flops hang below the idle gate, which stops them at idle; the tree stage moves them to their tap's free net
set idle_gate [$block findInst u_idle_gate.u_gate]
if {$idle_gate eq "NULL"} {
  error "spares: the idle gate u_idle_gate.u_gate is not in the netlist"
}
set clock_nets [dict create \
  clk_core [[$idle_gate findITerm GCLK] getNet] \
  clk_fabric [[$block findBTerm clk_fabric] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# grid points centred in the core, one cluster each where the cluster and a margin of a micron clear every keep-out
set pitch [expr {round($spare_pitch * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set columns [expr {int(([$core xMax] - [$core xMin] - $cluster_width) / $pitch) + 1}]
set rows [expr {int(([$core yMax] - [$core yMin] - $row_height) / $pitch) + 1}]
set x_start [expr {[$core xMin] + ([$core xMax] - [$core xMin] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core yMax] - [$core yMin] - ($rows - 1) * $pitch) / 2}]
set clusters 0
set skipped 0
set kept {}
set domains [dict create clk_core 0 clk_fabric 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    set x0 [expr {[$core xMin] + ($x - $cluster_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set y0 [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x0 + $cluster_width + $margin}] [expr {$y0 + $row_height + $margin}]]
    set clear [expr {[lindex $box 0] >= [$core xMin] && [lindex $box 1] >= [$core yMin] && [lindex $box 2] <= [$core xMax] && [lindex $box 3] <= [$core yMax]}]
    foreach keep_out $keep_outs {
      if {[lindex $box 0] < [lindex $keep_out 2] && [lindex $keep_out 0] < [lindex $box 2] && [lindex $box 1] < [lindex $keep_out 3] && [lindex $keep_out 1] < [lindex $box 3]} {
        set clear 0
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }

    set domain clk_core
    set best_distance inf
    foreach point $domain_points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set domain [lindex $point 2]
      }
    }

    set prefix spare_${column}_${row}
    set low [odb::dbNet_create $block ${prefix}_low]
    set cell_x $x0
    foreach {role master pins} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
      $inst setLocation $cell_x $y0
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      foreach pin $pins {
        [$inst findITerm $pin] connect $low
      }
      if {$role eq "tie"} {
        [$inst findITerm L] connect $low
      }
      if {$role eq "flop"} {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $domain]
        odb::dbStringProperty_create $inst scan_domain $domain
      } else {
        lappend kept $inst
      }
    }
    lappend kept $low
    dict incr domains $domain
    incr clusters
  }
}

# dont_touch also stops global_connect, so the supplies come first
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "spares: %d clusters on a %.0f um grid of %d by %d, %d points in keep-outs, flops %d on clk_core and %d on clk_fabric" \
  $clusters $spare_pitch $columns $rows $skipped [dict get $domains clk_core] [dict get $domains clk_fabric]]
