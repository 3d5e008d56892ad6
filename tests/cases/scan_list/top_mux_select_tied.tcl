# The select of the core clock multiplexer is tied low in place of
# test_mode, so scan_clk never reaches the core tree.
set first [expr {[string first ".S(" $text [string first u_core_clk_mux/u_cell $text]] + 3}]
set last [expr {[string first ")" $text $first] - 1}]
set text [string replace $text $first $last {1'b0}]
