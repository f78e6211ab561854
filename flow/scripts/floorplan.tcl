source $::env(FLOW_DIR)/scripts/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
read_verilog $build/synth.v
link_design chinquapin
source $::env(FLOW_DIR)/scripts/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be after the scan swap, plus the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx* [$master getName]]} {
    set master [$db findMaster [string map {DFFHQNx SDFHx} [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 3:2 outline; sram pins meet the m4 tracks and the rows at once only on a 2.16 um grid, which the core edges follow too
# the outline is held at the one that 54% starting utilization gave at the RTL freeze, 57 grid steps high, because the specification caps the die at 24,087 um2; the idle gate's input fifo has since added about 180 um2 of cells
set site 0.054
set grid 2.16
set margin $grid
set core_height [expr {57 * $grid}]
set core_width [expr {round(1.5 * $core_height / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

# forward cone of a set of nets up to the macros, with the depth at which each macro input is first reached
proc macro_depths {nets} {
  set depth 0
  set seen [dict create]
  set reached [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          if {![dict exists $reached [$inst getName]]} {
            dict set reached [$inst getName] $depth
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return $reached
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# memories by role: the input srams take the sample data, and each leaf sram is the nearest macro downstream of its engine copy
set sample_nets {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_tdata* [$bterm getName]]} {
    lappend sample_nets [$bterm getNet]
  }
}
set inputs {}
dict for {name depth} [macro_depths $sample_nets] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend inputs $inst
  }
}
set copies {}
set leaves {}
set coefficients {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {$inst ni $inputs} {
        lappend copies $inst
      }
    }
    fakeram_32x46 {
      lappend leaves $inst
    }
    fakeram7_64x28 {
      lappend coefficients $inst
    }
  }
}
set inputs [lmap name [lsort [lmap inst $inputs {$inst getName}]] {$block findInst $name}]
set copies [lmap name [lsort [lmap inst $copies {$inst getName}]] {$block findInst $name}]
if {[llength $inputs] != 2 || [llength $copies] != 2 || [llength $leaves] != 2 || [llength $coefficients] != 1} {
  error "floorplan: expected 2 input, 2 copy, 2 leaf and 1 coefficient srams, found [llength $inputs], [llength $copies], [llength $leaves] and [llength $coefficients]"
}
set paired_leaves {}
foreach copy $copies {
  set best ""
  dict for {name depth} [macro_depths [output_nets $copy]] {
    set inst [$block findInst $name]
    if {$inst in $leaves && ($best eq "" || $depth < $best_depth)} {
      set best $inst
      set best_depth $depth
    }
  }
  if {$best eq "" || $best in $paired_leaves} {
    error "floorplan: no leaf sram of its own downstream of [$copy getName]"
  }
  lappend paired_leaves $best
}

# macro positions in core coordinates: sram pins face east, so every macro is mirrored
set halo 2.0
set ram_height [expr {[[[lindex $inputs 0] getMaster] getHeight] / double($dbu)}]
set leaf_width [expr {[[[lindex $leaves 0] getMaster] getWidth] / double($dbu)}]
set leaf_height [expr {[[[lindex $leaves 0] getMaster] getHeight] / double($dbu)}]
set coefficient_height [expr {[[[lindex $coefficients 0] getMaster] getHeight] / double($dbu)}]
set north_y [expr {$core_height - $ram_height}]

# the copy column at 41 um leaves the prefilter and control west of it at about the density of the engines east of it
set copy_column 41.0

# the list unit takes a 16 um strip along the east edge, under the llr pins
set list_width 16.0
set places [list \
  [lindex $inputs 0] 0 $north_y \
  [lindex $inputs 1] 0 0 \
  [lindex $copies 0] $copy_column $north_y \
  [lindex $copies 1] $copy_column 0 \
  $coefficients $copy_column [expr {($core_height - $coefficient_height) / 2}] \
  [lindex $paired_leaves 0] [expr {$core_width - $list_width - $leaf_width}] [expr {0.75 * $core_height - $leaf_height / 2}] \
  [lindex $paired_leaves 1] [expr {$core_width - $list_width - $leaf_width}] [expr {0.25 * $core_height - $leaf_height / 2}]]

foreach {inst x y} $places {
  set x [expr {round(($margin + $x) / $site) * $site}]
  set y [expr {round(($margin + $y) / $grid) * $grid}]
  if {$y + [[$inst getMaster] getHeight] / double($dbu) > $margin + $core_height} {
    set y [expr {$y - $grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# halos are kept free of rows and cells, and narrow channels between macros or to the core edge get soft blockages
set channel 10.0
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  create_blockage -region $halo_box
  lappend boxes $halo_box
}
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$x1 > $x0 && $by0 > $ay1 && $by0 - $ay1 < $channel} {
      create_blockage -region [list $x0 $ay1 $x1 $by0] -soft
    }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$y1 > $y0 && $bx0 > $ax1 && $bx0 - $ax1 < $channel} {
      create_blockage -region [list $ax1 $y0 $bx0 $y1] -soft
    }
  }
  lassign $core cx0 cy0 cx1 cy1
  if {$ax0 > $cx0 && $ax0 - $cx0 < $channel} { create_blockage -region [list $cx0 $ay0 $ax0 $ay1] -soft }
  if {$ay0 > $cy0 && $ay0 - $cy0 < $channel} { create_blockage -region [list $ax0 $cy0 $ax1 $ay0] -soft }
  if {$ax1 < $cx1 && $cx1 - $ax1 < $channel} { create_blockage -region [list $ax1 $ay0 $cx1 $ay1] -soft }
  if {$ay1 < $cy1 && $cy1 - $ay1 < $channel} { create_blockage -region [list $ax0 $ay1 $ax1 $cy1] -soft }
}

# tap cells at every row end and every 25 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins by edge, in die coordinates
set input_top [expr {[[[lindex $inputs 1] getBBox] yMax] / double($dbu) + $halo}]
set input_bottom [expr {[[[lindex $inputs 0] getBBox] yMin] / double($dbu) - $halo}]
set input_east [expr {[[[lindex $inputs 1] getBBox] xMax] / double($dbu) + $halo}]
set copy_west [expr {[[[lindex $copies 1] getBBox] xMin] / double($dbu) - $halo}]
set list_west [expr {$die_width - $margin - $list_width}]

set_io_pin_constraint -region left:$input_top-$input_bottom \
  -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}]
set_io_pin_constraint -region top:$list_west-[expr {$die_width - $margin}] \
  -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}]
set_io_pin_constraint -region bottom:[expr {$input_east + 4}]-$copy_west \
  -pin_names [get_ports {ahb_*}]
set_io_pin_constraint -region bottom:[expr {$die_width - $margin - 20}]-[expr {$die_width - $margin}] \
  -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

# both clocks and both resets enter at the southwest corner, east of the south input sram
set x [expr {round($input_east / 0.048) * 0.048}]
foreach port {clk_core rst_core_n clk_fabric rst_fabric_n} {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.216} -force_to_die_boundary
  set x [expr {$x + 0.96}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db $build/floorplan.odb
