# The first scan flip-flop on a core_clk leaf is clocked from the lane_clk
# port, so its chain holds flip-flops of both clocks.
for {set ordinal 1} {![string match *core_clk* [scan_pin $text CLK $ordinal]]} {incr ordinal} {}
set text [scan_edit $text CLK $ordinal lane_clk]
