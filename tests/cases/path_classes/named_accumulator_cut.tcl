# The carrier phase accumulator's carry is cut, so its named path is gone.
set_false_path -from [get_cells {u_wipeoff/step_1*}] -to [get_cells {u_wipeoff/word_phase*}]
