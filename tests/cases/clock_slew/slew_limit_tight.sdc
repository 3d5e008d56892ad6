# A limit of 50 ps on every clock path, which no tree of the kit's buffers
# meets.
set_max_transition 0.05 -clock_path [all_clocks]
