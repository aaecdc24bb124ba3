#!/usr/bin/env python3
# Timing triage by unit

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}
PORT_PREFIXES = ("pt_", "ex_", "scan_", "h")
WRAPPERS = ("u_control",)
HEADER_KEYS = ("Startpoint", "Endpoint", "Path Group", "Path Type", "Corner")
NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"^((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
PIN = re.compile(r"^(\S+) \([^()]*\)$")
PORT = re.compile(r"\((input|output|inout) port")
SUMMARY = re.compile(r"^(\S+) \(([^()]*)\)\s+(\S+) \(([^()]*)\)\s+(-?\d+(?:\.\d+)?)$")
PORT_KINDS = ("input", "output", "inout")

# unit groups of the descent loop and its neighbours, by launching and capturing unit
# unit groups of the flow's unit report: paths from the pt_ ports, into and out of the pointer macros, into and
# out of the leaf router, into the moment slices, and every endpoint
UNIT_GROUPS = ("pt_inputs", "grant_cycle", "read_cycle", "leaf_router", "moment_slices", "all")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CLOCK_LINES = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
CHECK_LINES = ("clock uncertainty", "library setup time", "library hold time", "max_delay", "min_delay",
               "library recovery time", "library removal time")


def fail(message):
    raise SystemExit(f"timing_triage: {message}")


def source(path):
    print(f"timing_triage: reading {path}", file=sys.stderr, flush=True)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


def text(number):
    return "-" if number is None else f"{number:.1f}"


def unit(name, port):
    """Return the top-level unit of an instance or pin name, or the interface prefix of a port."""
    if port:
        return next((prefix + "*" for prefix in PORT_PREFIXES if name.startswith(prefix)), name.split("[")[0])
    found, indices = None, []
    for part in name.split("/")[0].split("."):
        stem, _, index = part.partition("[")
        if stem.startswith("g_"):
            indices.append(index.rstrip("]"))
        elif stem.startswith("u_"):
            found = "_".join([stem] + indices)
            # u_control only wraps the control units, so the unit below it is named instead.
            if stem not in WRAPPERS:
                return found
    return found or "top"


def read_path(path, lines, number, scale):
    """Parse the path that starts at lines[number], and return it with the number of the line after it."""
    first, header, key, columns = number + 1, {}, None, None
    while columns is None:
        if number >= len(lines):
            fail(f"{path}:{first}: path ends inside its header")
        line = lines[number].strip()
        name, colon, value = line.partition(":")
        if colon and name in HEADER_KEYS:
            key, header[name] = name, value.strip()
        elif line.startswith("(") and key:
            header[key] += " " + line
        elif line.endswith("Description"):
            columns = line.split()[:-1]
        elif line:
            fail(f"{path}:{number + 1}: cannot parse header line '{line}'")
        number += 1
    if not {"Startpoint", "Endpoint", "Path Type"} <= header.keys() or header["Path Type"] not in CHECKS:
        fail(f"{path}:{first}: path header lacks a start, an end or a known path type")
    if "Cap" not in columns:
        fail(f"{path}:{first}: report has no Cap column, so driver and load pins cannot be told apart")
    start, end = header["Startpoint"].split()[0], header["Endpoint"].split()[0]
    found = dict(start=unit(start, PORT.search(header["Startpoint"])), end=unit(end, PORT.search(header["Endpoint"])),
                 endpoint=end, check=CHECKS[header["Path Type"]], corner=header.get("Corner", "-"), cell=0.0,
                 wire=0.0, ext=0.0, crpr=0.0, loads=[], launch_edge=0.0, launch=None, capture_edge=None, clk_c=None,
                 skew=None, slack=None)

    # Walk the launch side, the capture side and the summary
    section = "launch"
    while found["slack"] is None:
        if number >= len(lines):
            fail(f"{path}:{first}: path ends before its slack line")
        line = lines[number].strip()
        number += 1
        if not line or set(line) == {"-"}:
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse path line '{line}'")
        values = [float(value) * scale for value in match.group(1).split()]
        edge, description = match.group(2), match.group(3)
        time, delay = values[-1], values[-2] if len(values) > 1 else 0.0
        pin = PIN.match(description) if edge else None
        driver = bool(pin) and len(values) == len(columns)
        # Without the expanded clock, the capture pin comes last with its time only, uncertainty included.
        marker = bool(pin) and section == "capture" and len(values) == 1
        if pin and not driver and not marker and len(values) != len(columns) - 1 - ("Fanout" in columns):
            fail(f"{path}:{number}: {len(values)} numbers on a pin line of a {len(columns)}-column report")
        if description.startswith("slack ("):
            found["slack"] = time
        elif section == "summary" and description not in ("data required time", "data arrival time"):
            fail(f"{path}:{number}: unexpected line in the path summary '{line}'")
        elif section == "summary":
            continue
        elif description == "data arrival time":
            if found["launch"] is None:
                fail(f"{path}:{number}: no startpoint pin or input delay ahead of the data arrival time")
            total = found["launch"] + found["ext"] + found["cell"] + found["wire"]
            resolution = 10.0 ** -len(match.group(1).split(".")[-1]) * scale
            if abs(total - time) > resolution * (len(found["loads"]) + 2):
                fail(f"{path}:{number}: launch clock and data delays add up to {total:.2f}, not {time:.2f}")
            section = "capture"
        elif description == "data required time":
            section = "summary"
        elif section == "launch" and found["launch"] is None:
            if CLOCK_EDGE.match(description):
                found["launch_edge"] = time
            elif description == "input external delay":
                found["launch"], found["ext"] = time - delay, delay
            elif pin and pin.group(1).split("/")[0] == start:
                found["launch"] = time
            elif not pin and description not in CLOCK_LINES:
                fail(f"{path}:{number}: unexpected line on the launch clock path '{line}'")
        elif section == "launch":
            if not pin:
                fail(f"{path}:{number}: unexpected line in the data path '{line}'")
            found["cell" if driver else "wire"] += delay
            found["loads"].append(not driver)
        elif CLOCK_EDGE.match(description):
            found["capture_edge"] = found["capture"] = time
        elif (pin and not marker) or description in CLOCK_LINES:
            found["capture"] = time
        elif description == "clock reconvergence pessimism":
            found["crpr"] = delay
        elif description == "output external delay":
            found["ext"] += abs(delay)
        elif description not in CHECK_LINES and not marker:
            fail(f"{path}:{number}: unexpected line on the capture side '{line}'")
    found["clk_l"] = found["launch"] - found["launch_edge"]
    if found["capture_edge"] is not None:
        found["clk_c"] = found["capture"] - found["capture_edge"]
        found["skew"] = found["clk_c"] - found["clk_l"] + found["crpr"]
    return found, number


