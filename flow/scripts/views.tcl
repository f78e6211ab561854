set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
source $platform/liberty_suppressions.tcl

# one corner a session, since a timing model written with two corners loaded takes the slow clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach ram {fakeram_256x64 fakeram_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $build/final.odb

# functional constraints without the port drivers, which the model would otherwise count into every arc
set ::clock_tree_built 1
set source [open $::env(FLOW_DIR)/sdc/func.sdc]
set text [join [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}] \n]
close $source
set constraints [open $views/func_no_driver.sdc w]
puts $constraints $text
close $constraints
read_sdc $views/func_no_driver.sdc

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/chinquapin_$corner.spef

write_timing_model -library_name chinquapin_$corner $views/chinquapin_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chinquapin.lef
  write_verilog $views/chinquapin.v
  file copy -force $::env(FLOW_DIR)/sdc/func.sdc $views/chinquapin_func.sdc
  file copy -force $::env(FLOW_DIR)/sdc/shift.sdc $views/chinquapin_shift.sdc
  file copy -force $build/final.gds $views/chinquapin.gds
}
