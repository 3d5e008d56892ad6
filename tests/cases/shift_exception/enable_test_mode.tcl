# The scan enable of one read pointer synchronizer in lane 1 is stitched to
# the lane's test_mode net. It is high in shift mode too, but no longer comes
# from scan_en.
set sce [get_pins {u_lane1/u_capture/g_read_gray[2].u_sync/sync_stage[0]$_DFF_P_/SCE}]
disconnect_pin [get_nets -of_objects $sce] $sce
connect_pin [get_nets -of_objects [get_pins u_lane1/test_mode]] $sce
