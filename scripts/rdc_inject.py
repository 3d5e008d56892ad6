#!/usr/bin/env python3
"""Write the testbench monitor of the reset-domain crossing points, which gives their receivers metastability."""

import argparse
import collections
import os
import re
import sys
import tomllib

# A receiving edge that comes this long after an asynchronous change of one of
# its sources captures a random value. The setup of sg13g2_sdfrbpq_1 at the
# slow corner (1.08 V, 125 C) is 0.17 to 0.51 ns for data and clock slews up
# to 0.52 ns, and its hold is negative there (-0.08 ns at most), so the whole
# window in which a changing input can leave it metastable lies before the edge.
WINDOW_NS = 0.5

# Gray-coded receivers take their old or their new value whole.
GRAY = re.compile(r"gray", re.I)

KINDS = ("flop", "gate", "macro")
KIND_CODE = {"flop": 0, "gray": 1, "gate": 2, "macro": 3}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_connections(path):
    if not os.path.isfile(path):
        fail(f"no connection list {path}")
    connections = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}: {line}")
            source, source_clock, receiver, receiver_clock, kind, pin = fields
            if kind not in KINDS:
                fail(f"{path}:{number}: unknown receiver kind {kind}")
            connections.append((source, source_clock, receiver, receiver_clock, kind, pin))
    if not connections:
        fail(f"{path} lists no connection")
    return connections


# STANDING POINTS
def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_exclusions(path):
    """Points of the disposition table that stand, as (label, source, receiver) patterns."""
    if not os.path.isfile(path):
        fail(f"no disposition table {path}")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    rows = table.get("point", [])
    if not isinstance(rows, list) or not all(isinstance(row, dict) for row in rows):
        fail(f"{path}: point is not an array of tables")
    standing = []
    for number, row in enumerate(rows, 1):
        for key in ("source", "receiver", "disposition"):
            if not isinstance(row.get(key), str) or not row[key]:
                fail(f"{path}: point row {number} has no {key}")
        if row["disposition"] == "stands":
            standing.append((f"{row['source']} -> {row['receiver']}", pattern(row["source"]), pattern(row["receiver"])))
    return standing


# RTL NAMES
RTL_KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "bit", "var", "integer", "int", "byte",
                "shortint", "longint", "signed", "unsigned", "const", "localparam", "parameter", "genvar"}
DECLARATION_START = RTL_KEYWORDS - {"signed", "unsigned", "localparam", "parameter", "genvar", "const"}
BLOCK_WORDS = r"^.*\b(begin|end|endcase|endfunction|endtask|endgenerate|else|generate)\b(\s*:\s*\w+)?"


def strip_brackets(text):
    depth = 0
    out = []
    for character in text:
        if character in "[(":
            depth += 1
        elif character in "])":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def declared_names(statement, types):
    words = statement.split()
    if not words or not (words[0] in DECLARATION_START or words[0] in types):
        return []
    names = []
    for element in strip_brackets(statement).split(","):
        element = element.split("=")[0]
        found = re.findall(r"[A-Za-z_]\w*", element)
        if found and found[-1] not in RTL_KEYWORDS and found[-1] not in types:
            names.append(found[-1])
    return names


