#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
BAND_MINIMUM = 75.0

DIE_AREA_GOAL = 46900.0
OUTLINE_TOLERANCE = 0.001
SCAN_CHAINS = 16
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MOMENT_MACRO = "fakeram_256x128"
POINTER_MACRO = "fakeram7_128x64"

# spare islands
SPARE_REACH = 20.0
SPARE_AREA_SHARE = 0.01
SPARE_MIX = {
    "tielo": "TIELOx1_ASAP7_75t_L", "tiehi": "TIEHIx1_ASAP7_75t_L", "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L", "buf": "BUFx4_ASAP7_75t_L", "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L", "aoi22": "AOI22x1_ASAP7_75t_L", "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L",
}
SPARE_TIE_PINS = {"tielo": "L", "tiehi": "H"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

# registers behind the ports, and how far they may stand from their pins
PORT_REGISTER_REACH = 40.0
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")

# DEF orientation names: R180 is S, MX is FS, MY is FN, R0 is N
MOMENT_ORIENTATION = ("S", "FS")
POINTER_ORIENTATION = {0: ("FN", "N"), 1: ("S", "FS")}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-28s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "wired_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    x0 = min(int(row[0]) for row in rows) / scale
    y0 = min(int(row[1]) for row in rows) / scale
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
    y1 = max(int(row[1]) for row in rows) / scale + 0.27
    design["rows"] = (x0, y0, x1, y1)
    design["row_count"] = len(rows)
    design["row_list"] = [(int(row[0]) / scale, int(row[1]) / scale, int(row[2]) * int(row[4]) / scale) for row in rows]

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale,
                         y=int(place.group(3)) / scale, orient=place.group(4))
        design["components"][unescape(name)] = entry

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        entry = {"net": unescape(net), "layer": layer.group(1) if layer else None,
                 "direction": re.search(r"\+ DIRECTION (\S+)", rest).group(1)}
        if place:
            entry.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale)
            if layer:
                low_x, low_y, high_x, high_y = (int(value) / scale for value in layer.groups()[1:])
                entry["shape"] = (entry["x"] + low_x, entry["y"] + low_y, entry["x"] + high_x, entry["y"] + high_y)
        design["pins"][unescape(name)] = entry

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        head = re.split(r"\s\+ ", body, 1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][unescape(name)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
            design["wired_layers"].add(layer)
    return design


def check_outline(report, design, sizes, synth_path, plan, frozen_cell_area):
    x0, y0, x1, y1 = design["rows"]
    width = x1 - x0
    height = y1 - y0
    core_area = width * height
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # cells and macros of the synthesized netlist and the taps of the layout, by their LEF size
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    missing = set()
    with open(synth_path) as handle:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(", handle.read(), re.M):
            master = match.group(1)
            if master in sizes:
                cell_area += sizes[master][0] * sizes[master][1]
                if master.startswith("fakeram"):
                    macro_area += sizes[master][0] * sizes[master][1]
            else:
                missing.add(master)
    for entry in design["components"].values():
        if entry["master"].startswith("TAPCELL"):
            tap_area += sizes[entry["master"]][0] * sizes[entry["master"]][1]

    # The outline is sized for the starting utilization with the cell area of the RTL freeze, and stays fixed
    # when later RTL moves that area, so the utilization of the present netlist is given for information.
    starting = (frozen_cell_area + macro_area + tap_area) / core_area
    report.check("starting utilization", abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE and not missing,
                 "%.1f%% of %.0f um2 with the RTL freeze's %.1f um2 of cells, and taps and macros (target %.0f%%)%s"
                 % (100 * starting, core_area, frozen_cell_area, 100 * UTILIZATION,
                    ", no size for " + " ".join(sorted(missing)) if missing else ""))
    utilization = (cell_area + tap_area) / core_area
    print("info  utilization at floorplan    %.1f%% of %.0f um2 with this netlist's %.1f um2 of cells, and taps and macros"
          % (100 * utilization, core_area, cell_area - macro_area))

    # outline against the floorplan generator
    wanted_die = plan["die"]
    wanted_core = plan["core"]
    matches = all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip((die_x0, die_y0, die_x1, die_y1), wanted_die)) \
        and all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip((x0, y0, x1, y1), wanted_core))
    report.check("outline from the generator", matches,
                 "die %.3f x %.3f um, core %.3f x %.3f um (generated die %.3f x %.3f, core %.3f x %.3f)"
                 % (die_width, die_height, width, height, wanted_die[2] - wanted_die[0], wanted_die[3] - wanted_die[1],
                    wanted_core[2] - wanted_core[0], wanted_core[3] - wanted_core[1]))
    report.check("aspect", die_width > die_height and abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
                 "die %.3f x %.3f um, %.3f:1 east-west (target %.1f:1)" % (die_width, die_height, die_width / die_height, ASPECT))
    report.check("die area", die_width * die_height <= DIE_AREA_GOAL,
                 "%.1f um2 (at most %.0f)" % (die_width * die_height, DIE_AREA_GOAL))

    placed_area = 0.0
    counts = {"cells": 0, "taps": 0, "macros": 0}
    for name, entry in design["components"].items():
        master = entry["master"]
        if master.startswith(("FILLER", "DECAP")) or SPARE_NAME.match(name):
            continue
        if master in sizes:
            placed_area += sizes[master][0] * sizes[master][1]
        if master.startswith("TAPCELL"):
            counts["taps"] += 1
        elif master.startswith("fakeram"):
            counts["macros"] += 1
        else:
            counts["cells"] += 1
    print("info  placed instances             %d cells, %d taps, %d macros, %d in all without spares; utilization %.1f%%"
          % (counts["cells"], counts["taps"], counts["macros"], sum(counts.values()), 100 * placed_area / core_area))


