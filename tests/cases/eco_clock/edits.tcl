# a spare flop moved from its own leaf clock net to a neighbour's, which changes both nets' wiring
lappend edits {disconnect spare_9_6_flop CLK}
lappend edits {connect spare_9_6_flop CLK clknet_1_1__leaf_clock_free_28}
