# The scan input of lane 3's read run synchronizer is taken from test_mode
# instead of the previous flip-flop, so the chain no longer passes through it.
set scd [get_pins {u_lane3/u_capture/u_sync_read_run/sync_stage[0]$_DFF_P_/SCD}]
disconnect_pin [get_nets -of_objects $scd] $scd
connect_pin [get_nets -of_objects [get_pins u_lane3/test_mode]] $scd