def macro_box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_macros(report, design, sizes, settings):
    x0, y0, x1, y1 = design["rows"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    components = design["components"]

    moments = []
    pointers = []
    for name, entry in components.items():
        bank = re.search(r"g_mom_bank\[(\d+)\]\.g_slice\[(\d+)\]", name)
        if entry["master"] == MOMENT_MACRO and bank:
            moments.append((3 * int(bank.group(1)) + int(bank.group(2)), name, entry))
        bank = re.search(r"g_ptr_bank\[(\d+)\]", name)
        if entry["master"] == POINTER_MACRO and bank:
            pointers.append((int(bank.group(1)), name, entry))
    report.check("macro count", len(moments) == 12 and len(pointers) == 8,
                 "%d moment and %d pointer macros" % (len(moments), len(pointers)))

    # moment row along the north edge, banks west to east, R180 west of each channel and MX east of it
    moments.sort()
    problems = []
    for position, name, entry in moments:
        box = macro_box(entry, sizes)
        if abs(box[3] - y1) > 0.1:
            problems.append("%s not at the north edge" % name)
        if entry["orient"] != MOMENT_ORIENTATION[position % 2]:
            problems.append("%s is %s, not %s" % (name, entry["orient"], MOMENT_ORIENTATION[position % 2]))
    order = [name for _, name, entry in sorted(moments, key=lambda item: item[2]["x"])]
    if order != [name for _, name, _ in moments]:
        problems.append("banks and slices not in order west to east")
    report.check("moment macro row", not problems, "; ".join(problems) or "12 in one row, R180 and MX about each channel")

    # pointer macros: two rows of two face-to-face pairs
    problems = []
    rows = {}
    for bank, name, entry in pointers:
        row = bank // 4
        rows.setdefault(row, set()).add(round(entry["y"], 1))
        wanted = POINTER_ORIENTATION[row][bank % 2]
        if entry["orient"] != wanted:
            problems.append("%s is %s, not %s" % (name, entry["orient"], wanted))
    if len(rows) != 2 or any(len(heights) != 1 for heights in rows.values()):
        problems.append("not two rows")
    report.check("pointer macro rows", not problems, "; ".join(problems) or "two rows of face-to-face pairs")

    # band below the moment row
    band_top = min(macro_box(entry, sizes)[1] for _, _, entry in moments) - halo_y
    band = band_top - y0
    report.check("band height", band >= BAND_MINIMUM, "%.2f um (at least %.0f)" % (band, BAND_MINIMUM))

    # keep-outs: no standard cell in a macro's halo
    boxes = [macro_box(entry, sizes) for _, _, entry in moments + pointers]
    halos = [(bx0 - halo_x, by0 - halo_y, bx1 + halo_x, by1 + halo_y) for bx0, by0, bx1, by1 in boxes]
    intruders = []
    for name, entry in components.items():
        if entry["master"].startswith("fakeram") or entry.get("x") is None:
            continue
        width, height = sizes.get(entry["master"], (0.0, 0.0))
        cx0, cy0, cx1, cy1 = entry["x"], entry["y"], entry["x"] + width, entry["y"] + height
        for hx0, hy0, hx1, hy1 in halos:
            if cx0 < hx1 - 1e-3 and cx1 > hx0 + 1e-3 and cy0 < hy1 - 1e-3 and cy1 > hy0 + 1e-3:
                intruders.append(name)
                break
    report.check("macro keep-outs", not intruders,
                 "%d cells inside a halo of %.2f x %.2f um%s" % (len(intruders), halo_x, halo_y,
                                                               ", such as " + intruders[0] if intruders else ""))


def check_pins(report, design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = die_x1 - die_x0
    height = die_y1 - die_y0
    rules = [
        ("pt_", "west, lower half", lambda x, y: x <= die_x0 + 0.5 and y <= die_y0 + height / 2),
        ("ex_", "east, lower half", lambda x, y: x >= die_x1 - 0.5 and y <= die_y0 + height / 2),
        ("h", "south", lambda x, y: y <= die_y0 + 0.5),
        ("scan_", "south", lambda x, y: y <= die_y0 + 0.5),
        ("test_mode", "south", lambda x, y: y <= die_y0 + 0.5),
        ("clk_core", "southwest corner", lambda x, y: y <= die_y0 + 0.5 and x <= die_x0 + 0.1 * width),
        ("rst_core_n", "southwest corner", lambda x, y: y <= die_y0 + 0.5 and x <= die_x0 + 0.1 * width),
    ]
    for prefix, side, rule in rules:
        names = [name for name in design["pins"] if name.startswith(prefix)]
        wrong = [name for name in names if "x" not in design["pins"][name] or not rule(design["pins"][name]["x"], design["pins"][name]["y"])]
        report.check("pins %s*" % prefix, names and not wrong,
                     "%d on the %s%s" % (len(names) - len(wrong), side, ", misplaced: " + " ".join(wrong[:4]) if wrong else ""))
    layers = {entry["layer"] for entry in design["pins"].values()}
    report.check("pin layers", layers <= SIGNAL_LAYERS, " ".join(sorted(layer or "none" for layer in layers)))


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers in the flow", settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and top == "M7",
                 "signals %s to %s" % (settings.get("MIN_ROUTING_LAYER"), top))
    above = design["wired_layers"] - SIGNAL_LAYERS - {v for v in design["wired_layers"] if re.match(r"V[1-6]$", v)}
    report.check("signal wires", not above, "on %s" % (" ".join(sorted(design["wired_layers"])) or "no layer yet"))


def read_chain_list(path):
    """Chain members in order, and the spare flops listed off the chains, from the chain list"""
    chains = {}
    spares = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare":
            spares.append(words[2])
        else:
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}, spares


