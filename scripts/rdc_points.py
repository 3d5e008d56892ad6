#!/usr/bin/env python3
"""List the reset-domain crossing points of a gate-level netlist."""

import argparse
import collections
import re
import sys
import tomllib

# FUNCTIONAL MODE
# Scan and test ports are held low, as in the functional constraints.
HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"inputs": set(), "outputs": set(), "kind": "logic"}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", body):
                if pin.group(2) == "input":
                    cell["inputs"].add(pin.group(1))
                elif pin.group(2) == "output":
                    cell["outputs"].add(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", body):
                key = "inputs" if bus.group(2) == "input" else "outputs"
                cell[key].add(bus.group(1))
            flop = re.search(r"\bff\s*\(.*?\)\s*\{(.*?)\}", body, re.S)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
                cell["clock"] = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin", body).group(1)
                cell["enable"] = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_enable_pin", body).group(1)
            elif flop:
                group = flop.group(1)
                cell["kind"] = "flop"
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"(\w+)\"", group).group(1)
                clear = re.search(r"clear\s*:\s*\"(\w+)'?\"", group)
                preset = re.search(r"preset\s*:\s*\"(\w+)'?\"", group)
                cell["clear"] = clear.group(1) if clear else None
                cell["preset"] = preset.group(1) if preset else None
                next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group).group(1)
                # With the scan enable held low the functional input is D
                cell["data"] = {"D"} if "SCE" in next_state else set(re.findall(r"\w+", next_state))
            elif re.search(r"\blatch\s*\(", body) or "statetable" in body:
                cell["kind"] = "latch"
            cells[name] = cell
    return cells


# NETLIST
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = module.group(1), module.group(3)
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
                for port in declaration.group(5).split(","):
                    port = clean(port)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{port}[{bit}]"] = declaration.group(1)
                    else:
                        ports[port] = declaration.group(1)
            assigns = []
            for assign in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
                assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            instances = []
            for instance in INSTANCE.finditer(body):
                master = instance.group(1)
                if master in ("input", "output", "wire", "inout", "assign", "module"):
                    continue
                pins = {}
                for connection in CONNECTION.finditer(instance.group(3)):
                    pins[connection.group(1)] = clean(connection.group(2))
                instances.append((master, clean(instance.group(2)), pins))
            modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def flatten(modules, top, cells):
    """Instances of library cells and macros, with nets named from the top."""
    flat = []
    aliases = []

    def walk(module_name, prefix, bindings):
        module = modules[module_name]

        def net(name):
            if name in ("1'b0", "1'h0"):
                return "const0"
            if name in ("1'b1", "1'h1"):
                return "const1"
            if name in bindings:
                return bindings[name]
            return prefix + name

        for left, right in module["assigns"]:
            aliases.append((net(left), net(right)))
        for master, name, pins in module["instances"]:
            if master in modules:
                inner = {}
                for pin, connected in pins.items():
                    inner[pin] = net(connected)
                walk(master, prefix + name + "/", inner)
            else:
                flat.append((master, prefix + name, {pin: net(n) for pin, n in pins.items()}))

    walk(top, "", {})
    return flat, aliases


# GRAPH
class Design:
    def __init__(self, flat, aliases, cells, ports):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        for master, name, pins in flat:
            cell = cells.get(master, {"inputs": set(pins), "outputs": set(), "kind": "macro"})
            if master not in cells:
                cell = dict(cell)
                cell["kind"] = "macro"
            pins = {pin: find(net) for pin, net in pins.items()}
            self.instances[name] = (master, cell, pins)
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = {find(port): direction for port, direction in ports.items()}

    def through(self, net, parity=0):
        """Follow a net back through buffers, inverters and functional mux inputs."""
        seen = 0
        while net in self.driver and seen < 200:
            seen += 1
            name, pin = self.driver[net]
            master, cell, pins = self.instances[name]
            if cell["kind"] != "logic":
                return net, parity, name
            if re.search(r"_(buf|dlygate|inv|mux2)", master) is None:
                return net, parity, name
            if "_inv" in master:
                parity ^= 1
                net = pins["A"]
            elif "_mux2" in master:
                select, select_parity, _ = self.through(pins["S"])
                if select in HELD_LOW:
                    net = pins["A1" if select_parity else "A0"]
                elif select == "const0":
                    net = pins["A0"]
                elif select == "const1":
                    net = pins["A1"]
                else:
                    return net, parity, name
            else:
                net = pins["A"]
        return net, parity, None

    def clock_root(self, net):
        seen = 0
        while seen < 200:
            seen += 1
            net, _, name = self.through(net)
            if name is None:
                return net
            master, cell, pins = self.instances[name]
            if cell["kind"] == "gate":
                net = pins[cell["clock"]]
            else:
                return net
        return net

    def reset_of(self, name):
        """The reset of a register: its port, the register or port that drives
        its clear, and whether that clear can fall between two clock edges."""
        master, cell, pins = self.instances[name]
        pin = cell.get("clear") or cell.get("preset")
        if pin is None or pin not in pins:
            return None, None, None
        net, _, driver = self.through(pins[pin])
        if net in ("const0", "const1") or (driver and "_tie" in self.instances[driver][0]):
            return None, None, None
        if driver is None:
            return net, net, "at once"
        dmaster, dcell, dpins = self.instances[driver]
        if dcell["kind"] != "flop":
            return f"logic:{driver}", driver, "at once"
        port, _, kind = self.reset_of(driver)
        if kind is not None:
            return port, driver, "at once"
        # A chain with no clear: its port is where its D inputs lead.
        chain = driver
        for _ in range(8):
            cmaster, ccell, cpins = self.instances[chain]
            net, _, previous = self.through(cpins["D"])
            if previous is None or self.instances[previous][1]["kind"] != "flop":
                break
            chain = previous
        domain = self.clock_root(dpins[dcell["clock"]])
        return net, driver, f"synchronized:{domain}"

    def fanout(self, net):
        """Register inputs that a net reaches through combinational cells."""
        reached = []
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            if current in self.ports and self.ports[current] == "output":
                reached.append(("port", current, None))
            for name, pin in self.loads.get(current, []):
                master, cell, pins = self.instances[name]
                kind = cell["kind"]
                if kind == "flop":
                    if pin in cell["data"]:
                        reached.append(("flop", name, pin))
                elif kind == "gate":
                    if pin == cell["enable"]:
                        reached.append(("gate", name, pin))
                elif kind in ("macro", "latch"):
                    reached.append((kind, name, pin))
                else:
                    if "_mux2" in master and pin in ("A0", "A1"):
                        select, parity, _ = self.through(pins["S"])
                        if select in HELD_LOW and pin != ("A1" if parity else "A0"):
                            continue
                    for output in cell["outputs"]:
                        if output in pins and pins[output] not in seen:
                            seen.add(pins[output])
                            stack.append(pins[output])
        return reached


