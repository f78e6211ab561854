source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on m1 and m2, straps on m5 and m6, and m7 straps that are the block's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the v6 cuts 34 nm apart where the rules want 45, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# the srams' supply pins are m4 stripes, strapped from m5 over each macro
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram_32x46 fakeram7_64x28} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/grid.odb
