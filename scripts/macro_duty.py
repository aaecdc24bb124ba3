#!/usr/bin/env python3
"""SRAM enable duty and clock activity

Reads the activity that sign-off's power check annotates (activity/activity.tcl of its run folder) and prints,
for each SRAM macro, the share of cycles with ce_in high and the share of clk_core cycles that reach its clock pin.
"""

import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off power run")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args()

    # read every pin's toggle rate and static probability
    activity = {}
    with open(args.activity) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                pin = match["pin"].replace("\\", "")
                activity[pin] = (float(match["rate"]), float(match["duty"]))
    if "clk_core" not in activity:
        sys.exit("macro_duty: no activity for clk_core")
    clock_rate = activity["clk_core"][0]

    # pair each macro's enable with its clock pin
    macros = sorted({pin.rsplit(".", 1)[0] for pin in activity if pin.endswith("u_macro.ce_in")})
    if not macros:
        sys.exit("macro_duty: no SRAM enable found")
    rows = []
    for macro in macros:
        enable = activity[f"{macro}.ce_in"][1]
        clock = activity.get(f"{macro}.clk")
        if clock is None:
            sys.exit(f"macro_duty: no activity for {macro}.clk")
        rows.append((macro.replace(".u_macro", ""), enable, clock[0] / clock_rate))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Macro\n     - ce_in high\n     - Clock edges reaching the macro")
        for name, enable, edges in rows:
            print(f"   * - {name}\n     - {100 * enable:.1f}%\n     - {100 * edges:.1f}%")
    else:
        print(f"{'macro':36s} {'ce_in high':>10s} {'clock edges':>12s}")
        for name, enable, edges in rows:
            print(f"{name:36s} {100 * enable:9.1f}% {100 * edges:11.1f}%")
    print(f"macro_duty: {len(rows)} macros")


if __name__ == "__main__":
    main()
