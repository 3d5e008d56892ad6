# Bit 2 of the write pointer drives 3 pF, which takes it past 6.95 ns.
set source [get_cells {u_capture/write_gray[2]*}]
set_load 3.0 [get_nets -of_objects [get_pins -of_objects $source -filter "direction == output"]]
