# The exception is widened to the scan input of one first stage, which is the
# pin that shift mode does select.
set_false_path -hold -to [get_pins {u_lane2/u_capture/g_read_gray[4].u_sync/sync_stage[0]$_DFF_P_/SCD}]
