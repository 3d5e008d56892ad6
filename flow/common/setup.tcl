# FILES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(FLOW_LEVEL)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# LEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
if {[info exists ::env(FLOW_LANE_LEF)]} {
    read_lef $::env(FLOW_LANE_LEF)
}

# LIBERTY
# The layout is built at the slow corner (1.08 V, 125 C). Views of other
# corners are written each in a session of its own.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
if {[info exists ::env(FLOW_LANE_LIB)]} {
    read_liberty $::env(FLOW_LANE_LIB)
}

# DESIGN
if {[info exists ::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $level
}
read_sdc $::env(FLOW_SDC)

# WIRES AND CELLS
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
