source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# The top and its lanes flat, with the shift constraints, so that scan_en and
# test_mode hold their shift values.
set corner [check_corner]
set lanes [read_levels $corner flat]
read_constraints [input CHECK_SDC]

# EXCEPTIONS
# The exception file is read through these wrappers, which note the pins that
# each hold false path ends on. Any other form of exception is beyond this
# proof and fails it.
set excepted {}
set other_forms {}
rename set_false_path check_set_false_path
proc set_false_path {args} {
    global excepted other_forms
    set to [lsearch -exact $args -to]
    if {$args ne [list -hold -to [lindex $args $to+1]]} {
        lappend other_forms "set_false_path $args"
    } else {
        foreach pin [get_pins [lindex $args $to+1]] {
            lappend excepted [get_full_name $pin]
        }
    }
    uplevel 1 [list check_set_false_path {*}$args]
}
foreach command {set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
    rename $command check_$command
    proc $command {args} "lappend ::other_forms \"$command \$args\"; uplevel 1 \[list check_$command {*}\$args\]"
}
read_constraints [input CHECK_EXCEPTIONS]
apply_case
puts "corner $corner, lanes [join $lanes { }], constraints [join $::env(CHECK_SDC) {, }], exceptions $::env(CHECK_EXCEPTIONS)"

judge [expr {![llength $other_forms]}] form "[llength $other_forms] exceptions other than a hold false path to pins [join $other_forms {; }]"
judge [expr {[llength $excepted] > 0}] pins "[llength $excepted] pins excepted from hold"

