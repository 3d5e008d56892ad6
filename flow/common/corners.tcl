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
# From the clock tree on, every stage times and repairs both modes at the
# slow corner and the fast corner together.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner_libraries {}
foreach {corner cell_corner} $corner_names {
    set files [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $sram_masters {
        lappend files $sram_dir/lib/${master}_[dict get $sram_corner_names $corner].lib
    }
    if {[info exists ::env(FLOW_LANE_LIB)]} {
        lappend files [string map [list _slow.lib _$corner.lib] $::env(FLOW_LANE_LIB)]
    }
    foreach file $files {
        read_liberty $file
    }
    dict set corner_libraries $corner $files
}

# MODES
# The functional constraints leave the scan enable free in the flow, so that
# the scan paths are timed in both modes and the enable gets its buffer tree.
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again after it.
proc read_modes {} {
    read_sdc -mode func $::env(FLOW_SDC)
    set_mode func
    unset_case_analysis [get_ports scan_en]
    read_sdc -mode shift [string map {.func. .shift.} $::env(FLOW_SDC)]
    set_mode func
}

# DESIGN
read_db $::env(FLOW_IN)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_modes
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
}
set_mode func

# WIRES AND CELLS
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
