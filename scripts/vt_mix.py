#!/usr/bin/env python3
"""Threshold-voltage mix of the placed standard cells in a DEF."""

import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_")


def count_flavours(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = pattern.match(line)
            if not match:
                continue
            master = match.group(2)
            suffix = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
            if not suffix or SKIPPED.match(master) or SPARE.match(match.group(1)):
                continue
            counts[FLAVOURS[suffix.group(1)]] += 1
    if not in_components:
        raise SystemExit(f"vt_mix: no COMPONENTS section in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    counts = count_flavours(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt_mix: no standard cells found")
        return 1
    for name, count in counts.items():
        print(f"vt_mix: {name:5s} {count:7d} {100.0 * count / total:6.2f}%")
    slvt_pct = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if slvt_pct <= args.max_slvt_pct else "FAIL"
    print(f"vt_mix: SLVT {slvt_pct:.2f}% of {total} cells, limit {args.max_slvt_pct}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