# GROUPS
def bus(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"_reg(\[\d+\])?$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="dispositions of the points")
    parser.add_argument("--level", help="the listing's name in the table: lane, top or flat")
    parser.add_argument("--pending", help="list of open items, whose key rdc-points-LEVEL marks a miss as open")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, judged in the flat listing")
    parser.add_argument("--out", help="list of every point, one line each")
    parser.add_argument("--connections", help="every source bit and receiver bit, one line each")
    args = parser.parse_args()
    if args.table and not args.level:
        fail("--table needs --level")

    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlist")
    flat, aliases = flatten(modules, args.top, cells)
    design = Design(flat, aliases, cells, modules[args.top]["ports"])

    registers = {name for name, (_, cell, _) in design.instances.items() if cell["kind"] in ("flop", "gate")}
    if not registers:
        fail("no register found")
    domain = {}
    reset = {}
    reset_net = {}
    at_once = {}
    for name in registers:
        master, cell, pins = design.instances[name]
        domain[name] = design.clock_root(pins[cell["clock"]]) if cell["clock"] in pins else None
        port, net, kind = design.reset_of(name) if cell["kind"] == "flop" else (None, None, None)
        reset_net[name] = net
        # A clear from a chain of the register's own clock falls only after
        # one of its edges; any other clear can fall between them.
        at_once[name] = kind == "at once" or (kind is not None and kind != f"synchronized:{domain[name]}")
        reset[name] = None if port is None else (port if at_once[name] else f"{port} ({kind})")

    # Registers that a clock gate clocks
    gated = collections.defaultdict(list)
    for name in registers:
        master, cell, pins = design.instances[name]
        net = pins.get(cell["clock"])
        for _ in range(50):
            net, _, driver = design.through(net)
            if driver is None:
                break
            dmaster, dcell, dpins = design.instances[driver]
            if dcell["kind"] == "gate":
                gated[driver].append(name)
                break
            break

    # SOURCES
    # Every register whose clear can fall between two of its clock edges,
    # and every reset port, which does so by definition.
    sources = []
    for name in sorted(registers):
        master, cell, pins = design.instances[name]
        if cell["kind"] == "flop" and reset[name] is not None and "Q" in pins:
            sources.append((name, pins["Q"], at_once[name]))
    reset_ports = sorted({reset[name] for name in registers if reset[name] and not reset[name].startswith("logic:")}
                         | {port.split(" (")[0] for port in (reset[name] or "" for name in registers) if " (" in port})
    for port in reset_ports:
        if port in design.ports:
            sources.append((port, port, True))
            domain[port] = "asynchronous"
            reset[port] = port

    points = []
    pairs = []
    for source, output, asynchronous in sources:
        for kind, receiver, pin in design.fanout(output):
            if kind == "port":
                continue
            if kind == "flop" and re.search(r"sync_stage\[0\]", receiver):
                continue
            if not asynchronous:
                if kind == "flop" and domain[receiver] == domain[source] and reset_net[receiver] != reset_net[source] \
                        and reset[receiver] is not None:
                    pairs.append((source, receiver, reset_net[source], reset_net[receiver]))
                continue
            if kind in ("macro", "latch"):
                if design.instances[receiver][0] in args.blocks:
                    continue
                points.append((source, receiver, pin, "macro", reset[source], domain[source], None, None))
                continue
            targets = gated[receiver] if kind == "gate" else [receiver]
            receiver_domain = domain[receiver]
            cross_domain = receiver_domain != domain[source]
            unlike = [t for t in targets if reset[t] != reset[source] or not at_once[t]]
            if cross_domain or unlike:
                points.append((source, receiver, pin, kind, reset[source], domain[source],
                               receiver_domain, reset[receiver] if kind == "flop" else "gated"))
            elif kind == "flop" and reset_net[receiver] != reset_net[source]:
                pairs.append((source, receiver, reset_net[source], reset_net[receiver]))

    def output_net(name):
        return re.sub(r"\$_\w+$", "", name)

    if args.connections:
        with open(args.connections, "w") as handle:
            for source, receiver, pin, kind, source_reset, source_domain, receiver_domain, receiver_reset in points:
                handle.write(f"{output_net(source)}\t{source_domain}\t{output_net(receiver) if kind == 'flop' else receiver}\t"
                             f"{receiver_domain}\t{kind}\t{pin}\n")

    groups = collections.OrderedDict()
    for source, receiver, pin, kind, source_reset, source_domain, receiver_domain, receiver_reset in points:
        key = (bus(source), bus(receiver))
        entry = groups.setdefault(key, {"bits": 0, "pin": set(), "kind": kind, "reset": source_reset,
                                         "from": source_domain, "to": receiver_domain,
                                         "receiver_reset": receiver_reset})
        entry["bits"] += 1
        entry["pin"].add(pin)
    pair_groups = collections.Counter((bus(s), bus(r), a, b) for s, r, a, b in pairs)

    lines = []
    for (source, receiver), entry in groups.items():
        lines.append(f"point\t{source}\t{entry['reset']}\t{entry['from']}\t{receiver}\t{entry['to']}\t"
                     f"{entry['receiver_reset']}\t{'/'.join(sorted(entry['pin']))}\t{entry['kind']}\t{entry['bits']}")
    for (source, receiver, net_a, net_b), count in pair_groups.items():
        lines.append(f"pair\t{source}\t{net_a}\t\t{receiver}\t{net_b}\t\t\tpair\t{count}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"{len(groups)} point groups ({len(points)} connections), {len(pair_groups)} reset-net pair groups")
    if args.table:
        judge(args, groups, pair_groups)


# DISPOSITIONS
# A point may stand only for a reason of the rule: its receiver is a Gray
# register, or one register whose value reaches only data that may take
# either value. An enable, a memory or a clock gate never stands. Every pair
# of registers across two reset nets of one domain needs a reason.
REASONS = ("gray", "one register")


def judge(args, groups, pair_groups):
    try:
        table = tomllib.load(open(args.table, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"table {args.table}: {error}")
    rows = [row for row in table.get("point", []) + table.get("pair", []) if args.level in row.get("levels", [])]
    for row in rows:
        for key in ("source", "receiver", "disposition", "reason"):
            if not row.get(key):
                fail(f"table row without {key}: {row}")
    used = set()
    misses = []

    # Only * is a wildcard; brackets are part of the names.
    def like(name, pattern):
        return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None

    def match(kind, source, receiver):
        for index, row in enumerate(rows):
            if row in table.get(kind, []) and like(source, row["source"]) and like(receiver, row["receiver"]):
                used.add(index)
                return row
        return None

    for (source, receiver), entry in groups.items():
        row = match("point", source, receiver)
        name = f"{source} -> {receiver}"
        if row is None:
            misses.append(f"point {name}: no disposition")
        elif row["disposition"] != "stands":
            misses.append(f"point {name}: still in the netlist, marked {row['disposition']}: {row['reason']}")
        elif row.get("because") not in REASONS:
            misses.append(f"point {name}: stands for no reason of the rule ({row.get('because')})")
        elif entry["kind"] != "flop":
            misses.append(f"point {name}: an enable of a {entry['kind']} never stands")
        elif row["because"] == "gray" and "gray" not in receiver:
            misses.append(f"point {name}: the receiver is not a Gray register")
        else:
            print(f"stands {name}: {row['reason']}")
    for (source, receiver, net_a, net_b) in pair_groups:
        row = match("pair", source, receiver)
        name = f"{source} -> {receiver}"
        if row is None:
            misses.append(f"pair {name}: no reason")
        else:
            print(f"pair {name}: {row['reason']}")
    for index, row in enumerate(rows):
        if index not in used:
            misses.append(f"row {row['source']} -> {row['receiver']}: matches nothing")

    key = f"rdc-points-{args.level}"
    listed = False
    if args.pending:
        try:
            listed = any(line.split()[:1] == [key] for line in open(args.pending))
        except OSError:
            listed = False
    for miss in misses:
        print(f"{'OPEN' if listed else 'FAIL'} {miss}")
    if misses and not listed:
        print(f"FAIL {key}: {len(misses)} of {len(groups) + len(pair_groups)} items")
        sys.exit(1)
    verdict = "OPEN" if misses else "PASS"
    print(f"{verdict} {key}: {len(groups)} point groups, {len(pair_groups)} pair groups, {len(misses)} open")


if __name__ == "__main__":
    main()
