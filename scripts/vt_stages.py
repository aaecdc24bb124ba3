#!/usr/bin/env python3
"""Threshold-voltage changes between two DEFs of one layout, by cell type and by unit.

Counts the standard cells of each flavour in an earlier and a later DEF (fillers, taps, decaps and
spare islands left out, as scripts/vt_mix.py does), lists the flavour changes of the cells kept and
the flavours of the cells added, and gives every cell that became or came in the chosen flavour the
unit of the named registers and macros that its output reaches in the later DEF. Exits 1 on a DEF
without a complete COMPONENTS or NETS section, or on two DEFs with no cell in common.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_")
UNIT = re.compile(r"^(g_mom_bank\[\d+\]\.g_slice\[\d+\]|g_ptr_bank\[\d+\]|g_lane\[\d+\]|u_control\.u_[a-z_]+|u_[a-z_]+)\.")
OUTPUT_PINS = {"Y", "QN", "SN", "CON", "H", "L"}
OUTPUT_PREFIX = "rd_out"
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"vt_stages: {message}")
    sys.exit(1)


def flavour(master):
    match = SUFFIX.search(master)
    if not match or SKIPPED.match(master):
        return None
    return FLAVOURS[match.group(1)]


def counted(name, master):
    return flavour(master) is not None and not SPARE.match(name)


def base_cell(master):
    return SUFFIX.sub("", master)


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else None


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIX)


def read_def(path, with_nets):
    components = {}
    nets = []
    section = None
    finished = set()
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("NETS"):
                section = "NETS"
            elif line.startswith("END "):
                finished.add(line.split()[1])
                section = None
            elif section == "COMPONENTS":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components[fields[1]] = fields[2]
            elif section == "NETS" and with_nets:
                statement += line
                if line.rstrip().endswith(";"):
                    nets.append(PIN.findall(statement))
                    statement = ""
    needed = ["COMPONENTS", "NETS"] if with_nets else ["COMPONENTS"]
    for name in needed:
        if name not in finished:
            fail(f"no complete {name} section in {path}")
    if not components:
        fail(f"no components in {path}")
    return components, nets


def build_fanout(nets):
    fanout = collections.defaultdict(set)
    for pins in nets:
        drivers = [inst for inst, pin in pins if is_output(pin) and inst != "PIN"]
        loads = ["(port)" if inst == "PIN" else inst for inst, pin in pins if not is_output(pin)]
        for driver in drivers:
            fanout[driver].update(loads)
    return fanout


def reached_units(start, fanout, memo):
    # Walk the fan-out through unnamed cells to the first named cell or port on every branch.
    pending = set()
    stack = [(start, False)]
    while stack:
        inst, expanded = stack.pop()
        if expanded:
            units = set()
            for load in fanout.get(inst, ()):
                units |= memo.get(load, set())
            memo[inst] = units
            pending.discard(inst)
            continue
        if inst in memo or inst in pending:
            continue
        unit = "(port)" if inst == "(port)" else unit_of(inst)
        if inst != start and unit:
            memo[inst] = {unit}
            continue
        pending.add(inst)
        stack.append((inst, True))
        stack.extend((load, False) for load in fanout.get(inst, ()) if load not in memo)
    return memo[start]


def label(name, fanout, memo):
    own = unit_of(name)
    if own:
        return own
    units = reached_units(name, fanout, memo)
    if not units:
        return "(no load)"
    if len(units) > 1:
        return "(several units)"
    return next(iter(units))


def report_counts(tag, cells):
    counter = collections.Counter(flavour(master) for name, master in cells.items() if counted(name, master))
    total = sum(counter.values())
    if total == 0:
        fail(f"no standard cells in the {tag} DEF")
    shares = ", ".join(f"{kind} {counter[kind]} ({100.0 * counter[kind] / total:.2f}%)" for kind in ("SLVT", "LVT", "RVT"))
    print(f"vt_stages: {tag}: {total} cells, {shares}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--flavour", default="SLVT", choices=sorted(FLAVOURS.values()))
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    # read both layouts
    print(f"vt_stages: reading {args.before}")
    before, _ = read_def(args.before, with_nets=False)
    print(f"vt_stages: reading {args.after}")
    after, nets = read_def(args.after, with_nets=True)
    if not any(name in before for name in after):
        fail("the two DEFs have no cell in common, so they are not stages of one layout")
    report_counts("before", before)
    report_counts("after", after)

    # sort the changes
    fanout = build_fanout(nets)
    memo = {}
    moves = collections.Counter()
    added = collections.Counter()
    by_unit = collections.Counter()
    by_type = collections.Counter()
    for name, master in after.items():
        if not counted(name, master):
            continue
        kind = flavour(master)
        old = before.get(name)
        if old is None:
            added[(kind, base_cell(master))] += 1
        elif flavour(old) != kind:
            moves[(flavour(old), kind)] += 1
        else:
            continue
        if kind == args.flavour:
            by_unit[label(name, fanout, memo)] += 1
            by_type[f"{base_cell(old) if old else 'new'} -> {base_cell(master)}"] += 1
    removed = collections.Counter(flavour(master) for name, master in before.items()
                                  if name not in after and counted(name, master))

    # report
    print("vt_stages: flavour changes of the cells kept:")
    for (old, new), count in moves.most_common():
        print(f"vt_stages:   {old:4s} -> {new:4s} {count:6d}")
    added_flavours = collections.Counter(kind for kind, _ in added.elements())
    print(f"vt_stages: cells added {sum(added.values())}: " + ", ".join(f"{kind} {count}" for kind, count in added_flavours.most_common()))
    for (kind, cell), count in added.most_common(args.top // 2):
        print(f"vt_stages:   added {kind:4s} {cell:12s} {count:6d}")
    print(f"vt_stages: cells removed {sum(removed.values())}: " + ", ".join(f"{kind} {count}" for kind, count in removed.most_common()))
    print(f"vt_stages: cells that became or came in {args.flavour} ({sum(by_unit.values())}), by the unit they drive:")
    for unit, count in by_unit.most_common(args.top):
        print(f"vt_stages:   {unit:32s} {count:6d}")
    print(f"vt_stages: cells that became or came in {args.flavour}, by cell type:")
    for change, count in by_type.most_common(args.top):
        print(f"vt_stages:   {change:32s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
