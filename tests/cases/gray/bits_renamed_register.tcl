# Bit 2 of the read pointer loses its Gray name, so its synchronizer no longer
# counts in the bus and the bus has five bits.
set cell [get_cells {u_elastic/read_gray[2]*}]
[[ord::get_db_block] findInst [get_full_name $cell]] rename u_elastic/read_pointer_copy
