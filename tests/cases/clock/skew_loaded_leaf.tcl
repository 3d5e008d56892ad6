# The leaf net that clocks read_gray[0] in u_elastic carries 0.5 pF more,
# which delays its flip-flops by about half a nanosecond.
set sink [get_pins -of_objects [get_cells {u_elastic/read_gray[0]*}] -filter "is_register_clock == 1"]
set_load 0.5 [get_nets -of_objects $sink]
