# OUTLINE
set site_width 0.48
set row_height 3.78
set core_sites 2708                  ;# 1299.84 um
set core_rows 200                    ;# 756.00 um
set core_margin_x 1.92
set core_margin_y 3.78

# MACROS
# Each entry: master pattern, instance pattern, corner of the core it is
# pushed into, and orientation. The SRAM pins are on the bottom edge of the
# LEF, so the north strip stays R0 (N) and the south strip is mirrored (MX,
# FS) to turn its pins up to the logic band. Above 16 hypotheses the search
# RAMs are the 512-word two-port macros, which the patterns take too.
set macro_plan {
    RM_IHPSG13_1P_512x32_* u_snapshot_even/* north_west R0
    RM_IHPSG13_1P_512x32_* u_snapshot_odd/*  north_east R0
    RM_IHPSG13_2P_*x32_*   *u_partial_ram/*  south_west MX
    RM_IHPSG13_2P_*x16_*   *u_power_ram/*    south_east MX
}
set macro_halo 10.0

# PINS
set west_pins {lane_clk lane_rst_n lane_i[*] lane_q[*] lane_frame}
set north_pin_groups {
    {core_rst_n test_mode scan_en}
    {scan_in[*] scan_out[*]}
    {dsk_*}
    {snap_*}
    {cfg_*}
    {core_clk}
    {cmd_*}
    {st_*}
    {pk_*}
}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set west_pin_span 60.0               ;# centred on the logic band
set north_pin_pitch 3.36             ;# no closer than the top's TopMetal1 pitch

# LANE CLOCK REGION
set lane_clock_density 0.5
set lane_clock_height 160.0

# ROUTING
set signal_layers {Metal1 Metal5}
set supply_pin_layer TopMetal1

# POWER GRID
set rail_width 0.44
set metal4_width 1.8
set metal4_pitch 30.0
set metal5_width 4.4
set metal5_pitch 30.24               ;# eight rows
set topmetal1_width 6.0
set topmetal1_pitch 60.0

# TopMetal1 corridor
# The corridor holds one of the top's TopMetal1 tracks (4.0 um apart) for
# each net that the top runs over lane 0, with 15% spare, wherever the top's
# track grid falls: two pitches more cover a wire's spacing to the straps on
# both sides.
set corridor_nets 201                ;# over lane 0, counted in the placed top
set corridor_spare 0.15
set top_track_pitch 4.0
set corridor_tracks [expr {int(ceil($corridor_nets * (1 + $corridor_spare)))}]
set corridor_width [expr {($corridor_tracks + 2) * $top_track_pitch}]

# SCAN
set scan_chains {core_clk 3 lane_clk 1}

# PLACEMENT
set placement_density 0.65

# CLOCK TREE
set clock_leaf_sinks 8               ;# the kit's fanout limit

# SPEED GRADE
# A grade's own settings follow the common ones and may change any of them.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_ROOT)/flow/$::env(FLOW_GRADE)/settings.tcl
}