def read_rtl(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no source {path}")
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = module.group(1), module.group(2)
            types = set(re.findall(r"\btypedef\b(?:[^;{}]*\{[^{}]*\})?[^;{}]*?(\w+)\s*;", body))
            signals = set()
            header = re.match(r"\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", body, re.S)
            ports = set()
            if header:
                for piece in header.group(2).split(","):
                    words = piece.split()
                    if words and (words[0] in DECLARATION_START or words[0] in types):
                        ports.update(declared_names(piece, types))
                    else:
                        ports.update(re.findall(r"[A-Za-z_]\w*", strip_brackets(piece))[-1:])
            signals |= ports
            # A declaration may follow the end of a block within one statement
            for statement in body.split(";"):
                statement = re.sub(BLOCK_WORDS, "", statement, flags=re.S).strip()
                signals.update(declared_names(statement, types))
            instances = {}
            for instance in re.finditer(r"\b([A-Za-z_]\w*)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*\(\s*\.",
                                        body):
                instances[instance.group(3)] = instance.group(1)
            labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
            modules[name] = {"signals": signals, "ports": ports, "instances": instances, "labels": labels}
    return modules


def split_rtl(name):
    parts = []
    for component in name.split("/"):
        depth = 0
        current = ""
        for character in component:
            if character == "[":
                depth += 1
            elif character == "]":
                depth -= 1
            if character == "." and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
        parts.append(current)
    return parts


def map_rtl(modules, top, name, leaf):
    """The hierarchical RTL reference of a netlist name, or None."""
    module = top
    parts = split_rtl(name)
    for position, part in enumerate(parts):
        base = part.split("[")[0]
        last = position == len(parts) - 1
        if module is None:
            return None
        entry = modules[module]
        if last and leaf == "signal":
            return ".".join(parts) if base in entry["signals"] else None
        if base in entry["instances"]:
            module = entry["instances"][base]
            if module not in modules:
                module = None
                if not last:
                    return None
        elif base in entry["labels"] and not last:
            continue
        else:
            return None
    return ".".join(parts)


# NETLIST NAMES
NET_INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
NET_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = module.group(1), module.group(3)
            ports = set()
            for declaration in re.finditer(r"^\s*(?:input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]+);", body, re.M):
                ports.update(port.strip().lstrip("\\") for port in declaration.group(1).split(","))
            cells = {}
            stripped = collections.defaultdict(list)
            for instance in NET_INSTANCE.finditer(body):
                master, instance_name = instance.group(1), instance.group(2).lstrip("\\")
                if master in ("input", "output", "inout", "wire", "assign", "module", "supply0", "supply1"):
                    continue
                pins = {pin.group(1): pin.group(2).strip() for pin in NET_PIN.finditer(instance.group(3))}
                cells[instance_name] = (master, pins)
                stripped[re.sub(r"\$_\w+$", "", instance_name)].append(instance_name)
            modules[name] = {"ports": ports, "cells": cells, "stripped": stripped}
    for module in modules.values():
        module["levels"] = [(instance, master) for instance, (master, _) in module["cells"].items() if master in modules]
    return modules


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def map_netlist(modules, top, name, exact=False):
    """The hierarchical reference and master of the instance behind a netlist name, or None."""
    module = modules[top]
    path = []
    rest = name
    while True:
        descended = False
        for instance, master in module["levels"]:
            if rest.startswith(instance + "/"):
                path.append(escape(instance))
                rest = rest[len(instance) + 1:]
                module = modules[master]
                descended = True
                break
        if not descended:
            break
    if rest in module["cells"]:
        found = rest
    elif exact:
        return None
    else:
        candidates = module["stripped"].get(rest, [])
        if len(candidates) != 1:
            return None
        found = candidates[0]
    master, pins = module["cells"][found]
    return ".".join(path + [escape(found)]), master, pins, found


# MONITOR TEXT
def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def array(values, per_line=8):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(str(value) for value in values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connections", required=True, help="connection list of the point listing")
    parser.add_argument("--exclude", help="disposition table: points that stand are left out")
    parser.add_argument("--names", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL sources or netlists of the design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the design's instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--probe", action="append", default=[],
                        help="LABEL=NAME or LABEL=NAME:WIDTH, a register that the testbench reads as `PROBE_LABEL")
    args = parser.parse_args()

    connections = read_connections(args.connections)

    # Standing points
    if args.exclude:
        rows = read_exclusions(args.exclude)
        kept = []
        matched = collections.Counter()
        for connection in connections:
            hit = next((label for label, source, receiver in rows
                        if source.match(connection[0]) and receiver.match(connection[2])), None)
            if hit:
                matched[hit] += 1
            else:
                kept.append(connection)
        for label, _, _ in rows:
            print(f"stands {label}: {matched[label]} connections left out")
        connections = kept
        if not connections:
            fail("every connection is excluded")

    if args.names == "rtl":
        design = read_rtl(args.design)
    else:
        design = read_netlists(args.design)
    if args.top not in design:
        fail(f"no module {args.top} in the design")
    clock_ports = design[args.top]["ports"]

    def clock_index(name, clocks, owner):
        if name not in clock_ports:
            fail(f"clock {name} of {owner} is no port of {args.top}")
        if name not in clocks:
            clocks.append(name)
        return clocks.index(name)

    def register(name):
        """Reference of a register's output, and of its data input in a netlist."""
        if args.names == "rtl":
            reference = map_rtl(design, args.top, name, "signal")
            if reference is None:
                fail(f"cannot map {name} to the RTL of {args.top}")
            return f"{args.scope}.{reference}", None
        found = map_netlist(design, args.top, name)
        if found is None:
            fail(f"cannot map {name} to one register of the netlist of {args.top}")
        reference, master, pins, _ = found
        if "Q" not in pins:
            fail(f"{name} ({master}) has no Q pin")
        return f"{args.scope}.{reference}.Q", f"{args.scope}.{reference}.D" if "D" in pins else None

    def logical(name):
        """A register's own value in a netlist. Synthesis keeps a register whose
        asynchronous reset value is 1 in a flip-flop with a clear alone, as its
        complement."""
        output, _ = register(name)
        _, _, pins, instance = map_netlist(design, args.top, name)
        if re.search(r"\$_DFFE?_[PN][PN]1[PN]?_$", instance) and "SET_B" not in pins:
            return f"~{output}"
        return output

    # Tables
    clocks = []
    sources = {}
    receivers = {}
    links = collections.defaultdict(list)
    for source, source_clock, receiver, receiver_clock, kind, pin in connections:
        if source not in sources:
            sources[source] = (len(sources), clock_index(source_clock, clocks, source), register(source)[0])
        if receiver not in receivers:
            if kind == "macro":
                if args.names == "rtl":
                    reference = map_rtl(design, args.top, receiver, "instance")
                else:
                    reference = map_netlist(design, args.top, receiver, exact=True)
                if reference is None:
                    fail(f"cannot map macro {receiver} of {args.top}")
                receivers[receiver] = (len(receivers), -1, "macro", None, None)
            elif kind == "gate":
                if args.names == "netlist" and map_netlist(design, args.top, receiver, exact=True) is None:
                    fail(f"cannot map clock gate {receiver} of {args.top}")
                receivers[receiver] = (len(receivers), clock_index(receiver_clock, clocks, receiver), "gate", None, None)
            else:
                output, data = register(receiver)
                if args.names == "netlist" and data is None:
                    fail(f"{receiver} has no D pin")
                flavour = "gray" if GRAY.search(receiver) else "flop"
                receivers[receiver] = (len(receivers), clock_index(receiver_clock, clocks, receiver), flavour, output, data)
        if receivers[receiver][0] not in links[sources[source][0]]:
            links[sources[source][0]].append(receivers[receiver][0])

    source_list = sorted(sources.items(), key=lambda item: item[1][0])
    receiver_list = sorted(receivers.items(), key=lambda item: item[1][0])
    buses = {}
    receiver_bus = []
    for name, (_, _, flavour, _, _) in receiver_list:
        if flavour == "gray":
            bus = re.sub(r"\[\d+\]$", "", name)
            buses.setdefault(bus, len(buses))
            receiver_bus.append(buses[bus])
        else:
            receiver_bus.append(-1)
    first = []
    count = []
    flat = []
    domains = []
    for index in range(len(source_list)):
        first.append(len(flat))
        count.append(len(links[index]))
        flat.extend(links[index])
        mask = 0
        for receiver in links[index]:
            if receiver_list[receiver][1][1] >= 0 and receiver_list[receiver][1][2] in ("flop", "gray"):
                mask |= 1 << receiver_list[receiver][1][1]
        domains.append(mask)
    if len(clocks) > 31:
        fail("more than 31 clocks")

    # Probe macros
    macros = []
    for probe in args.probe:
        match = re.fullmatch(r"(\w+)=([^:]+)(?::(\d+))?", probe)
        if not match:
            fail(f"probe {probe} is not LABEL=NAME or LABEL=NAME:WIDTH")
        label, name, width = match.group(1), match.group(2), match.group(3)
        if args.names == "rtl":
            reference = map_rtl(design, args.top, name, "signal")
            if reference is None:
                fail(f"cannot map probe {name} to the RTL of {args.top}")
            text = f"{args.scope}.{reference}"
        else:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in reversed(range(int(width)))]
            references = [logical(bit) for bit in bits]
            text = references[0] if len(references) == 1 else "{" + ", ".join(references) + "}"
        macros.append(f"`define PROBE_{label} {text}")

    kinds = collections.Counter(entry[2] for _, entry in receiver_list)
    scope = args.scope
    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("")
    if macros:
        emit("// Registers that the testbench reads, in the names of this design")
        lines.extend(macros)
        emit("")
    emit(f"// Reset-domain crossing points of {args.top} ({args.names} names), watched and given metastability.")
    emit("module rdc_monitor;")
    emit("")
    emit(f"  localparam realtime WINDOW = {WINDOW_NS};   // ns before a receiving edge")
    emit(f"  localparam int SOURCES = {len(source_list)};")
    emit(f"  localparam int RECEIVERS = {len(receiver_list)};")
    emit(f"  localparam int LINKS = {len(flat)};")
    emit(f"  localparam int CLOCKS = {len(clocks)};")
    emit(f"  localparam int BUSES = {max(len(buses), 1)};")
    emit("  localparam int ERRORS_SHOWN = 50;")
    emit("  localparam byte FLOP = 0;")
    emit("  localparam byte GRAY = 1;")
    emit("")
    emit("  bit armed;                 // set by the testbench once its own resets are over")
    emit("  int async_changes;")
    emit("  int injections;")
    emit("")
    emit("  // CLOCKS")
    emit(f"  string clock_name [CLOCKS] = {array([sv_string(clock) for clock in clocks])};")
    emit("  realtime last_edge [CLOCKS];")
    emit("")
    for index, clock in enumerate(clocks):
        emit(f"  always @(posedge {scope}.{clock}) last_edge[{index}] = $realtime;")
    emit("")
    emit("  task automatic wait_edge(input int clock);")
    emit("    case (clock)")
    for index, clock in enumerate(clocks):
        emit(f"      {index}: @(posedge {scope}.{clock});")
    emit("    endcase")
    emit("  endtask")
    emit("")
    emit("  // POINTS")
    emit(f"  string source_name [SOURCES] = {array([sv_string(name) for name, _ in source_list], 4)};")
    emit(f"  int source_clock [SOURCES] = {array([entry[1] for _, entry in source_list], 32)};")
    emit(f"  int receiver_clocks [SOURCES] = {array([mask for mask in domains], 32)};")
    emit(f"  int first_link [SOURCES] = {array(first, 16)};")
    emit(f"  int link_count [SOURCES] = {array(count, 32)};")
    emit(f"  int link_receiver [LINKS] = {array(flat, 16)};")
    emit(f"  string receiver_name [RECEIVERS] = {array([sv_string(name) for name, _ in receiver_list], 4)};")
    emit(f"  int receiver_clock [RECEIVERS] = {array([entry[1] for _, entry in receiver_list], 32)};")
    emit(f"  byte receiver_kind [RECEIVERS] = {array([KIND_CODE[entry[2]] for _, entry in receiver_list], 32)};")
    emit(f"  int receiver_bus [RECEIVERS] = {array(receiver_bus, 32)};")
    emit("  realtime injected_at [RECEIVERS];")
    emit("  realtime bus_edge [BUSES];")
    emit("  bit bus_keeps_old [BUSES];")
    emit("")
    emit("  initial begin")
    emit('    $display("rdc_monitor: %0d source bits, %0d receivers; %0d clock gates and %0d macros are watched '
         'through their sources only", SOURCES, RECEIVERS, ' + f"{kinds['gate']}, {kinds['macro']});")
    emit("  end")
    emit("")
    emit("  final begin")
    emit('    $display("FIGURE rdc_async_changes %0d", async_changes);')
    emit('    $display("FIGURE rdc_injections %0d", injections);')
    emit("  end")
    emit("")
    emit("  // SOURCE BITS")
    for name, (index, _, reference) in source_list:
        emit(f"  always @({reference}) source_changed({index});")
    emit("")
    emit("  // A change in the time step of an edge of the source's own clock is a")
    emit("  // clocked one. The edge may be recorded after the change within that step,")
    emit("  // so the test is repeated one time step later.")
    emit("  task automatic source_changed(input int source);")
    emit("    realtime now;")
    emit("    if (!armed) return;")
    emit("    now = $realtime;")
    emit("    if (last_edge[source_clock[source]] == now) return;")
    emit("    fork")
    emit("      begin")
    emit("        #1ps;")
    emit("        if (last_edge[source_clock[source]] != now) off_edge(source, now);")
    emit("      end")
    emit("    join_none")
    emit("  endtask")
    emit("")
    emit("  task automatic off_edge(input int source, input realtime now);")
    emit("    int receiver;")
    emit("    async_changes++;")
    emit("    receiver = link_receiver[first_link[source]];")
    emit("    if (async_changes <= ERRORS_SHOWN) begin")
    emit('      $error("reset-domain crossing %s -> %s%s changed at %0.3f ns, off an edge of %s", source_name[source],')
    emit('             receiver_name[receiver], link_count[source] > 1 ? $sformatf(" and %0d more", link_count[source] - 1) : "",')
    emit("             now, clock_name[source_clock[source]]);")
    emit("    end else if (async_changes == ERRORS_SHOWN + 1) begin")
    emit('      $error("further asynchronous changes are counted only");')
    emit("    end")
    emit("    for (int clock = 0; clock < CLOCKS; clock++) begin")
    emit("      if (receiver_clocks[source][clock]) begin")
    emit("        automatic int domain = clock;")
    emit("        fork")
    emit("          inject(source, domain, now);")
    emit("        join_none")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")
    if args.names == "rtl":
        emit_rtl_injection(emit, receiver_list)
    else:
        emit_netlist_injection(emit, receiver_list)
    emit("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(source_list)} source bits, {len(flat)} links, {len(receiver_list)} receivers: "
          f"{kinds['flop']} flip-flops and {kinds['gray']} Gray bits injected, {kinds['gate']} clock gates and "
          f"{kinds['macro']} macros watched through their sources only; clocks {' '.join(clocks)}")



def emit_rtl_injection(emit, receiver_list):
    flops = [(index, entry) for index, (_, entry) in enumerate(receiver_list) if entry[2] in ("flop", "gray")]
    gray = [(index, entry) for index, entry in flops if entry[2] == "gray"]
    emit("  // INJECTION")
    emit("  // After the receiving edge has been evaluated, the register takes a random")
    emit("  // value in each bit, or a Gray bus its old or its new value whole.")
    emit("  task automatic inject(input int source, input int clock, input realtime change);")
    emit("    realtime edge_time;")
    emit("    int receiver;")
    emit("    int bus;")
    emit("    bit old_value [int];")
    emit("    wait_edge(clock);")
    emit("    edge_time = $realtime;")
    emit("    if (edge_time - change > WINDOW) return;")
    emit("    for (int link = first_link[source]; link < first_link[source] + link_count[source]; link++) begin")
    emit("      receiver = link_receiver[link];")
    emit("      if (receiver_clock[receiver] == clock && receiver_kind[receiver] == GRAY) begin")
    emit("        old_value[receiver] = value_of(receiver);")
    emit("      end")
    emit("    end")
    emit("    #1ps;")
    emit("    for (int link = first_link[source]; link < first_link[source] + link_count[source]; link++) begin")
    emit("      receiver = link_receiver[link];")
    emit("      if (receiver_clock[receiver] != clock || receiver_kind[receiver] > GRAY) continue;")
    emit("      if (injected_at[receiver] == edge_time) continue;")
    emit("      injected_at[receiver] = edge_time;")
    emit("      injections++;")
    emit("      if (receiver_kind[receiver] == FLOP) begin")
    emit("        deposit(receiver, 1'($urandom));")
    emit("      end else begin")
    emit("        bus = receiver_bus[receiver];")
    emit("        if (bus_edge[bus] != edge_time) begin")
    emit("          bus_edge[bus] = edge_time;")
    emit("          bus_keeps_old[bus] = 1'($urandom);")
    emit("        end")
    emit("        if (bus_keeps_old[bus]) deposit(receiver, old_value[receiver]);")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  function automatic bit value_of(input int receiver);")
    emit("    case (receiver)")
    for index, entry in gray:
        emit(f"      {index}: return {entry[3]};")
    emit("      default: return 1'b0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // A variable keeps a forced value after its release until it is next assigned.")
    emit("  task automatic deposit(input int receiver, input bit value);")
    emit("    case (receiver)")
    for index, entry in flops:
        emit(f"      {index}: begin if (value) force {entry[3]} = 1'b1; else force {entry[3]} = 1'b0; release {entry[3]}; end")
    emit("    endcase")
    emit("  endtask")
    emit("")


def emit_netlist_injection(emit, receiver_list):
    flops = [(index, entry) for index, (_, entry) in enumerate(receiver_list) if entry[2] in ("flop", "gray")]
    emit("  // INJECTION")
    emit("  // A cell's state can only be set through its inputs, so the data input of")
    emit("  // each receiver is held from the change to its next edge, or to the end of")
    emit("  // the window: a random value in each bit, or for a Gray bus its old value")
    emit("  // (the output held back) or its new one (nothing held). Only a receiver")
    emit("  // whose data input moved with the change is held, since logic that masks")
    emit("  // the source leaves the flip-flop's input steady.")
    emit("  bit holding [RECEIVERS];")
    emit("  realtime input_change [RECEIVERS];")
    emit("")
    for index, entry in flops:
        emit(f"  always @({entry[4]}) input_change[{index}] = $realtime;")
    emit("")
    emit("  task automatic inject(input int source, input int clock, input realtime change);")
    emit("    int receiver;")
    emit("    int bus;")
    emit("    int held [$];")
    emit("    bit edge_came;")
    emit("    for (int link = first_link[source]; link < first_link[source] + link_count[source]; link++) begin")
    emit("      receiver = link_receiver[link];")
    emit("      if (receiver_clock[receiver] != clock || receiver_kind[receiver] > GRAY || holding[receiver]) continue;")
    emit("      if (input_change[receiver] != change) continue;")
    emit("      if (receiver_kind[receiver] == FLOP) begin")
    emit("        hold(receiver, 1'($urandom));")
    emit("      end else begin")
    emit("        bus = receiver_bus[receiver];")
    emit("        if (bus_edge[bus] != change) begin")
    emit("          bus_edge[bus] = change;")
    emit("          bus_keeps_old[bus] = 1'($urandom);")
    emit("        end")
    emit("        if (bus_keeps_old[bus]) hold(receiver, value_of(receiver));")
    emit("      end")
    emit("      holding[receiver] = 1'b1;")
    emit("      held.push_back(receiver);")
    emit("    end")
    emit("    if (held.size() == 0) return;")
    emit("    fork")
    emit("      begin")
    emit("        wait_edge(clock);")
    emit("        edge_came = 1'b1;")
    emit("      end")
    emit("      #(WINDOW - ($realtime - change));")
    emit("    join_any")
    emit("    disable fork;")
    emit("    if (edge_came) begin")
    emit("      injections += held.size();")
    emit("      #1ps;")
    emit("    end")
    emit("    foreach (held[index]) begin")
    emit("      free(held[index]);")
    emit("      holding[held[index]] = 1'b0;")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  function automatic bit value_of(input int receiver);")
    emit("    case (receiver)")
    for index, entry in flops:
        if entry[2] == "gray":
            emit(f"      {index}: return {entry[3]};")
    emit("      default: return 1'b0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  task automatic hold(input int receiver, input bit value);")
    emit("    case (receiver)")
    for index, entry in flops:
        emit(f"      {index}: if (value) force {entry[4]} = 1'b1; else force {entry[4]} = 1'b0;")
    emit("    endcase")
    emit("  endtask")
    emit("")
    emit("  task automatic free(input int receiver);")
    emit("    case (receiver)")
    for index, entry in flops:
        emit(f"      {index}: release {entry[4]};")
    emit("    endcase")
    emit("  endtask")
    emit("")


if __name__ == "__main__":
    main()
