#!/usr/bin/env python3
"""Power by unit group

Sums sign-off's power/instances.tsv by unit group and by kind of cell, and adds each macro's full-activity
figure from the limits, as sign-off's power check does.
"""

import argparse
import re
import sys
import tomllib

# unit groups by instance name, first match wins
GROUPS = [
    ("moment macros", r"^g_mom_bank\[\d+\]\.g_slice\[\d+\]\.u_ram\.u_macro$"),
    ("moment macro gates", r"^g_mom_bank\[\d+\]\.g_slice\[\d+\]\.u_ram\.u_gate\."),
    ("moment slices", r"^g_mom_bank\["),
    ("pointer macros", r"^g_ptr_bank\[\d+\]\.u_ram\.u_macro$"),
    ("pointer macro gates", r"^g_ptr_bank\[\d+\]\.u_ram\.u_gate\."),
    ("pointer banks, other", r"^g_ptr_bank\["),
    ("lanes", r"^g_lane\["),
    ("crossbar", r"^u_ptr_xbar\."),
    ("leaf router", r"^u_leaf_router\."),
    ("ingest", r"^u_ingest\."),
    ("eigen unit", r"^u_control\.u_eigen\."),
    ("pending analyses", r"^u_control\.u_pending\."),
    ("maintenance", r"^u_control\.u_maintenance\."),
    ("export", r"^u_control\.u_export\."),
    ("tile control", r"^u_control\.u_tile_ctrl\."),
    ("split allocator", r"^u_control\.u_split_alloc\."),
    ("control, other", r"^u_control\."),
    ("AHB slave", r"^u_ahb\."),
    ("core configuration", r"^u_core_cfg\."),
    ("core reset", r"^u_core_reset\."),
    ("clock tree", r"^(clkbuf|clkload|clk_core_trunk_buffer|clk_core_gate_delay|clock_gate_delay|hclk)"),
    ("repair buffers", r"^(rebuffer|hold|remap|input|output|load_slew|split|wire|max_cap|max_length|place)"),
    ("spares", r"^spare_"),
    ("scan enable tree", r"^scan_en_buffer"),
    ("physical cells", r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)"),
    ("logic without a unit name", r"^_\d+_(_\d+)?$"),
]

KINDS = [
    ("macros", lambda cell, macros: cell in macros),
    ("clock gates", lambda cell, macros: cell.startswith("ICG")),
    ("registers", lambda cell, macros: re.match(r"^(SDF|DFF|ASYNC|DHL|DLL)", cell) is not None),
    ("other cells", lambda cell, macros: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]

    compiled = [(name, re.compile(pattern)) for name, pattern in GROUPS]
    sums = {name: {kind: 0.0 for kind, _ in KINDS} for name, _ in GROUPS}
    unmatched = []
    rows = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: unparsed line {line!r}")
            instance, cell = fields[0], fields[1]
            watts = float(fields[5])
            if cell in macro_mw:
                watts += macro_mw[cell] / 1000.0
            group = next((name for name, pattern in compiled if pattern.search(instance)), None)
            if group is None:
                unmatched.append(instance)
                continue
            kind = next(kind for kind, test in KINDS if test(cell, macro_mw))
            sums[group][kind] += watts * 1000.0
            rows += 1
    if unmatched:
        print(f"power_groups: {len(unmatched)} instances in no group, such as {unmatched[:5]}")
        sys.exit(1)

    kinds = [kind for kind, _ in KINDS]
    total = sum(sum(values.values()) for values in sums.values())
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Unit group (mW)")
        for kind in kinds + ["total"]:
            print(f"     - {kind.capitalize()}")
        for name, values in sums.items():
            if sum(values.values()) < 0.0005:
                continue
            print(f"   * - {name.capitalize()}")
            for kind in kinds:
                print(f"     - {values[kind]:.2f}")
            print(f"     - {sum(values.values()):.2f}")
        print("   * - Total")
        for kind in kinds:
            print(f"     - {sum(values[kind] for values in sums.values()):.2f}")
        print(f"     - {total:.2f}")
    else:
        print(f"{'unit group':28s}" + "".join(f"{kind:>13s}" for kind in kinds) + f"{'total':>10s}")
        for name, values in sums.items():
            if sum(values.values()) < 0.0005:
                continue
            print(f"{name:28s}" + "".join(f"{values[kind]:13.2f}" for kind in kinds) +
                  f"{sum(values.values()):10.2f}")
        print(f"{'total':28s}" + "".join(f"{sum(v[kind] for v in sums.values()):13.2f}" for kind in kinds) +
              f"{total:10.2f}")
    print(f"power_groups: {rows} instances, {total:.2f} mW")


if __name__ == "__main__":
    main()
