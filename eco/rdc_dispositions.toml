# Reset-domain crossing points and reset-net pairs of release 1.3, each with
# its disposition, read by scripts/rdc_points.py. Names are the netlists'
# register buses; levels name the listings that must find the row.

# POINTS
# The locked testbench's corners run requires that a core reset asserted in
# the cycle after an aiding handshake loses that message's write, which only
# a gate on the memory's enables can do before the next edge.
[[point]]
source = "core_rst_n"
receiver = "u_satellite_ram/u_macro"
levels = ["top", "flat"]
disposition = "open"
reason = "the satellite memory's enables are cut at once when core_rst_n falls; a fall within the memory's setup window of an edge that writes can leave that one word undefined"

# PAIRS
# Each lane's core reset chain and the top's sample core_rst_n, so their
# clears fall and rise within one core edge of each other.
[[pair]]
source = "u_scheduler/cfg_valid"
receiver = "u_lane*/cfg_valid_q"
levels = ["flat"]
disposition = "stands"
reason = "the first lane write leaves the top at the second core edge after the top's release, when every lane's chain has released"

[[pair]]
source = "u_scheduler/cmd_valid"
receiver = "u_lane*/cmd_valid_q"
levels = ["flat"]
disposition = "stands"
reason = "commands go out only while search_enable is set, which the core takes from the register file's reload several core cycles after the release"

[[pair]]
source = "u_scheduler/snap_hold"
receiver = "u_lane*/snap_hold_q"
levels = ["flat"]
disposition = "stands"
reason = "a level that is low in reset and rises only during a dwell"

[[pair]]
source = "u_deskew/dsk_pop[*]"
receiver = "u_lane*/u_elastic/pop"
levels = ["flat"]
disposition = "stands"
reason = "pops go only to lanes that the top has seen alive, which a lane reports only after its own release"

[[pair]]
source = "u_lane*/pk_valid"
receiver = "u_peak_select/report_valid[*]"
levels = ["flat"]
disposition = "stands"
reason = "low in the lane's reset, and a lane reports peaks only for a dwell that the top commands after its release"

[[pair]]
source = "u_lane*/st_cmd_free"
receiver = "u_scheduler/cmd_free[*]"
levels = ["flat"]
disposition = "stands"
reason = "the scheduler reads the lane's free flag only for a dwell, long after both releases"

[[pair]]
source = "u_lane*/st_frozen"
receiver = "u_scheduler/frozen[*]"
levels = ["flat"]
disposition = "stands"
reason = "the scheduler reads the lane's frozen flag only for a dwell, long after both releases"

[[pair]]
source = "u_lane*/st_overflow"
receiver = "u_axi_regs/error_flags[*]"
levels = ["flat"]
disposition = "stands"
reason = "low in the lane's reset; an edge where the top has left reset and a lane has not sees it low, as after the release"

[[pair]]
source = "u_lane*/st_underflow"
receiver = "u_axi_regs/error_flags[*]"
levels = ["flat"]
disposition = "stands"
reason = "low in the lane's reset; an edge where the top has left reset and a lane has not sees it low, as after the release"

[[pair]]
source = "u_lane*/u_elastic/dsk_alive"
receiver = "u_deskew/alive_in[*]"
levels = ["flat"]
disposition = "stands"
reason = "low in the lane's reset, so the top sees a lane that has not left reset as not alive, as it does in the lane's first cycles after it"

[[pair]]
source = "u_lane*/u_elastic/held"
receiver = "u_deskew/held_in[*]"
levels = ["flat"]
disposition = "stands"
reason = "low in the lane's reset, and read only for lanes that are alive"