# NEXT STATE
# A cell's next state from its Liberty function, with SCE high: it must follow
# SCD for every value of D, so D is not selected in shift mode.
proc scan_selects_scd {master} {
    global platform cell_corners corner
    set channel [open $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    set text [read $channel]
    close $channel
    set start [string first "cell ($master)" $text]
    set end [string first "\n  cell (" $text $start+1]
    if {$end < 0} {
        set end [string length $text]
    }
    if {$start < 0 || ![regexp {next_state\s*:\s*"([^"]+)"} [string range $text $start $end] -> function]} {
        return "no next_state for $master"
    }
    set expression [regsub -all {([A-Za-z_]\w*)'} $function {!$\1}]
    set expression [regsub -all {(^|[^$\w])([A-Za-z_]\w*)} $expression {\1$\2}]
    set expression [string map {* && + || & && | ||} $expression]
    foreach D {0 1} {
        foreach SCD {0 1} {
            set SCE 1
            if {[catch {expr $expression} value]} {
                return "next_state $function not read: $value"
            }
            if {$value != $SCD} {
                return "next_state $function with SCE=1, D=$D, SCD=$SCD gives $value"
            }
        }
    }
    return ""
}

# The one pin that drives a pin's net, a port or a cell's output.
proc driver_of {pin} {
    set name [get_full_name $pin]
    set found [lsearch -all -inline -not -exact [lmap other [get_fanin -to $pin -flat -pin_levels 1 -trace_arcs all] {get_full_name $other}] $name]
    if {[llength $found] != 1} {
        return ""
    }
    return [get_pins -quiet $found][get_ports -quiet $found]
}

# SCAN ENABLE
# From the SCE pin back to its source, every cell must be a buffer or an
# inverter with one input, the source must be the scan_en port, and the
# inversions must cancel. The timer's own propagation of the shift mode's
# scan_en = 1 must then give SCE = 1.
proc enable_source {sce} {
    set pin $sce
    set inversions 0
    set cells 0
    while 1 {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            return "[get_full_name $pin] has no single driver"
        }
        if {[get_property $driver is_port]} {
            if {[get_full_name $driver] ne "scan_en"} {
                return "comes from port [get_full_name $driver]"
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return "passes [get_full_name $cell] ([get_property $cell ref_name])"
        }
        incr inversions [get_property $cell is_inverter]
        incr cells
        set pin $inputs
    }
    if {$inversions % 2} {
        return "inverted $inversions times on the way from scan_en"
    }
    if {[sta::pin_sim_logic_value $sce] ne "1"} {
        return "is [sta::pin_sim_logic_value $sce] in shift mode, not 1"
    }
    return [list $cells $inversions]
}

# SCAN CHAIN
# A flip-flop's chain, found by following its Q forward and its SCD back
# through buffers and inverters: the chain's index and its flip-flops.
proc is_scan_flop {cell} {
    expr {[llength [get_pins -quiet -of_objects $cell -filter "name == SCD"]] == 1
        && [llength [get_pins -quiet -of_objects $cell -filter "name == SCE"]] == 1}
}

proc next_on_chain {output} {
    set found {}
    set frontier [list $output]
    while {[llength $frontier]} {
        set frontier [lassign $frontier pin]
        foreach load [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all] {
            if {[get_full_name $load] eq [get_full_name $pin]} continue
            if {[get_property $load is_port]} {
                if {[regexp {^scan_out\[\d+\]$} [get_full_name $load]]} {
                    lappend found [get_full_name $load]
                }
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[get_property $load name] eq "SCD" && [is_scan_flop $cell]} {
                lappend found [get_full_name $cell]
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend frontier [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $found
}

proc chain_of {flop} {
    set length 1
    set cell [get_cells $flop]
    while 1 {
        set next [next_on_chain [get_pins -of_objects $cell -filter "name == Q"]]
        if {[llength $next] != 1} {
            return [list "" "[get_full_name $cell] reaches [llength $next] scan sinks"]
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            regexp {\[(\d+)\]} $next -> index
            break
        }
        incr length
        set cell [get_cells $next]
    }
    set pin [get_pins -of_objects [get_cells $flop] -filter "name == SCD"]
    while 1 {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            return [list "" "[get_full_name $pin] has no single driver"]
        }
        if {[get_property $driver is_port]} {
            if {[get_full_name $driver] ne "scan_in\[$index\]"} {
                return [list "" "chain to scan_out\[$index\] starts at [get_full_name $driver]"]
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[is_scan_flop $cell]} {
            incr length
            set pin [get_pins -of_objects $cell -filter "name == SCD"]
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            return [list "" "chain passes [get_full_name $cell] ([get_property $cell ref_name])"]
        }
    }
    return [list $index $length]
}

# SIMULATION
# The scan shift simulation's result for each chain of the top: the chains it
# traced, and whether each shifted without a wrong bit.
set scan_log [input CHECK_SCAN_LOG]
set channel [open $scan_log]
set simulated {}
set passed 0
foreach line [split [read $channel] \n] {
    if {[regexp {^scan chain (\d+): (\d+) flip-flops traced, output after (\d+) shifts, 0 of \d+ bits wrong$} $line -> index traced shifted]
        && $traced == $shifted} {
        dict set simulated $index $traced
    }
    if {[regexp {^PASS scan_reacq_top: } $line]} {
        set passed 1
    }
}
close $channel
judge $passed simulation "$scan_log [expr {$passed ? "passed" : "has no PASS of the top"}], [dict size $simulated] chains shifted without a wrong bit"

# EXCEPTED PINS
set masters {}
foreach name $excepted {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set flop [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $pin name] ne "D" || ![is_scan_flop $cell]} {
        judge 0 pins "$name is not the D pin of a scan flip-flop ($master)"
        continue
    }
    if {![dict exists $masters $master]} {
        dict set masters $master [scan_selects_scd $master]
    }
    if {[dict get $masters $master] ne ""} {
        judge 0 function "$flop: [dict get $masters $master]"
        continue
    }
    set enable [enable_source [get_pins -of_objects $cell -filter "name == SCE"]]
    if {[llength $enable] != 2 || ![string is integer -strict [lindex $enable 0]]} {
        judge 0 enable "$flop: SCE $enable"
        continue
    }
    lassign [chain_of $flop] index length
    if {$index eq ""} {
        judge 0 chain "$flop: $length"
        continue
    }
    if {![dict exists $simulated $index] || [dict get $simulated $index] != $length} {
        judge 0 chain "$flop is on chain $index of $length flip-flops, which the simulation [expr {[dict exists $simulated $index] ? "traced with [dict get $simulated $index]" : "did not pass"}]"
        continue
    }
    puts [format "pin %-70s SCE from scan_en through %d cells, %d inverting; chain %d of %d flip-flops" \
        $name {*}$enable $index $length]
}
judge [expr {$failures == 0}] proof "[llength $excepted] excepted pins checked, [dict size $masters] cell types ([join [dict keys $masters] {, }]) select SCD when SCE is high"

verdict "SHIFT EXCEPTION CHECK"
