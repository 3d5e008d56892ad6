# The leaf net that clocks the write pointer's first synchronizer stages
# carries 0.3 pF more, as a leaf buffer driving far too many sinks would.
set_load 0.3 [get_nets -of_objects [get_pins {u_elastic/g_write_gray[0].u_sync/sync_stage[0]$_DFF_P_/CLK}]]
