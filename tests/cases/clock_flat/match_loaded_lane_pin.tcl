# The top's net into the core clock pin of the last lane carries 0.5 pF more,
# so that lane's pin is reached later than the other three.
set lane [lindex [lsort -dictionary [lmap cell [get_cells -filter "ref_name == reacq_lane" *] {get_full_name $cell}]] end]
set_load 0.5 [get_nets -of_objects [get_pins $lane/core_clk]]
