import argparse
import os
import re
import subprocess
import sys
import tempfile

# PINS THAT THE FUNCTIONAL CONSTRAINTS DO NOT TIME
# Only these may stand in the table without a clock or a budget of their own.
KNOWN = {
    "scan_clk": ("scan_clk", "shift mode only"),
}

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}
EDGE_TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="LEF of the block; a later file adds pins")
parser.add_argument("--sdc", action="append", required=True, help="constraints, read in order")
parser.add_argument("--macro", required=True)
parser.add_argument("--out", help="reStructuredText table, written only when every pin passes")
args = parser.parse_args()

failures = []


def fail(item, text):
    print(f"FAIL {item}: {text}")
    failures.append(item)


def stop(item, text):
    fail(item, text)
    print("PIN TABLE FAILED")
    sys.exit(1)


for path in args.lef + args.sdc:
    if not os.path.isfile(path):
        stop("input", f"missing input {path}")

# LEF
# Pins of the named macro, each with its direction, use and port rectangles
# on their layers.
size = None
pins = {}
for path in args.lef:
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO":
                macro = words[1] if words[1] == args.macro else None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    stop("lef", f"{where}: pin {pin} is defined twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                if words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                continue
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = [float(value) for value in words[1:5]]
                except ValueError:
                    stop("lef", f"{where}: unreadable rectangle")
                pins[pin]["shapes"].append((layer, box))
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
if size is None:
    stop("lef", f"no MACRO {args.macro} with a SIZE in {', '.join(args.lef)}")
if not pins:
    stop("lef", f"MACRO {args.macro} has no pins")
width, height = size

signals = {}
supplies = {}
for name, pin in pins.items():
    if not pin["shapes"]:
        fail("lef", f"pin {name} has no port shape")
        continue
    if pin["use"] in ("POWER", "GROUND"):
        supplies[name] = pin
        continue
    if pin["direction"] not in ("INPUT", "OUTPUT"):
        fail("lef", f"pin {name} has direction {pin['direction']}")
        continue
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    touching = []
    if x1 <= EDGE_TOLERANCE:
        touching.append(("west", (y1 + y2) / 2))
    if y2 >= height - EDGE_TOLERANCE:
        touching.append(("north", (x1 + x2) / 2))
    if x2 >= width - EDGE_TOLERANCE:
        touching.append(("east", (y1 + y2) / 2))
    if y1 <= EDGE_TOLERANCE:
        touching.append(("south", (x1 + x2) / 2))
    if len(touching) != 1:
        fail("edge", f"pin {name} at ({x1}, {y1}) to ({x2}, {y2}) touches {len(touching)} edges")
        continue
    edge, position = touching[0]
    signals[name] = {"direction": pin["direction"], "layer": layer, "edge": edge, "position": position}

# CONSTRAINTS
# The SDC files run in tclsh against stand-ins for the timer's commands, which
# report every constraint on a port. A command that has no stand-in stops the
# run, so no constraint goes unread.
STAND_INS = r"""
rename source source_sdc

# Bus bits written without braces ([*], [3]) reach the interpreter as commands,
# which the timer's own reader turns back into text.
proc unknown {args} {
    set name [lindex $args 0]
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+)$} $name]} { return "\[$name\]" }
    error "$name is not read"
}

# OBJECTS
# A collection is a list of {kind name} pairs.
proc objects {kind names} { lmap name $names { list $kind $name } }
proc names {kind collection} {
    lmap object $collection {
        if {[llength $object] != 2 || [lindex $object 0] ne $kind} { error "not a $kind: $object" }
        lindex $object 1
    }
}
proc matching {kind pool patterns} {
    set found {}
    foreach pattern [concat {*}$patterns] {
        set literal [string map {[ \\[ ] \\]} $pattern]
        set hits [lsearch -all -inline -glob $pool $literal]
        if {![llength $hits]} { error "get_${kind}s $pattern matches nothing" }
        lappend found {*}$hits
    }
    objects $kind [lsort -unique $found]
}
set ::clocks {}
proc get_ports {args} { matching port $::port_names $args }
proc get_clocks {args} { matching clock $::clocks $args }
proc all_inputs {} { objects port $::inputs }
proc all_outputs {} { objects port $::outputs }
proc current_design {} { objects design [list $::macro] }
proc clock_name {value} {
    if {[llength [lindex $value 0]] == 2} { return [lindex [names clock $value] 0] }
    lindex [names clock [get_clocks $value]] 0
}

# Options of a command: flags, options with a value, and the rest in order.
proc options {arguments flags valued} {
    set found {}
    set rest {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        if {$word in $flags} {
            dict set found $word 1
        } elseif {$word in $valued} {
            set arguments [lassign $arguments value]
            dict set found $word $value
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "option $word is not read"
        } else {
            lappend rest $word
        }
    }
    list $found $rest
}
proc record {args} { puts [join $args \t] }

# CLOCKS
proc create_clock {args} {
    lassign [options $args {} {-name -period -waveform}] found rest
    foreach port [names port [concat {*}$rest]] {
        set name [expr {[dict exists $found -name] ? [dict get $found -name] : $port}]
        lappend ::clocks $name
        record clock $port $name [dict get $found -period]
    }
}
proc create_generated_clock {args} {
    lassign [options $args {} {-name -source -divide_by -multiply_by}] found rest
    set source [names port [dict get $found -source]]
    foreach port [names port [concat {*}$rest]] {
        lappend ::clocks [dict get $found -name]
        record generated $port [dict get $found -name] $source [dict get $found -divide_by]
    }
}
proc set_clock_uncertainty {args} {}
proc set_timing_derate {args} {}

# MODE, LIMITS AND BOUNDARY
proc set_case_analysis {value ports} {
    foreach port [names port $ports] { record case $port $value }
}
proc set_max_transition {args} {
    lassign [options $args {-clock_path} {}] found rest
    lassign $rest value collection
    if {[dict exists $found -clock_path]} {
        record clock_slew [join [names clock $collection] {, }] $value
    } else {
        names design $collection
        record data_slew $value
    }
}
proc set_driving_cell {args} {
    lassign [options $args {} {-lib_cell -pin}] found rest
    foreach port [names port [concat {*}$rest]] {
        record driver $port [dict get $found -lib_cell] [dict get $found -pin]
    }
}
proc set_load {value ports} {
    foreach port [names port $ports] { record load $port $value }
}

# The sign-off command's SDC procedures put each budget at the clock's mean arrival
# at the block's registers, which only a timer with the layout can find.
proc source {path} {
    if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
        error "source $path is not read"
    }
}
proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean }

# PORT BUDGETS
proc port_delay {kind arguments} {
    lassign [options $arguments {-max -min -add_delay} {-clock -reference_pin}] found rest
    lassign $rest value ports
    set sides {}
    foreach side {min max} {
        if {[dict exists $found -$side]} { lappend sides $side }
    }
    if {![llength $sides]} { set sides {min max} }
    set clock [clock_name [dict get $found -clock]]
    set reference [expr {[dict exists $found -reference_pin] ? "mean" : "port"}]
    foreach port [names port $ports] {
        foreach side $sides { record $kind $port $clock $side $value $reference }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_max_delay {args} {
    lassign [options $args {-ignore_clock_latency} {-from -to}] found rest
    foreach side {-from -to} {
        if {![dict exists $found $side]} continue
        foreach object [dict get $found $side] {
            if {[lindex $object 0] eq "port"} { record max_delay [lindex $object 1] [lindex $rest 0] }
        }
    }
}
proc set_false_path {args} {
    lassign [options $args {-hold -setup} {-from -to}] found rest
    set paths [expr {[dict exists $found -hold] ? "hold" : [dict exists $found -setup] ? "setup" : "both"}]
    foreach side {-from -to} {
        if {![dict exists $found $side]} continue
        foreach object [dict get $found $side] {
            if {[lindex $object 0] eq "port"} { record false [lindex $object 1] $paths }
        }
    }
}
"""


def number(value):
    text = f"{float(value):.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def tcl_list(values):
    return "{" + " ".join("{" + value + "}" for value in values) + "}"


with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "constraints.tcl")
    with open(script, "w") as channel:
        channel.write(STAND_INS)
        channel.write(f"set ::macro {{{args.macro}}}\n")
        channel.write(f"set ::port_names {tcl_list(sorted(signals) + sorted(supplies))}\n")
        for direction in ("INPUT", "OUTPUT"):
            names = sorted(name for name, signal in signals.items() if signal["direction"] == direction)
            channel.write(f"set ::{direction.lower()}s {tcl_list(names)}\n")
        for path in args.sdc:
            channel.write(f"if {{[catch {{source_sdc {{{os.path.abspath(path)}}}}} message]}} "
                          f"{{ set line ?; regexp {{\\(file \"[^\"]*\" line ([0-9]+)\\)}} $::errorInfo - line; "
                          f"puts stderr \"{path}, line $line: $message\"; exit 1 }}\n")
    try:
        run = subprocess.run(["tclsh", script], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop("sdc", f"tclsh could not read the constraints: {error}")
if run.returncode != 0:
    stop("sdc", " ".join(run.stderr.split()) or f"tclsh exited with {run.returncode}")
constraints = [line.split("\t") for line in run.stdout.splitlines()]

# BUDGETS OF EACH PIN
clock_ports = {}
delays = {}
bounds = {}
false_paths = {}
cases = {}
drivers = {}
loads = {}
clock_slews = []
data_slews = []
for entry in constraints:
    kind, rest = entry[0], entry[1:]
    if kind == "clock":
        clock_ports[rest[0]] = (rest[1], f"period {number(rest[2])}")
    elif kind == "generated":
        clock_ports[rest[0]] = (rest[1], f"{rest[2]} / {rest[3]}")
    elif kind in ("input", "output"):
        port, clock, side, value, reference = rest
        delays.setdefault(port, {"kind": kind, "clock": clock, "reference": reference})
        if delays[port]["clock"] != clock or delays[port]["kind"] != kind:
            fail("budget", f"{port} has delays against {delays[port]['clock']} and {clock}")
        delays[port][side] = float(value)
    elif kind == "max_delay":
        bounds[rest[0]] = float(rest[1])
    elif kind == "false":
        false_paths.setdefault(rest[0], set()).add(rest[1])
    elif kind == "case":
        cases[rest[0]] = rest[1]
    elif kind == "driver":
        drivers[rest[0]] = f"{rest[1]} ({rest[2]})"
    elif kind == "load":
        loads[rest[0]] = f"{float(rest[1]) * 1000:g} fF"
    elif kind == "clock_slew":
        clock_slews.append((rest[0], rest[1]))
    elif kind == "data_slew":
        data_slews.append(rest[0])
    else:
        stop("sdc", f"unread record {entry}")

for name, signal in signals.items():
    if name in clock_ports:
        signal["clock"], signal["budget"] = clock_ports[name]
    elif name in delays:
        delay = delays[name]
        if "min" not in delay or "max" not in delay:
            fail("budget", f"{name} has no {'min' if 'min' not in delay else 'max'} {delay['kind']} delay")
            continue
        signal["clock"] = delay["clock"] + (" (mean)" if delay["reference"] == "mean" else " (port)")
        signal["budget"] = f"{number(delay['min'])} to {number(delay['max'])}"
    elif name in bounds:
        if "hold" not in false_paths.get(name, ()):
            fail("budget", f"{name} is bounded to {bounds[name]:g} ns but keeps a hold check")
        signal["clock"] = "asynchronous"
        signal["budget"] = f"at most {number(bounds[name])}, no hold"
    elif name in cases:
        signal["clock"] = "static"
        signal["budget"] = f"{cases[name]} by case analysis"
    elif name in KNOWN:
        signal["clock"], signal["budget"] = KNOWN[name]
    else:
        fail("budget", f"{name} ({signal['direction'].lower()}, {signal['edge']} edge) has no clock or budget "
                       f"in {', '.join(args.sdc)}")
        continue
    if signal["direction"] == "INPUT":
        signal["boundary"] = drivers.get(name, "")
    else:
        signal["boundary"] = loads.get(name, "")
    if not signal["boundary"]:
        fail("budget", f"{name} has no {'driving cell' if signal['direction'] == 'INPUT' else 'load'}")

# ROWS
# Bits of one bus share a row where they agree in edge, layer, clock, budget
# and boundary.
rows = {}
for name, signal in signals.items():
    if "clock" not in signal:
        continue
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    key = (base, signal["edge"], signal["direction"], signal["layer"], signal["clock"], signal["budget"],
           signal["boundary"])
    rows.setdefault(key, []).append((bit, signal["position"]))


def bits_text(bits):
    if bits == [None]:
        return ""
    numbers = sorted(bits, reverse=True)
    if numbers == list(range(numbers[0], numbers[-1] - 1, -1)):
        return f"[{numbers[0]}:{numbers[-1]}]" if len(numbers) > 1 else f"[{numbers[0]}]"
    return "[" + ",".join(str(bit) for bit in numbers) + "]"


def span_text(edge, positions):
    axis = "x" if edge in ("north", "south") else "y"
    low, high = min(positions), max(positions)
    return f"{axis} {low:.2f}" if abs(high - low) < 0.005 else f"{axis} {low:.2f} to {high:.2f}"


tables = {edge: [] for edge in EDGES}
for key, bits in rows.items():
    base, edge, direction, layer, clock, budget, boundary = key
    positions = [position for _, position in bits]
    # West and east run from north to south, north and south from west to east.
    order = -max(positions) if edge in ("west", "east") else min(positions)
    tables[edge].append((order, base + bits_text([bit for bit, _ in bits]), DIRECTIONS[direction],
                         layer, span_text(edge, positions), clock, budget, boundary, len(bits)))

if failures:
    print(f"PIN TABLE FAILED: {len(failures)}")
    sys.exit(1)

# OUTPUT
lines = [
    f".. Generated by scripts/pin_table.py from {' and '.join(args.lef + args.sdc)}. Do not edit.",
    "",
]


def table(caption, header, body):
    lines.extend([f".. list-table:: {caption}", "   :header-rows: 1", ""])
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")


header = ["pins", "dir", "layer", "position (um)", "clock", "budget (ns)", "driver or load"]
for edge in EDGES:
    body = sorted(tables[edge])
    if not body:
        continue
    count = sum(row[-1] for row in body)
    table(f"{edge.capitalize()} edge, {count} pins", header,
          [[f"``{row[1]}``"] + list(row[2:5]) + [row[5], row[6], row[7]] for row in body])
    print(f"{edge}: {count} pins in {len(body)} rows")

supply_rows = []
for name, pin in sorted(supplies.items()):
    by_layer = {}
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        horizontal = x2 - x1 >= y2 - y1
        long_side, short_side = (x2 - x1, y2 - y1) if horizontal else (y2 - y1, x2 - x1)
        # Only straps across the block count; short shapes are pin landings at its edges.
        if long_side < 0.5 * (width if horizontal else height):
            continue
        centre = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
        by_layer.setdefault((layer, horizontal, short_side), set()).add(round(centre, 3))
    for (layer, horizontal, strap_width), centres in sorted(by_layer.items()):
        centres = sorted(centres)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        axis = "y" if horizontal else "x"
        supply_rows.append([f"``{name}``", layer, "horizontal" if horizontal else "vertical", f"{strap_width:g}",
                            str(len(centres)), f"{axis} {number(centres[0])} to {number(centres[-1])}",
                            ", ".join(number(step) for step in steps)])
if supply_rows:
    table("Supply straps", ["net", "layer", "direction", "width (um)", "straps", "centres (um)", "pitch (um)"],
          supply_rows)
    print(f"supply: {len(supply_rows)} strap sets")

limits = []
if data_slews:
    limits.append(f"{number(data_slews[-1])} ns on every pin")
limits.extend(f"{number(value)} ns on the clock paths of {clocks}" for clocks, value in clock_slews)
if limits:
    lines.append(f"Transition limits of the constraints: {'; '.join(limits)}.")
    lines.append("")

print(f"PASS budget: {len(signals)} signal pins, each with a clock, a budget or a known role")
if args.out:
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines))
    print(f"table written to {args.out}")
print("PIN TABLE PASSED")
