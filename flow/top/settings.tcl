# OUTLINE
set site_width 0.48
set row_height 3.78
set west_margin 24.96                ;# lane clock multiplexers and port buffers
set edge_margin 10.0
set channel_limit 20.0
set strip_utilization 0.56
set placement_growth 1.11            ;# port buffers and repair, first placement
set logic_band_least 60.0            ;# between the strip's two SRAMs

# MACROS
# Each entry: master pattern, instance pattern, place and orientation. The
# lanes are stacked with u_lane0 at the north. The SRAM pins are on the bottom
# edge of the LEF, so the north SRAM stays R0 (N) and the south one is mirrored
# (MX, FS) to face the strip's logic band.
set macro_plan {
    reacq_lane             u_lane*            stack       R0
    RM_IHPSG13_1P_256x64_* u_satellite_ram/*  strip_north R0
    RM_IHPSG13_1P_64x64_*  u_result_ram/*     strip_south MX
}
set lane_cell reacq_lane
set macro_halo 10.0
set lane_halo 0.5                    ;# channels keep their rows for repeaters

# PINS
set east_ports {ho_* trk_epoch}
set lane_port_reach 30.0             ;# around the lane's west pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4

# ROUTING
# The corridor over the lanes needs every TopMetal1 track, and the channels
# every Metal3 and Metal5 track for the jogs to the lanes' pins, so global
# routing keeps nearly all of their capacity.
set signal_layers {Metal2 TopMetal1}
set supply_pin_layer TopMetal2
set layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# POWER GRID
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_spacing 6.0
set topmetal1_pitch 75.6
set topmetal1_offset 13.6            ;# puts one pair in the west margin
set topmetal2_width 4.0              ;# under 5 um, so TM2.bR never binds
set topmetal2_spacing 4.0
set sram_metal5_width 2.2
set sram_metal5_pitch 15.12          ;# a VDD strap crosses every VDDARRAY! pin

# SCAN
# The lanes' chains run straight to scan ports 0 to 15; the top's own take the
# ports from 16 up.
set scan_chains {core_clk 2 ctl_clk 1}
set first_scan_port 16

# PLACEMENT
set placement_density 0.62
set lane_wire_buffer sg13g2_buf_16  ;# drives a wire of up to 3.4 mm to four lanes within the 1.263 ns data slew limit
set lane_wire_terminals 8            ;# nets of more loads are left to repair
set lane_clock_pins {lane_clk core_clk}