def read_paths(path, scale, check=None):
    lines, paths, number = source(path), [], 0
    while number < len(lines):
        line = lines[number].strip()
        if line.startswith("Startpoint:"):
            found, number = read_path(path, lines, number, scale)
            if check and found["check"] != check:
                fail(f"{path}: a {found['check']} path in the {check} report")
            paths.append(found)
            continue
        # Only the flow's summary lines may stand ahead of the first path.
        if line and paths:
            fail(f"{path}:{number + 1}: cannot parse '{line}' between paths")
        number += 1
    if not paths:
        fail(f"{path}: no paths")

    # Fold the wires into the cells when the report lists no input pins
    merged = not any(True in found["loads"][:-1] for found in paths)
    for found in paths if merged else ():
        found["cell"], found["wire"] = found["cell"] + found["wire"], None
    return paths, merged


def read_slacks(path):
    """Return the slack (ps), launch unit and capture unit of each endpoint and path group in the sign-off's sta.tsv."""
    ends = {"max": [], "min": []}
    for number, line in enumerate(source(path), 1):
        if line.startswith("slack\t"):
            try:
                side, _, port, slack, end, start = line.split("\t")[1:]
                ends[side].append((float(slack) * 1000, unit(start, "/" not in start), unit(end, port == "1"), end))
            except (ValueError, KeyError):
                fail(f"{path}:{number}: cannot parse '{line}'")
    for side in CHECKS:
        if not ends[side]:
            fail(f"{path}: no {side} slack lines")
    return ends


def read_units(path):
    """Return, for each unit group of a unit report, the slack (ps), launch unit, capture unit and endpoint of
    the worst setup path into each of its endpoints."""
    groups, group = {}, None
    for number, line in enumerate(source(path), 1):
        line = line.strip()
        if not line or line.startswith(("Startpoint", "---")):
            continue
        if line.startswith("unit group "):
            group = groups.setdefault(line.split()[2], [])
            continue
        match = SUMMARY.match(line)
        if not match or group is None:
            fail(f"{path}:{number}: cannot parse '{line}'")
        start, start_kind, end, end_kind, slack = match.groups()
        group.append((float(slack), unit(start, start_kind in PORT_KINDS), unit(end, end_kind in PORT_KINDS), end, None))
    for name in UNIT_GROUPS:
        if not groups.get(name):
            fail(f"{path}: no paths in the unit group {name}")
    return groups


def unit_table(title, groups):
    lines = [title, f"{'group':<14}  {'endpoints':>9}  {'worst':>7}  worst endpoint"]
    for name in UNIT_GROUPS:
        worst = min(groups[name])
        lines.append(f"{name:<14}  {len(groups[name]):>9}  {text(worst[0]):>7}  {worst[3]} (from {worst[1]})")
    return "\n".join(lines) + "\n"


