#!/usr/bin/env python3
"""Routed wire length of the point stream, crossbar and leaf router nets"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

POINTER_MACRO = "fakeram7_128x64"
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def routed_lengths(path):
    # Sum the wire segments of every net in the DEF, in um
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    lengths = {}
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        total = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            previous = None
            for x, y in point.findall(statement):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        lengths[check_floorplan.unescape(name)] = total / scale
    return lengths


def wire_through_repeaters(design, pin_net, start_net):
    # Collect the nets of one logical wire, following buffers and inverters
    nets = set()
    stack = [start_net]
    while stack:
        net = stack.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for inst, pin in design["nets"].get(net, []):
            entry = design["components"].get(inst)
            if entry and REPEATER.match(entry["master"]):
                for other in ("A", "Y"):
                    stack.append(pin_net.get((inst, other)))
    return nets


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(root, "build/platform/asap7/lef"))
    args = parser.parse_args()

    print("net_lengths: reading %s" % args.def_file, flush=True)
    design = check_floorplan.read_def(args.def_file)
    lengths = routed_lengths(args.def_file)
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    # point stream: the pt_ pins through their repeaters
    point_nets = set()
    for name, entry in design["pins"].items():
        if name.startswith("pt_"):
            point_nets |= wire_through_repeaters(design, pin_net, entry["net"])

    # crossbar: every wire on a pointer macro pin, through its repeaters
    crossbar_nets = set()
    for net, connections in design["nets"].items():
        if any(inst in components and components[inst]["master"] == POINTER_MACRO for inst, _ in connections):
            crossbar_nets |= wire_through_repeaters(design, pin_net, net)

    # leaf router: every net on one of its registers
    router_nets = {net for net, connections in design["nets"].items()
                   if any(inst.startswith("u_leaf_router.") for inst, _ in connections)}

    missing = [net for net in point_nets | crossbar_nets | router_nets if net not in lengths]
    if missing:
        print("net_lengths: %d nets have no routing section, such as %s" % (len(missing), missing[0]))
        return 1
    for title, nets in (("pt_", point_nets), ("crossbar", crossbar_nets), ("leaf router", router_nets)):
        total = sum(lengths[net] for net in nets)
        longest = max(nets, key=lambda net: lengths[net])
        print("net_lengths: %-12s %6d nets, %10.1f um routed, longest %.1f um (%s)"
              % (title, len(nets), total, lengths[longest], longest))
    print("net_lengths: all          %6d nets, %10.1f um routed" % (len(lengths), sum(lengths.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
