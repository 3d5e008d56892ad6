# The patched DEF is read whole into a new database, since the routed
# database takes no new wiring from a DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(FLOW_LANE_LEF)
read_def $::env(FLOW_DEF)
write_db $::env(FLOW_OUT)
