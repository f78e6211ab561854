# STATUS bit 4 on spare cells: the flag in cluster 3,5 beside the malformed-burst counter, the read select in cluster 3,6 beside the response register
# the core reset is rebuilt from the synchronizer's second stage and the test-mode bypass, because synthesis folded it into every register's next-state logic
set edits {
  {connect spare_3_5_inv_0 A test_mode_buffered216}
  {connect spare_3_5_inv_0 Y drill_test_mode_n}
  {connect spare_3_5_inv_1 A _0725_}
  {connect spare_3_5_inv_1 Y drill_reset_stage}
  {connect spare_3_5_aoi22 A1 test_mode_buffered216}
  {connect spare_3_5_aoi22 A2 net49}
  {connect spare_3_5_aoi22 B1 drill_test_mode_n}
  {connect spare_3_5_aoi22 B2 drill_reset_stage}
  {connect spare_3_5_aoi22 Y drill_core_reset}

  {connect spare_3_5_nor2_0 A drill_core_reset}
  {connect spare_3_5_nor2_0 B spare_3_5_flop_scan}
  {connect spare_3_5_nor2_0 Y drill_flag_held}
  {connect spare_3_5_nor2_1 A _1365_}
  {connect spare_3_5_nor2_1 B drill_flag_held}
  {connect spare_3_5_nor2_1 Y drill_flag_next_n}
  {connect spare_3_5_nand2_0 A drill_flag_next_n}
  {connect spare_3_5_nand2_0 B drill_flag_next_n}
  {connect spare_3_5_nand2_0 Y drill_flag_next}
  {connect spare_3_5_flop D drill_flag_next}
  {connect spare_3_5_nand2_1 A spare_3_5_flop_scan}
  {connect spare_3_5_nand2_1 B spare_3_5_flop_scan}
  {connect spare_3_5_nand2_1 Y drill_flag}

  {connect spare_3_6_nand2_0 A _0058_}
  {connect spare_3_6_nand2_0 B _0641_}
  {connect spare_3_6_nand2_0 Y drill_select_high}
  {connect spare_3_6_nand2_1 A _0642_}
  {connect spare_3_6_nand2_1 B drill_flag}
  {connect spare_3_6_nand2_1 Y drill_select_flag}
  {connect spare_3_6_nor2_0 A drill_select_high}
  {connect spare_3_6_nor2_0 B drill_select_flag}
  {connect spare_3_6_nor2_0 Y drill_status_flag}
  {connect spare_3_6_inv_0 A _0643_}
  {connect spare_3_6_inv_0 Y drill_index_0}
  {connect spare_3_6_aoi22 A1 drill_status_flag}
  {connect spare_3_6_aoi22 A2 drill_index_0}
  {connect spare_3_6_aoi22 B1 _1219_}
  {connect spare_3_6_aoi22 B2 _1219_}
  {connect spare_3_6_aoi22 Y drill_read_n}
  {connect spare_3_6_inv_1 A drill_read_n}
  {connect spare_3_6_inv_1 Y drill_read}
  {disconnect {u_control.u_core_registers.response_data\[4\]$_SDFF_PN0_} D}
  {connect {u_control.u_core_registers.response_data\[4\]$_SDFF_PN0_} D drill_read}
}
