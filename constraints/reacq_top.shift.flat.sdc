# LANE EXCEPTIONS FOR FLAT TIMING
# Read after the top's shift SDC when the lanes are timed flat from their
# netlists. Block-level timing sees each lane as one cell and must not read
# this file, since its names exist only inside the lanes.

# CLOCK CROSSINGS
# The first stages of the synchronizers that bring the elastic buffer's read
# pointer and run flag into the lane clock take D from the core tree. In shift
# mode both trees carry scan_clk, and the lane multiplexers in the west margin
# get it up to 2 ns after the core tree reaches the lanes, so a hold check
# appears that means nothing: the crossing is asynchronous, its hold is false
# in functional mode too, and in this mode the flip-flops take SI, not D.
set read_syncs [get_pins {u_lane*/u_capture/g_read_gray*.u_sync/sync_stage[0]*/D
    u_lane*/u_capture/u_sync_read_run/sync_stage[0]*/D}]
set_false_path -hold -to $read_syncs