def group_paths(rows, margin):
    groups = {}
    for slack, start, end, endpoint, path in rows:
        group = groups.setdefault((start, end), dict(count=0, near=0, worst=slack, endpoint=endpoint, path=path))
        group["count"] += 1
        group["near"] += slack < margin
        if slack < group["worst"]:
            group.update(worst=slack, endpoint=endpoint, path=path)
    return groups


def table(title, groups, rows, margin, merged):
    heads = ["paths", f"<{margin:g}", "worst", "cell", "wire", "ext", "clk_l", "clk_c", "crpr", "skew"]
    lines = [title, f"{'launch':<14}  {'capture':<14}  " + "  ".join(f"{head:>7}" for head in heads) + "  worst endpoint"]
    ranked = sorted(groups.items(), key=lambda item: item[1]["worst"])
    for (start, end), group in ranked[:rows]:
        path = group["path"] or {}
        cells = [str(group["count"]), str(group["near"]), text(group["worst"])]
        cells += [text(path.get(name)) for name in ("cell", "wire", "ext", "clk_l", "clk_c", "crpr", "skew")]
        lines.append(f"{start:<14}  {end:<14}  " + "  ".join(f"{cell:>7}" for cell in cells) + f"  {group['endpoint']}")
    if len(ranked) > rows:
        lines.append(f"({len(ranked) - rows} more unit pairs, up to {text(ranked[-1][1]['worst'])} ps)")
    lines.append("Times in ps. clk_l and clk_c are the clock arrivals less their edge, skew is clk_c - clk_l + crpr,"
                 " and ext the port delays.")
    if merged:
        lines.append("The report lists no input pins, so the cell column includes the wire into each cell.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup and hold paths by launching and capturing unit")
    parser.add_argument("--flow", type=Path, action="append", default=[],
                        help="a path report of the flow in ps, from report_checks with the cap and input_pins fields")
    parser.add_argument("--signoff", type=Path, help="the sign-off's timing folder, with MODE/CORNER/ reports in ns")
    parser.add_argument("--units", type=Path, action="append", default=[],
                        help="a unit report of the flow in ps, with the worst setup path into every endpoint of each group")
    parser.add_argument("--rows", type=int, default=12, help="unit pairs per table")
    parser.add_argument("--margin", type=float, default=50.0, help="slack (ps) under which a path counts as near")
    args = parser.parse_args()
    if not args.flow and not args.signoff and not args.units:
        parser.error("give --flow, --signoff, --units or more than one")
    tables = []

    # Sign-off: every endpoint from sta.tsv, the worst paths from setup.rpt and hold.rpt
    for mode in MODES if args.signoff else ():
        for corner in CORNERS:
            folder = args.signoff / mode / corner
            ends = read_slacks(folder / "sta.tsv")
            for side, check in CHECKS.items():
                paths, merged = read_paths(folder / f"{check}.rpt", 1000.0, check)
                worst = min(row[0] for row in ends[side])
                if abs(min(path["slack"] for path in paths) - worst) > 0.1:
                    fail(f"{folder}: {check}.rpt and sta.tsv disagree on the worst {check} slack")
                groups = group_paths([row + (None,) for row in ends[side]], args.margin)
                for path in paths:
                    group = groups.get((path["start"], path["end"]))
                    if group is None:
                        fail(f"{folder}: {check}.rpt has a path {path['start']} to {path['end']} that sta.tsv lacks")
                    if abs(path["slack"] - group["worst"]) <= 0.1:
                        group["path"] = path
                title = (f"sign-off {mode} {corner} {check}: {len(ends[side])} paths in sta.tsv, worst {text(worst)} ps,"
                         f" {len(paths)} detailed in {check}.rpt")
                tables.append(table(title, groups, args.rows, args.margin, merged))

    # Flow: the report's own paths, by corner and check
    for report in args.flow:
        paths, merged = read_paths(report, 1.0)
        for corner, check in sorted({(path["corner"], path["check"]) for path in paths}, key=lambda key: key[1] != "setup"):
            chosen = [(path["slack"], path["start"], path["end"], path["endpoint"], path) for path in paths
                      if (path["corner"], path["check"]) == (corner, check)]
            title = f"flow {report.name} {corner} {check}: {len(chosen)} paths, worst {text(min(row[0] for row in chosen))} ps"
            tables.append(table(title, group_paths(chosen, args.margin), args.rows, args.margin, merged))

    # Flow: the unit groups of the descent loop, and every endpoint by unit pair
    for report in args.units:
        groups = read_units(report)
        tables.append(unit_table(f"flow {report} setup by unit group", groups))
        rows = groups["all"]
        title = f"flow {report} setup: {len(rows)} endpoints, worst {text(min(rows)[0])} ps"
        tables.append(table(title, group_paths(rows, args.margin), args.rows, args.margin, False))

    print("\n".join(tables), end="")
    print(f"timing_triage: {len(tables)} tables written", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
