set platform $::env(PLATFORM_DIR)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design chinquapin

# the first flop of chain 5 takes its scan enable from a tie-low cell, so it captures its data input while the chain shifts
set net [get_nets {scan_in[5]}]
while {1} {
  set scan_input [get_pins -quiet -of_objects $net -filter "direction == input && name == SI"]
  if {[llength $scan_input] == 1} break
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set enable [get_pins [get_full_name [get_cells -of_objects $scan_input]]/SE]
set low [get_nets -of_objects [get_pins -of_objects [lindex [get_cells -filter "ref_name =~ TIELO*" *] 0] -filter "direction == output"]]
disconnect_pin [get_nets -of_objects $enable] $enable
connect_pin $low $enable
puts "[get_full_name $enable] now on [get_full_name $low]"
write_verilog $::env(DAMAGED)
