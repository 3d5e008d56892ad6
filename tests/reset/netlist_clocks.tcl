# Writes the module netlist_clocks for a reset testbench: every clock gate's
# output and one clock pin of every net that clocks a flip-flop, gate or SRAM,
# taken from the netlists and named by their path under the testbench's dut.
# With -gated the netlists must contain at least one clock gate.
# tclsh netlist_clocks.tcl ?-gated? OUTPUT ROOT TOP NETLIST...

set gated 0
if {[lindex $argv 0] eq "-gated"} {
    set gated 1
    set argv [lrange $argv 1 end]
}
lassign $argv output_file root top_module
set netlist_files [lrange $argv 3 end]

# PARSING
# Names keep their escapes, since they are written back as hierarchical
# references. An escaped name ends at the first white space.
set modules {}
foreach file $netlist_files {
    if {![file isfile $file]} {
        puts "FAIL reset clocks: no netlist $file"
        exit 1
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    foreach body [regexp -all -inline {\nmodule\s.*?\nendmodule} "\n$text"] {
        regexp {^\s*module\s+([^\s(]+)} $body -> module
        set instances {}
        set body [string range $body [string first ";" $body]+1 end-9]
        foreach statement [split $body ";"] {
            set statement [string trim [string map {\n " "} $statement]]
            if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell name pins]} continue
            if {$cell in {input output inout wire assign}} continue
            set connections {}
            foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
                dict set connections $pin [string trim $expression]
            }
            lappend instances [list $cell [string trim $name] $connections]
        }
        dict set modules $module $instances
    }
}
if {![dict exists $modules $top_module]} {
    puts "FAIL reset clocks: module $top_module not found"
    exit 1
}

# CLOCK PINS
# A module instance of a parsed netlist is entered under its own path. Each
# net that reaches a clock pin is checked at one of its pins, and each gate
# at its output.
proc reference {path name} {
    if {[string index $name 0] eq "\\"} {
        return "$path.$name "
    }
    return "$path.$name"
}

set gates {}
set clock_pins {}
set spare_outputs {}
proc collect {module path label} {
    global modules gates clock_pins spare_outputs
    set seen {}
    foreach instance [dict get $modules $module] {
        lassign $instance cell name connections
        set instance_label "$label.[string trimleft $name \\]"
        if {[dict exists $modules $cell]} {
            collect $cell [reference $path $name] $instance_label
            continue
        }
        if {[regexp {^sg13g2_s?lgcp_} $cell]} {
            lappend gates [list "[reference $path $name].GCLK" $instance_label]
        }
        # A spare's outputs are open, so they are read at the cell's own pins.
        if {[regexp {^\\?spare_g\d+_} $name]} {
            foreach {pattern pin} {{^sg13g2_(mux2|buf|xor2)_} X {^sg13g2_dfrbpq_} Q {^sg13g2_tielo} L_LO {^sg13g2_} Y} {
                if {[regexp $pattern $cell]} {
                    lappend spare_outputs [list "[reference $path $name].$pin" "$instance_label $pin"]
                    break
                }
            }
        }
        dict for {pin net} $connections {
            if {$pin ni {CLK A_CLK B_CLK} || $net eq ""} continue
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            lappend clock_pins [list "[reference $path $name].$pin" "$instance_label $pin"]
        }
    }
}
collect $top_module $root dut

puts "netlist clocks: [llength $gates] clock gates, [llength $clock_pins] clock nets, [llength $spare_outputs] spare outputs under $root"
if {![llength $clock_pins]} {
    puts "FAIL reset clocks: no clock pin in $top_module"
    exit 1
}
if {$gated && ![llength $gates]} {
    puts "FAIL reset clocks: no clock gate (sg13g2_slgcp) in a netlist that should have them"
    exit 1
}

# CHECKER
# The clocks are sampled every nanosecond while the testbench checks, so that
# every high phase is seen, since a gate with an unknown enable gives an
# unknown clock only while its input clock is high.
proc signal_block {name entries} {
    set count [llength $entries]
    set lines {}
    lappend lines "  localparam int [string toupper $name] = $count;"
    lappend lines "  wire \[[expr {max($count, 1)} - 1]:0\] $name;"
    lappend lines "  string ${name}_names \[[expr {max($count, 1)}]\];"
    lappend lines "  bit ${name}_seen \[[expr {max($count, 1)}]\];"
    set index 0
    foreach entry $entries {
        lassign $entry signal label
        lappend lines "  assign $name\[$index\] = $signal;"
        incr index
    }
    if {!$count} {
        lappend lines "  assign $name = 1'b0;"
    }
    lappend lines "  initial begin"
    set index 0
    foreach entry $entries {
        lassign $entry signal label
        lappend lines "    ${name}_names\[$index\] = \"$label\";"
        incr index
    }
    lappend lines "  end"
    return [join $lines \n]
}

set channel [open $output_file w]
puts $channel "`timescale 1ns/1ps

module netlist_clocks (
  input logic checking
);

[signal_block gate_clocks $gates]

[signal_block clock_pins $clock_pins]

[signal_block spare_outputs $spare_outputs]

  int unknown_gates;
  int unknown_pins;
  int unknown_spares;
  int samples;

  task automatic report(input string kind, input string name);
    if (unknown_gates + unknown_pins + unknown_spares <= 20) begin
      \$display(\"unknown %s %s at %t\", kind, name, \$realtime);
    end
  endtask

  initial begin
    unknown_gates = 0;
    unknown_pins = 0;
    unknown_spares = 0;
    samples = 0;
    forever begin
      #1.0;
      if (checking) begin
        samples++;
        if (GATE_CLOCKS > 0 && \$isunknown(gate_clocks)) begin
          for (int index = 0; index < GATE_CLOCKS; index++) begin
            if (\$isunknown(gate_clocks\[index\]) && !gate_clocks_seen\[index\]) begin
              gate_clocks_seen\[index\] = 1'b1;
              unknown_gates++;
              report(\"gated clock\", gate_clocks_names\[index\]);
            end
          end
        end
        if (\$isunknown(clock_pins)) begin
          for (int index = 0; index < CLOCK_PINS; index++) begin
            if (\$isunknown(clock_pins\[index\]) && !clock_pins_seen\[index\]) begin
              clock_pins_seen\[index\] = 1'b1;
              unknown_pins++;
              report(\"clock pin\", clock_pins_names\[index\]);
            end
          end
        end
        if (SPARE_OUTPUTS > 0 && \$isunknown(spare_outputs)) begin
          for (int index = 0; index < SPARE_OUTPUTS; index++) begin
            if (\$isunknown(spare_outputs\[index\]) && !spare_outputs_seen\[index\]) begin
              spare_outputs_seen\[index\] = 1'b1;
              unknown_spares++;
              report(\"spare output\", spare_outputs_names\[index\]);
            end
          end
        end
      end
    end
  end

endmodule"
close $channel
