# KIT FILES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set rc_corners {slow max fast min}

if {[info exists ::env(CHECK_THREADS)]} {
    set_thread_count $::env(CHECK_THREADS)
}

# INPUTS
# A check stops on its first missing input, so it never passes on less than
# it was meant to read.
proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {![file isfile $path]} {
            puts "FAIL input: missing input $path ($name)"
            exit 1
        }
    }
    return $::env($name)
}

proc check_corner {} {
    set corner [input_value CHECK_CORNER]
    if {$corner ni {slow fast}} {
        puts "FAIL input: corner $corner is neither slow nor fast"
        exit 1
    }
    return $corner
}

proc input_value {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
    return $::env($name)
}

# VERDICT
set failures 0
proc judge {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc verdict {check} {
    global failures
    if {$failures} {
        puts "$check FAILED: $failures"
        exit 1
    }
    puts "$check PASSED"
}

# LIBRARIES
proc read_cell_views {} {
    global platform sram_dir sram_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

proc read_timing_views {corner} {
    global platform sram_dir sram_masters cell_corners sram_corners
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
    }
}

# LAYOUT
# A DEF needs the lane's abstract when it places lanes; a database carries
# its own masters.
proc read_layout {path} {
    if {[file extension $path] eq ".def"} {
        if {[info exists ::env(CHECK_LANE_LEF)] && $::env(CHECK_LANE_LEF) ne ""} {
            read_lef [input CHECK_LANE_LEF]
        }
        read_def $path
    } else {
        read_db $path
    }
    return [ord::get_db_block]
}

# A bad-input case changes the design or its constraints once both are read.
proc apply_case {} {
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        puts "case [input CHECK_CASE]"
        uplevel #0 [list source $::env(CHECK_CASE)]
    }
}

# Nominal arrivals: propagated clocks, no derate. Uncertainty never enters an
# arrival, so it is left as the constraints set it.
proc nominal_clocks {} {
    set_propagated_clock [all_clocks]
    unset_timing_derate
}

# Latest rising arrival at a pin, or an empty string where the timer has none.
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# SDC FILES
proc read_constraints {files} {
    foreach file $files {
        read_sdc $file
    }
}

# NETLISTS AND PARASITICS
# The lane alone, or the top with each lane's netlist and parasitics under
# its instance, linked from the timing views alone.
proc read_levels {corner scope} {
    global rc_corners
    read_timing_views $corner
    set lane_netlist [input CHECK_LANE_NETLIST]
    set lane_spef [input CHECK_LANE_SPEF]
    if {$scope eq "lane"} {
        read_verilog $lane_netlist
        link_design reacq_lane
        read_spef $lane_spef
        return {}
    }
    if {$scope ne "flat"} {
        puts "FAIL input: scope $scope is neither lane nor flat"
        exit 1
    }
    set top_netlist [input CHECK_TOP_NETLIST]
    set top_spef [input CHECK_TOP_SPEF]
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design reacq_top
    read_spef $top_spef
    set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == reacq_lane" *] {get_full_name $cell}]]
    if {![llength $lanes]} {
        puts "FAIL input: $top_netlist places no reacq_lane"
        exit 1
    }
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    return $lanes
}
