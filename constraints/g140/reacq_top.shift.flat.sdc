# LANE EXCEPTIONS FOR FLAT TIMING
# Read after the top's shift SDC when the lanes are timed flat from their
# netlists. Block-level timing sees each lane as one cell and must not read
# this file, since its names exist only inside the lanes.

# CLOCK CROSSINGS
# The first stages of the elastic buffer's synchronizers take D from the other
# clock's tree: the read pointer and run flag into the lane clock, and the
# write pointer, run flag and overflow flag into core_clk. In shift mode both
# trees carry scan_clk, and the lane multiplexers in the west margin get it
# 0.5 to 2 ns away from the core tree's arrival at the lanes, so hold checks
# appear that mean nothing: the crossings are asynchronous, their hold is
# false in functional mode too, and in this mode the flip-flops take SI, not D.
set first_stages [get_pins {u_lane*/u_capture/g_read_gray*.u_sync/sync_stage[0]*/D
    u_lane*/u_capture/u_sync_read_run/sync_stage[0]*/D
    u_lane*/u_elastic/g_write_gray*.u_sync/sync_stage[0]*/D
    u_lane*/u_elastic/u_sync_write_run/sync_stage[0]*/D
    u_lane*/u_elastic/u_sync_overflow/sync_stage[0]*/D}]
set_false_path -hold -to $first_stages

# The elastic buffer's words cross the same way into the read side, which
# takes them only below the synchronized write pointer. Their core-side
# endpoints are the read side's D pins that a word register reaches.
set word_captures {}
foreach pin [get_pins [get_fanout -flat -endpoints_only -from [get_pins u_lane*/u_capture/words*/Q]]] {
    if {[get_property $pin lib_pin_name] eq "D" && [string match */u_elastic/* [get_full_name $pin]]} {
        lappend word_captures $pin
    }
}
set_false_path -hold -to $word_captures
