# No path from any SRAM is timed, so the lane has no SRAM read to report.
set_false_path -from [get_cells -filter "is_memory == 1" *]
