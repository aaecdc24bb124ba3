#!/usr/bin/env python3
"""ECO cone import"""

import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR)\d$|^(XOR2|XNOR2|MAJ|MAJI)$")
CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(p?\d+)f?_ASAP7_75t_\w+$")


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def base_function(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def fail(message):
    print(f"eco_cones: FAIL, {message}")
    sys.exit(1)


# pin directions of every cell and macro
def read_directions(lef_files):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs, inputs


# Verilog escaped names become the database's names, with brackets escaped
def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# instances of a flat structural netlist: name -> (master, {pin: net})
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?" + identifier + r"\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[database_name(name)] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{database_name(name)}[{bit}]"] = direction
    cell_pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+" + identifier + r"\s*\((.*?)\)\s*;", re.M | re.S)
    for match in cell_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", body):
            net = pin_match.group(2).strip()
            if net:
                pins[pin_match.group(1)] = database_name(net)
        instances[database_name(name)] = (master, pins)
    if "assign" in text.split():
        fail(f"{path} holds assign statements, which this reader does not follow")
    return instances, ports


# instances, port nets and net connections of the routed DEF
def read_def(path):
    instances = {}
    net_pins = {}
    port_net = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[words[1]] = (words[2], {})
            elif section == "PINS" and words[0] == "-":
                if "+ NET" in line:
                    port_net[words[1]] = words[words.index("NET") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    net_pins[current] = []
                    line = line.split("+", 1)[0]
                    collecting = True
                elif current is not None and collecting and not words[0].startswith("+") and not words[0] == "NEW":
                    line = line.split("+", 1)[0]
                else:
                    collecting = False
                    continue
                if "+" in line or ";" in line:
                    pass
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    net_pins[current].append((instance, pin))
                if ";" in line or "+" in " ".join(words[1:]):
                    collecting = False
    for net, pins in net_pins.items():
        for instance, pin in pins:
            if instance != "PIN":
                instances[instance][1][pin] = net
    return instances, port_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="DEF of the routed start layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edit list for the layout script")
    args = parser.parse_args()

    outputs, _ = read_directions(args.lef)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    print("eco_cones: reading the patched netlist")
    new_cells, new_ports = read_netlist(args.new)
    print(f"eco_cones: {len(new_cells)} cells, {len(new_ports)} port bits")
    print("eco_cones: reading the start layout")
    old_cells, old_port_net = read_def(args.start)
    print(f"eco_cones: {len(old_cells)} instances, {len(old_port_net)} ports")

    for master, _ in list(new_cells.values()) + list(old_cells.values()):
        if master not in outputs and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fail(f"no LEF pin directions for {master}")

    # drivers and loads of each net, in both designs
    def index(cells):
        driver = {}
        loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return driver, loads

    new_driver, new_loads = index(new_cells)
    old_driver, old_loads = index(old_cells)

    # changed registers of the patched netlist
    changed = sorted(name for name, (master, _) in new_cells.items()
                     if SEQUENTIAL.match(master) and any(matches(name.replace("\\", ""), pattern)
                                                         for pattern in patterns))
    for pattern in patterns:
        if not any(matches(name.replace("\\", ""), pattern) for name in changed):
            fail(f"the pattern {pattern} names no register of the patched netlist")
    added = [name for name in changed if name not in old_cells]
    kept = [name for name in changed if name in old_cells]
    print(f"eco_cones: {len(changed)} changed registers, {len(added)} of them new")

    # Every other register must keep its name, since the cones end on them.
    new_registers = {name for name, (master, _) in new_cells.items() if SEQUENTIAL.match(master)}
    old_registers = {name for name, (master, _) in old_cells.items() if SEQUENTIAL.match(base_function(master))}
    missing = sorted(new_registers - old_registers - set(added))
    if missing:
        fail(f"{len(missing)} registers of the patched netlist are not in the layout, such as {missing[0]}")

    # root of an old net, through buffers and inverter pairs
    root_memo = {}

    def old_root(net):
        if net in root_memo:
            return root_memo[net]
        root = net
        source = old_driver.get(net)
        if source:
            master, pins = old_cells[source[0]]
            function = base_function(master)
            inputs = [value for pin, value in pins.items() if pin not in outputs[master]]
            if TRANSPARENT.match(function) and len(inputs) == 1:
                root = old_root(inputs[0])
            elif function == "INV" and len(inputs) == 1:
                previous = old_driver.get(inputs[0])
                if previous and base_function(old_cells[previous[0]][0]) == "INV":
                    previous_inputs = [value for pin, value in old_cells[previous[0]][1].items()
                                       if pin not in outputs[old_cells[previous[0]][0]]]
                    root = old_root(previous_inputs[0])
        root_memo[net] = root
        return root

    # gates of the layout by function and input roots
    def gate_key(master, pins, net_map):
        function = base_function(master)
        inputs = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            mapped = net_map(net)
            if mapped is None:
                return None
            inputs.append((pin, mapped))
        if SYMMETRIC.match(function):
            return (function, tuple(sorted(net for _, net in inputs)))
        return (function, tuple(inputs))

    old_gates = {}
    for name, (master, pins) in old_cells.items():
        function = base_function(master)
        if SEQUENTIAL.match(function) or TRANSPARENT.match(function) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        key = gate_key(master, pins, old_root)
        if key is not None:
            old_gates.setdefault(key, {pin: net for pin, net in pins.items() if pin in outputs[master]})

    # map a net of the patched netlist onto a net of the layout, or None where it must be built
    new_map = {}

    def map_net(net):
        if net in new_map:
            return new_map[net]
        new_map[net] = None
        result = None
        source = new_driver.get(net)
        if source is None:
            if new_ports.get(net) == "input" and net in old_port_net:
                result = old_root(old_port_net[net])
            elif net not in new_ports:
                fail(f"net {net} of the patched netlist has no driver")
        else:
            name, pin = source
            master, pins = new_cells[name]
            if SEQUENTIAL.match(master):
                if name in old_cells:
                    old_net = old_cells[name][1].get(pin)
                    if old_net is None:
                        fail(f"{name} pin {pin} is unconnected in the layout")
                    result = old_root(old_net)
            elif TRANSPARENT.match(base_function(master)):
                inputs = [value for input_pin, value in pins.items() if input_pin not in outputs[master]]
                if len(inputs) == 1:
                    result = map_net(inputs[0])
            else:
                key = gate_key(master, pins, map_net)
                if key is not None and key in old_gates and pin in old_gates[key]:
                    result = old_gates[key][pin]
        new_map[net] = result
        return result

    # walk back from the data pins of the changed registers, collecting the gates to build
    build = {}
    stack = []
    data_nets = {}
    for name in changed:
        master, pins = new_cells[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin in ("CLK",):
                continue
            data_nets[(name, pin)] = net
            stack.append(net)
    while stack:
        net = stack.pop()
        if map_net(net) is not None:
            continue
        source = new_driver.get(net)
        if source is None:
            fail(f"net {net} cannot be mapped and has no driver")
        name, _ = source
        master, pins = new_cells[name]
        if SEQUENTIAL.match(master):
            if name not in added:
                fail(f"register {name} drives an unmapped net {net} but is not a new register")
            continue
        if name in build:
            continue
        build[name] = (master, pins)
        for pin, value in pins.items():
            if pin not in outputs[master]:
                stack.append(value)

    # new registers feed only the imported cones and other new registers
    for name in added:
        master, pins = new_cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                for load, _ in new_loads.get(net, []):
                    if load not in build and load not in changed:
                        fail(f"new register {name} feeds {load}, which is outside the imported cones")

    # nets to create, named after the patched netlist's
    def sanitize(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net.replace("\\", "")).strip("_")

    def net_ref(net):
        mapped = map_net(net)
        if mapped is not None:
            return f"old {{{mapped}}}"
        return f"new {{{sanitize(net)}}}"

    def scan_master(master):
        match = re.match(r"^DFFHQNx\d+_ASAP7_75t_(\w+)$", master)
        if not match:
            fail(f"no scan twin for {master}")
        return f"SDFHx1_ASAP7_75t_{match.group(1)}"

    lines = ["# ECO edit list, written by eco/cones.py from the patched netlist and the start layout; do not edit", ""]
    lines.append("set eco_cells {")
    for name in sorted(build):
        master, pins = build[name]
        connections = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{args.prefix}{name.strip('_')}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        master, pins = new_cells[name]
        connections = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
        lines.append(f"  {{{{{name}}} {scan_master(master)} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name in kept:
        master, pins = new_cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin == "CLK":
                continue
            old_net = old_cells[name][1].get(pin)
            if old_net is None or old_root(old_net) != map_net(net):
                lines.append(f"  {{{{{name}}} {pin} {{{net_ref(net)}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    reused = sum(1 for (name, pin), net in data_nets.items() if map_net(net) is not None)
    print(f"eco_cones: {len(build)} gates to build, {len(added)} registers to add")
    print(f"eco_cones: {reused} of {len(data_nets)} register data pins map onto nets of the layout")
    for function, count in collections.Counter(base_function(master) for master, _ in build.values()).most_common():
        print(f"eco_cones:   {count:4d} {function}")
    print(f"eco_cones: edit list written to {args.tcl}")


if __name__ == "__main__":
    main()
