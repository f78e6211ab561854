# STATUS bit 4 on spare cells: the flag in cluster 3,5 beside the malformed-burst counter, the read select in cluster 3,6 beside the response register
# the core reset comes from a leaf of its buffer tree beside cluster 3,5 with 480 ps of setup slack, since a load on the synchronizer's own output took the block's worst path from +15.9 to +4.1 ps
set edits {
  {connect spare_3_5_nor2_0 A _1708_}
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
