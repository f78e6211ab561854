if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clk_core, shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric, shift clock
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every scan flop takes its neighbour, every clock gate is open, and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so their delays take twice the derate
set rams [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]

# every port is timed at half the shift period against the clock of its own side, the reset pins too, because test mode takes them past their synchronizers
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_core_n
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]
  rst_fabric_n scan_in[0]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[0]}]

# clk_core side
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# clk_fabric side
set_input_delay {*}$fabric_reference -max 5000 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 5000 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# the fabric request reaches the core through a two-flop synchronizer, and the address and data held with it are taken only after that, so these paths need only settle within a clk_core period and have no hold requirement
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# the core acknowledge and ready level reach the fabric through two-flop synchronizers, and the read data and status are held until the fabric has taken them, so these paths need only settle within a clk_core period and have no hold requirement
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