def read_spares_used(path):
    """Spares that an ECO uses, from its list"""
    used = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "spare":
            used[words[1]] = words[3]
    return used


def check_scan(report, design, chain_list):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    for name, entry in design["pins"].items():
        pin_net[("PIN", name)] = entry["net"]

    # The scan flops are those of the chain list's chains; every flop of the design's own is one of them, and
    # the spare flops listed off the chains are spares.
    listed, listed_spares = chain_list
    plain = [name for name, entry in components.items() if re.match(r"DFF", entry["master"])]
    scan = {name for members in listed.values() for name in members}
    flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    own = {name for name in flops if not SPARE_NAME.match(name)}
    unknown = sorted(name for name in scan | set(listed_spares) if name not in flops)
    unlisted = sorted(own - scan)
    misnamed = [name for name in listed_spares if not SPARE_NAME.match(name)]
    report.check("flops swapped", not plain and scan and not unknown and not unlisted and not misnamed,
                 "%d scan flops, %d plain flops%s%s%s" % (
                     len(scan), len(plain), "; %d listed flops not in the layout, such as %s" % (len(unknown), unknown[0])
                     if unknown else "", "; %d flops on no listed chain, such as %s" % (len(unlisted), unlisted[0])
                     if unlisted else "", "; %s is listed as a spare" % misnamed[0] if misnamed else ""))
    unconnected = [name for name in scan if (name, "SE") not in pin_net or (name, "SI") not in pin_net]
    report.check("scan pins connected", not unconnected,
                 "%d flops without SE or SI%s" % (len(unconnected), ", such as " + unconnected[0] if unconnected else ""))

    def loads(net, pin_names):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"] if inst in components else ""
            if pin in pin_names and inst in scan:
                found.append(inst)
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                found.extend(loads(pin_net.get((inst, "Y")), pin_names))
        return found

    def reaches_port(net, port, depth=0):
        if net is None or depth > 8:
            return False
        if ("PIN", port) in nets.get(net, []):
            return True
        for inst, pin in nets.get(net, []):
            master = components[inst]["master"] if inst in components else ""
            if re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                if reaches_port(pin_net.get((inst, "Y")), port, depth + 1):
                    return True
        return False

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for other, pin in nets.get(net, []):
                if other == "PIN":
                    return pin
            driver = None
            for other, pin in nets.get(net, []):
                if other in components and pin in ("Y", "GCLK"):
                    driver = other
            if driver is None:
                return None
            master = components[driver]["master"]
            net = pin_net.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    lengths = []
    problems = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        members = []
        while True:
            following = loads(net, ("SI",))
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                problems.append("chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        lengths.append(len(members))
        if chain in listed and members != listed[chain][:len(members)]:
            problems.append("chain %d leaves the chain list's order at position %d" % (
                chain, next(index for index, (a, b) in enumerate(zip(members, listed[chain])) if a != b)))
        elif chain in listed and len(members) != len(listed[chain]):
            problems.append("chain %d stops after %d of its %d listed flops, at %s" % (
                chain, len(members), len(listed[chain]), members[-1] if members else "scan_in[%d]" % chain))
        if not members:
            problems.append("chain %d is empty" % chain)
            continue
        if not reaches_port(net, "scan_out[%d]" % chain):
            problems.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        clocks = {clock_of(flop) for flop in members}
        if len(clocks) != 1:
            problems.append("chain %d mixes clocks %s" % (chain, " ".join(sorted(str(clock) for clock in clocks))))
        if re.search(r"(_sync|u_core_reset)\.stage1", members[-1]):
            problems.append("chain %d ends on %s" % (chain, members[-1]))
    if len(seen) != len(scan):
        problems.append("%d scan flops on no chain" % (len(scan) - len(seen)))
    report.check("scan chains", not problems,
                 "; ".join(problems[:4]) or "%d chains of %d to %d flops, %d flops" % (SCAN_CHAINS, min(lengths), max(lengths), len(seen)))


def pin_centre(entry):
    if "shape" in entry:
        x0, y0, x1, y1 = entry["shape"]
        return ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    return (entry["x"], entry["y"])


def check_released_pins(report, design, path):
    # Hold every signal pin to the layer and rectangle of the released abstract.
    released = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if name not in ("VDD", "VSS") and shape:
            released[name] = (shape.group(1),) + tuple(float(value) for value in shape.groups()[1:])
    pins = {name: entry for name, entry in design["pins"].items() if entry["net"] not in ("VDD", "VSS")}
    moved = []
    for name, (layer, x0, y0, x1, y1) in released.items():
        entry = pins.get(name)
        if entry is None or "shape" not in entry:
            moved.append(name + " (missing)")
            continue
        got = entry["shape"]
        if entry["layer"] != layer or max(abs(a - b) for a, b in zip(got, (x0, y0, x1, y1))) > 0.001:
            moved.append(name)
    extra = sorted(set(pins) - set(released))
    report.check("pins as released", released and not moved and not extra,
                 "%d of %d pins on the released layer and place%s%s" % (len(released) - len(moved), len(released),
                 ", moved: " + " ".join(moved[:4]) if moved else "", ", not released: " + " ".join(extra[:4]) if extra else ""))


def connectivity(design, directions):
    # Map each pin to its net, and each net to its driver and loads, with the LEF pin directions.
    components = design["components"]
    pin_net = {}
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                continue
            master = components[inst]["master"] if inst in components else ""
            direction = directions.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    return pin_net, drivers, loads


def outputs_of(inst, master, directions):
    return [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]


def inputs_of(inst, master, directions):
    return [pin for pin, direction in directions.get(master, {}).items() if direction == "INPUT"]


def check_spares(report, design, sizes, directions, islands, used, chain_list):
    components = design["components"]
    pin_net, drivers, loads = connectivity(design, directions)

    # Spares that an ECO uses are functional cells: each one exists, drives a net and has no input left on its
    # island's ties; a used flop is a member of a chain.
    problems_used = []
    members = {name for chain in chain_list[0].values() for name in chain}
    for name in sorted(used):
        if name not in components or not SPARE_NAME.match(name):
            problems_used.append("used spare %s is not in the layout" % name)
            continue
        master = components[name]["master"]
        outputs = [pin for pin in outputs_of(name, master, directions) if pin_net.get((name, pin)) is not None
                   and len(design["nets"].get(pin_net[(name, pin)], [])) > 1]
        if not outputs:
            problems_used.append("used spare %s drives nothing" % name)
        tied = [pin for pin in inputs_of(name, master, directions)
                if re.match(r"^spare_\d+_(low|high)$", pin_net.get((name, pin)) or "")]
        if tied:
            problems_used.append("used spare %s/%s is still tied" % (name, tied[0]))
        if master.startswith("SDFH") and name not in members:
            problems_used.append("used spare flop %s is on no chain" % name)

    # find the islands by name
    found = {}
    for name, entry in components.items():
        match = SPARE_NAME.match(name)
        if match:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = (name, entry)
    problems = []
    missing = [index for index in range(len(islands)) if index not in found]
    extra = [index for index in found if index >= len(islands)]
    if missing:
        problems.append("%d islands missing, such as island %d" % (len(missing), missing[0]))
    if extra:
        problems.append("%d islands not in the plan" % len(extra))

    centres = []
    area = 0.0
    for index in sorted(found):
        cells = found[index]
        if set(cells) != set(SPARE_MIX) or any(cells[role][1]["master"] != master for role, master in SPARE_MIX.items()
                                               if role in cells):
            problems.append("island %d holds %s" % (index, " ".join(sorted(cells[role][1]["master"] for role in cells))))
            continue

        # place: fixed, around the planned centre
        boxes = []
        for role, (name, entry) in cells.items():
            width, height = sizes[entry["master"]]
            boxes.append((entry["x"], entry["y"], entry["x"] + width, entry["y"] + height))
            area += width * height
            if entry["status"] != "FIXED":
                problems.append("%s is %s, not FIXED" % (name, entry["status"]))
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)
        centres.append(centre)
        if index < len(islands):
            planned_x, planned_y, clock = islands[index]
            if abs(centre[0] - planned_x) > 2.5 or abs(centre[1] - planned_y) > 0.5:
                problems.append("island %d at %.2f %.2f, planned at %.2f %.2f" % (index, centre[0], centre[1], planned_x, planned_y))
        else:
            clock = None

        # tied inputs, open outputs and the flop's clock
        low = pin_net.get((cells["tielo"][0], SPARE_TIE_PINS["tielo"]))
        high = pin_net.get((cells["tiehi"][0], SPARE_TIE_PINS["tiehi"]))
        for role, (name, entry) in cells.items():
            master = entry["master"]
            if name in used:
                continue
            for pin in inputs_of(name, master, directions):
                net = pin_net.get((name, pin))
                if role == "flop" and pin == "CLK":
                    continue
                if net is None or net not in (low, high):
                    problems.append("%s/%s is not tied to island %d" % (name, pin, index))
            if role in SPARE_TIE_PINS:
                continue
            for pin in outputs_of(name, master, directions):
                net = pin_net.get((name, pin))
                if net is not None and len(design["nets"].get(net, [])) > 1:
                    problems.append("%s/%s drives %s" % (name, pin, net))
        flop = cells["flop"][0]
        source, gated = clock_path(design, pin_net, flop)
        if source != clock or gated:
            problems.append("%s is clocked by %s%s, not the ungated %s" % (flop, source, " through a clock gate" if gated else "", clock))

    # reach: every row point within SPARE_REACH of an island centre
    worst = 0.0
    worst_point = None
    if centres:
        for row_x, row_y, length in design["row_list"]:
            y = row_y + 0.135
            steps = int(length / 1.0)
            for step in range(steps + 1):
                x = row_x + min(step * 1.0, length)
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if distance > worst:
                    worst, worst_point = distance, (x, y)
        if worst > SPARE_REACH:
            problems.append("row point at %.2f %.2f is %.2f um from the nearest island" % (worst_point + (worst,)))

    # area against the design's own cells
    cell_area = 0.0
    for name, entry in components.items():
        master = entry["master"]
        if SPARE_NAME.match(name) or master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")) or master not in sizes:
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    share = area / cell_area if cell_area else 1.0
    if share >= SPARE_AREA_SHARE:
        problems.append("spares take %.2f%% of the cell area" % (100 * share))
    problems = problems_used + problems
    report.check("spare islands", islands and not problems,
                 "; ".join(problems[:4]) + (" (%d problems)" % len(problems) if len(problems) > 4 else "") or
                 "%d islands of %d cells, fixed, flops on the ungated tree; %d used, the others' inputs tied and "
                 "outputs open; %.1f um2, %.2f%% of %.0f um2 of cells; every row point within %.2f um of an island"
                 % (len(found), len(SPARE_MIX), len(used), area, 100 * share, cell_area, worst))


