# Bit 5 of the write pointer drives 0.5 pF more, as a detour across the lane
# would, and arrives about 2 ns after the other five.
set source [get_cells {u_capture/write_gray[5]*}]
set_load 0.5 [get_nets -of_objects [get_pins -of_objects $source -filter "direction == output"]]
