#!/usr/bin/env python3
"""Threshold-voltage share and leakage at TT of the standard cells in a DEF."""

import argparse
import glob
import gzip
import os
import re
import sys

from vt_mix import SKIPPED, count_flavours

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*([-0-9.eE+]+)")
PG_PIN = re.compile(r"^\s*related_pg_pin\s*:\s*(\w+)")
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?1(\w+)"?')
SCALE = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}


def read_leakage(path):
    """Mean leakage over the listed states of each cell, in watts, from the VDD entries."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    unit = None
    cell = None
    values = []
    pending = None
    with opener(path, "rt") as handle:
        for line in handle:
            if unit is None:
                match = UNIT.search(line)
                if match:
                    unit = SCALE[match.group(1)]
            match = CELL.match(line)
            if match:
                if cell is not None and values:
                    cells[cell] = sum(values) / len(values)
                cell, values, pending = match.group(1), [], None
                continue
            if "leakage_power" in line and "(" in line:
                pending = None
                continue
            match = VALUE.match(line)
            if match and cell is not None:
                pending = float(match.group(1))
                continue
            match = PG_PIN.match(line)
            if match and pending is not None:
                if match.group(1) == "VDD":
                    values.append(pending)
                pending = None
    if cell is not None and values:
        cells[cell] = sum(values) / len(values)
    if unit is None:
        raise SystemExit(f"leakage: no leakage_power_unit in {path}")
    return {name: value * unit for name, value in cells.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # TT libraries of the three flavours the design uses
    leakage = {}
    paths = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*VT_TT_nldm_*.lib*")))
    paths = [path for path in paths if "FAKE" not in path]
    if not paths:
        raise SystemExit(f"leakage: no TT libraries in {args.lib_dir}")
    for path in paths:
        leakage.update(read_leakage(path))

    # sum the placed cells
    total = 0.0
    missing = set()
    cells = 0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line) if in_components else None
            if not match:
                continue
            master = match.group(2)
            if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) or SKIPPED.match(master):
                continue
            cells += 1
            if master in leakage:
                total += leakage[master]
            else:
                missing.add(master)
    if not in_components:
        raise SystemExit(f"leakage: no COMPONENTS section in {args.def_file}")
    if missing:
        print(f"leakage: no TT leakage for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")
        return 1

    counts = count_flavours(args.def_file)
    share = 100.0 * counts["SLVT"] / max(1, sum(counts.values()))
    label = f"{args.label}: " if args.label else ""
    print(f"leakage: {label}SLVT {share:.2f}% of {sum(counts.values())} cells (spares aside), "
          f"leakage at TT {1e6 * total:.1f} uW over {cells} standard cells (spares included, taps and fill aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