def clock_path(design, pin_net, inst):
    # Follow a clock pin back to its port, noting any clock gate on the way.
    components = design["components"]
    nets = design["nets"]
    net = pin_net.get((inst, "CLK"))
    gated = False
    for _ in range(48):
        if net is None:
            return None, gated
        for other, pin in nets.get(net, []):
            if other == "PIN":
                return pin, gated
        driver = None
        for other, pin in nets.get(net, []):
            if other in components and pin in ("Y", "GCLK"):
                driver = other
        if driver is None:
            return None, gated
        master = components[driver]["master"]
        if master.startswith("ICG"):
            gated = True
        net = pin_net.get((driver, "CLK" if master.startswith("ICG") else "A"))
    return None, gated


def port_groups(design):
    groups = {}
    for name, entry in design["pins"].items():
        if name.startswith("pt_"):
            groups[name] = "pt_"
        elif name.startswith("ex_"):
            groups[name] = "ex_"
        elif name.startswith("h") and name != "hclk":
            groups[name] = "AHB"
    return groups


def check_port_registers(report, design, directions):
    components = design["components"]
    pin_net, drivers, loads = connectivity(design, directions)

    def sequential(inst):
        return bool(SEQUENTIAL.match(components[inst]["master"]))

    def reached(port, direction):
        found = set()
        stack = [design["pins"][port]["net"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if direction == "INPUT":
                for inst, pin in loads.get(net, []):
                    if inst == "PIN":
                        continue
                    if sequential(inst):
                        if pin not in ("CLK", "SE", "SI") and not components[inst]["master"].startswith("fakeram"):
                            found.add(inst)
                    else:
                        stack.extend(pin_net.get((inst, out)) for out in outputs_of(inst, components[inst]["master"], directions))
            else:
                for inst, pin in drivers.get(net, []):
                    if inst == "PIN":
                        continue
                    if sequential(inst):
                        if not components[inst]["master"].startswith("fakeram"):
                            found.add(inst)
                    else:
                        stack.extend(pin_net.get((inst, pin_in)) for pin_in in inputs_of(inst, components[inst]["master"], directions))
        return found

    # Give each register the pins that reach the fewest registers, as the placement step does
    behind = {}
    groups = port_groups(design)
    for port, group in groups.items():
        registers = reached(port, design["pins"][port]["direction"])
        for inst in registers:
            behind.setdefault(inst, []).append((len(registers), port, group))
    worst = {}
    for inst, ports in behind.items():
        fewest = min(count for count, _, _ in ports)
        entry = components[inst]
        width, height = (0.0, 0.0)
        x = entry["x"]
        y = entry["y"]
        for count, port, group in ports:
            if count != fewest:
                continue
            pin_x, pin_y = pin_centre(design["pins"][port])
            distance = math.hypot(x - pin_x, y - pin_y)
            if distance > worst.get(group, (0.0, None, None))[0]:
                worst[group] = (distance, inst, port)
    for group in ("pt_", "ex_", "AHB"):
        count = sum(1 for ports in behind.values() if any(item[2] == group for item in ports))
        distance, inst, port = worst.get(group, (None, None, None))
        report.check("registers behind %s pins" % group, count and distance is not None and distance <= PORT_REGISTER_REACH,
                     "%d registers, worst %s um (%s from %s), at most %.0f"
                     % (count, "%.1f" % distance if distance is not None else "none", inst, port, PORT_REGISTER_REACH))


def lane_members(design, directions):
    # Take the registers of the lanes and the crossbar, and the logic that feeds them and the pointer macros'
    # inputs back to the first register or port, as the region step does, but on this netlist.
    components = design["components"]
    pin_net, drivers, loads = connectivity(design, directions)
    members = set()
    stack = []
    for name, entry in components.items():
        master = entry["master"]
        is_register = bool(SEQUENTIAL.match(master)) and not master.startswith("fakeram")
        if re.match(r"^(g_lane\[\d+\]|u_ptr_xbar)\.", name) and is_register:
            members.add(name)
        elif master != POINTER_MACRO:
            continue
        for pin in inputs_of(name, master, directions):
            if pin not in ("CLK", "SE", "SI", "clk"):
                stack.append(pin_net.get((name, pin)))
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in drivers.get(net, []):
            if inst == "PIN" or inst in members or SEQUENTIAL.match(components[inst]["master"]):
                continue
            members.add(inst)
            stack.extend(pin_net.get((inst, other)) for other in inputs_of(inst, components[inst]["master"], directions))
    return members


def check_lane_region(report, design, path, sizes, directions):
    # Measure the lanes and the crossbar against the region of the region step.
    boxes = []
    fenced = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "box":
                boxes.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "fenced":
                fenced = words[1] == "1"
    if fenced is None or not boxes:
        report.check("lane region", False, "%s gives no region or no fence setting" % path)
        return
    members = lane_members(design, directions)
    components = design["components"]
    pointers = [entry for entry in components.values() if entry["master"] == POINTER_MACRO]
    cluster = (min(entry["x"] for entry in pointers), min(entry["y"] for entry in pointers),
               max(entry["x"] + sizes[POINTER_MACRO][0] for entry in pointers),
               max(entry["y"] + sizes[POINTER_MACRO][1] for entry in pointers))
    present = [name for name in members if name in components]
    inside = 0
    outside_cluster = []
    for name in present:
        entry = components[name]
        width, height = sizes.get(entry["master"], (0.0, 0.0))
        x = entry["x"] + width / 2.0
        y = entry["y"] + height / 2.0
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            inside += 1
        if not (cluster[0] - 0.5 <= x <= cluster[2] + 0.5 and cluster[1] - 0.5 <= y <= cluster[3] + 0.5):
            outside_cluster.append(name)

    # A crossbar wire runs from a pointer macro pin through its repeaters to cells of the lanes and the crossbar,
    # and every such cell must stand inside the cluster of the pointer macros. The same wire may also reach the
    # split allocator or maintenance, which read the banks themselves and stand outside.
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    pointer_names = {name for name, entry in components.items() if entry["master"] == POINTER_MACRO}
    crossbar = 0
    leaving = []
    done = set()
    for net, connections in design["nets"].items():
        if net in done or not any(inst in pointer_names and pin != "clk" for inst, pin in connections):
            continue
        wire = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in wire:
                continue
            wire.add(current)
            for inst, pin in design["nets"].get(current, []):
                entry = components.get(inst)
                if entry and re.match(r"(BUF|INV|HB|CKINV)", entry["master"]):
                    stack.extend(pin_net.get((inst, other)) for other in ("A", "Y"))
        done |= wire
        ends = {inst for current in wire for inst, _ in design["nets"][current]
                if inst in components and not re.match(r"(BUF|INV|HB|CKINV)", components[inst]["master"])}
        if not (ends - pointer_names) & members:
            continue
        crossbar += 1
        for inst in (ends - pointer_names) & members:
            entry = components[inst]
            if not (cluster[0] - 0.5 <= entry["x"] <= cluster[2] + 0.5 and cluster[1] - 0.5 <= entry["y"] <= cluster[3] + 0.5):
                leaving.append(net)
                break
    detail = "%d of %d cells of the lanes and crossbar in the region and %d outside the cluster, %d of %d crossbar " \
        "nets leave the cluster" % (inside, len(present), len(outside_cluster), len(leaving), crossbar)
    if fenced:
        report.check("lane region", present and not leaving and not outside_cluster,
                     detail + (", such as " + (leaving + outside_cluster)[0] if leaving or outside_cluster else ""))
    else:
        print("info  lane region                  not fenced: " + detail)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build/worsted_omb/placed.def"))
    parser.add_argument("--config", default=os.path.join(root, "flow/config.mk"))
    parser.add_argument("--synth", default=os.path.join(root, "build/worsted_omb/synth.v"))
    parser.add_argument("--lef-dir", default=os.path.join(root, "build/platform/asap7/lef"))
    parser.add_argument("--pins", default=os.path.join(root, "views/release_1.1/worsted_omb.lef"),
                        help="released abstract whose pins the layout keeps")
    parser.add_argument("--lane-region", help="lane region and its members, from the region step")
    parser.add_argument("--chains", default=os.path.join(root, "build/worsted_omb/scan_chains.txt"),
                        help="chain list: the scan flops of each chain in order, and the spare flops off the chains")
    parser.add_argument("--spares-used", help="an ECO's list of the spares that it uses")
    args = parser.parse_args()
    for path in [args.chains] + ([args.spares_used] if args.spares_used else []):
        if not os.path.isfile(path):
            print("check_floorplan: missing input %s" % path)
            print("check_floorplan: 1 failed")
            return 1
    chain_list = read_chain_list(args.chains)
    used = read_spares_used(args.spares_used) if args.spares_used else {}

    print("check_floorplan: reading %s" % args.def_file)
    design = read_def(args.def_file)
    settings = read_make_settings(args.config)
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    sizes = read_lef_sizes(lefs)
    directions = read_lef_directions(lefs)

    # Take the expected outline from the floorplan generator.
    sys.path.insert(0, os.path.join(root, "flow"))
    import floorplan
    macro_sizes = {name: sizes[name] for name in (MOMENT_MACRO, POINTER_MACRO)}
    macro_area = (12 * macro_sizes[MOMENT_MACRO][0] * macro_sizes[MOMENT_MACRO][1]
                  + 8 * macro_sizes[POINTER_MACRO][0] * macro_sizes[POINTER_MACRO][1])
    plan = floorplan.outline(macro_area)

    # Take the planned spare islands from the generator too.
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    moment = floorplan.moment_row(plan, macro_sizes)
    pointer = floorplan.pointer_cluster(plan, macro_sizes, moment, halo_x, halo_y, float(settings["PLACE_DENSITY"]))
    released = floorplan.released_pins(args.pins)
    islands = floorplan.island_plan(plan, macro_sizes, moment, pointer, halo_x, halo_y, released)["islands"]

    report = Report()
    check_outline(report, design, sizes, args.synth, plan, floorplan.FROZEN_CELL_AREA)
    check_macros(report, design, sizes, settings)
    check_pins(report, design)
    check_released_pins(report, design, args.pins)
    check_layers(report, design, settings)
    check_scan(report, design, chain_list)
    check_spares(report, design, sizes, directions, islands, used, chain_list)
    check_port_registers(report, design, directions)
    if args.lane_region:
        check_lane_region(report, design, args.lane_region, sizes, directions)

    print("check_floorplan: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
