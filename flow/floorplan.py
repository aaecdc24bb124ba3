#!/usr/bin/env python3
"""Worsted-OMB floorplan"""

import argparse
import math
import re
import sys

# outline targets
ASPECT = 1.6
UTILIZATION = 0.62
DIE_AREA_GOAL = 46900.0

# Synthesized standard-cell area at the RTL freeze (commit 48e4dc6), from LEF sizes. The outline stays
# fixed for later RTL changes, which move this area by a fraction of a percent.
FROZEN_CELL_AREA = 8071.4

# Well taps and end caps cover 0.427% of the core (6,580 TAPCELL_ASAP7_75t_L at 25 um spacing on the
# frozen outline), so the core is sized for cells, taps and macros together.
TAP_SHARE = 0.00427

# placement grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Seven rows of margin keep the pins clear of the outer rails and the die within its area goal.
MARGIN_ROWS = 7

# macros
MOMENT_MACRO = "fakeram_256x128"
POINTER_MACRO = "fakeram7_128x64"
MOMENT_BANKS = 4
MOMENT_SLICES = 3
POINTER_BANKS = 8

# The pointer cluster sits west of centre, under the lanes and the crossbar.
POINTER_CLUSTER_X = 0.18
POINTER_CHANNEL = 14.0
POINTER_ROW_GAP = 16.0
BAND_MINIMUM = 75.0

# bumps and top straps
BUMP_PITCH = 50.0
VDD_BUMP_OFFSET = 25.0
VSS_BUMP_OFFSET = 50.0
PAD_WIDTH = 16.0
STRAPS_PER_BUMP_PITCH = 7
TOP_STRAP_WIDTH = 1.6
FEED_STEP_ALONG = 6.0


def snap(value, grid):
    return round(round(value / grid) * grid, 6)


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
    for name in (MOMENT_MACRO, POINTER_MACRO):
        if name not in sizes:
            sys.exit("floorplan: no SIZE for %s in %s" % (name, " ".join(paths)))
    return sizes


def read_make_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+%s\s*\??=\s*(.*?)\s*$" % name, line)
            if match:
                return match.group(1)
    sys.exit("floorplan: %s is not set in %s" % (name, path))


def outline(macro_area):
    # Find the fewest rows whose core holds the area at the target utilization.
    margin = MARGIN_ROWS * ROW_HEIGHT
    needed = (FROZEN_CELL_AREA + macro_area) / (UTILIZATION - TAP_SHARE)
    rows = int(math.sqrt(needed / ASPECT) / ROW_HEIGHT) - 10
    while True:
        core_height = snap(rows * ROW_HEIGHT, 0.001)
        die_height = core_height + 2 * margin
        core_width = snap(ASPECT * die_height - 2 * margin, SITE_WIDTH)
        if core_width * core_height >= needed:
            break
        rows += 1
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(die_height, 3)
    utilization = (FROZEN_CELL_AREA + macro_area) / (core_width * core_height) + TAP_SHARE
    return {
        "rows": rows,
        "margin": round(margin, 3),
        "die": (0.0, 0.0, die_width, die_height),
        "core": (round(margin, 3), round(margin, 3), round(margin + core_width, 3), round(margin + core_height, 3)),
        "utilization": utilization,
    }


def moment_row(plan, sizes):
    # Place the moment macros in one row along the north edge, banks west to east, pairs facing their channel.
    core_x0, _, core_x1, core_y1 = plan["core"]
    width, height = sizes[MOMENT_MACRO]
    count = MOMENT_BANKS * MOMENT_SLICES
    channel = (core_x1 - core_x0 - count * width) / (count / 2)
    y = core_y1 - height
    places = {}
    for position in range(count):
        bank, slice_index = divmod(position, MOMENT_SLICES)
        pair_x = core_x0 + (position // 2) * (2 * width + channel)
        if position % 2 == 0:
            places[(bank, slice_index)] = (round(pair_x, 3), round(y, 3), "R180")
        else:
            places[(bank, slice_index)] = (round(pair_x + width + channel, 3), round(y, 3), "MX")
    return {"channel": round(channel, 3), "y": round(y, 3), "places": places}


def pointer_cluster(plan, sizes, moment, rows_halo_y):
    # Stack two rows of two face-to-face pairs in the band under the moment row, centred in height.
    core_x0, core_y0, core_x1, _ = plan["core"]
    width, height = sizes[POINTER_MACRO]
    band_top = moment["y"] - rows_halo_y
    band_height = band_top - core_y0
    if band_height < BAND_MINIMUM:
        sys.exit("floorplan: the band under the moment row is %.3f um high, under %.1f" % (band_height, BAND_MINIMUM))
    cluster_x = core_x0 + POINTER_CLUSTER_X * (core_x1 - core_x0)
    lower_y = core_y0 + (band_height - 2 * height - POINTER_ROW_GAP) / 2.0
    upper_y = lower_y + height + POINTER_ROW_GAP
    places = {}
    for bank in range(POINTER_BANKS):
        row = bank // 4
        pair_x = cluster_x + ((bank % 4) // 2) * (2 * width + POINTER_CHANNEL)
        if bank % 2 == 0:
            x = pair_x
            orientation = "MY" if row == 0 else "R180"
        else:
            x = pair_x + width + POINTER_CHANNEL
            orientation = "R0" if row == 0 else "MX"
        places[bank] = (round(x, 3), round(lower_y if row == 0 else upper_y, 3), orientation)
    return {"x": round(cluster_x, 3), "band_height": round(band_height, 3), "places": places}


def pin_regions(plan):
    _, _, die_width, die_height = plan["die"]
    lower = "0-%.3f" % (die_height / 2.0)
    return [
        ("pt_*", "left", lower),
        ("ex_*", "right", lower),
        ("clk_core rst_core_n", "bottom", "2-8"),
        ("scan_* test_mode", "bottom", "12-%.3f" % (0.40 * die_width)),
        ("h*", "bottom", "%.3f-%.3f" % (0.45 * die_width, 0.90 * die_width)),
    ]


def bumps(plan, offset):
    # List the bump centres whose whole pad lies on the die.
    _, _, die_width, die_height = plan["die"]
    half = PAD_WIDTH / 2.0
    centres = []
    x = offset
    while x + half <= die_width:
        y = offset
        while y + half <= die_height:
            centres.append((x, y))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return centres


def top_straps(plan):
    # Give each net three M8 and M9 straps under a pad, with the VDD straps centred on the VDD bumps.
    pitch = BUMP_PITCH / STRAPS_PER_BUMP_PITCH
    core_x0, core_y0 = plan["core"][0], plan["core"][1]
    return {
        "pitch": pitch,
        "width": TOP_STRAP_WIDTH,
        "spacing": pitch / 2.0 - TOP_STRAP_WIDTH,
        "m9_offset": math.fmod(VDD_BUMP_OFFSET - core_x0, pitch) % pitch,
        "m8_offset": math.fmod(VDD_BUMP_OFFSET - core_y0, pitch) % pitch,
    }


def feed_points(centres, pitch):
    # Feed each bump on the three M9 straps under its pad, at the pad's centre and either side of it.
    points = []
    for x, y in centres:
        for dx in (-pitch, 0.0, pitch):
            for dy in (-FEED_STEP_ALONG, 0.0, FEED_STEP_ALONG):
                points.append((round(x + dx, 3), round(y + dy, 3)))
    return points


def tcl_text(plan, moment, pointer, regions, straps):
    lines = ["# Floorplan settings, written by flow/floorplan.py", ""]
    lines.append("set floorplan_die {%s}" % " ".join("%.3f" % value for value in plan["die"]))
    lines.append("set floorplan_core {%s}" % " ".join("%.3f" % value for value in plan["core"]))
    lines.append("set floorplan_utilization %.4f" % plan["utilization"])
    lines.append("")
    lines.append("set floorplan_moment_channel %.3f" % moment["channel"])
    lines.append("set floorplan_moment {")
    for (bank, slice_index), (x, y, orientation) in sorted(moment["places"].items()):
        lines.append("  {%d %d} {%.3f %.3f %s}" % (bank, slice_index, x, y, orientation))
    lines.append("}")
    lines.append("set floorplan_pointer_x %.3f" % pointer["x"])
    lines.append("set floorplan_band_height %.3f" % pointer["band_height"])
    lines.append("set floorplan_pointer {")
    for bank, (x, y, orientation) in sorted(pointer["places"].items()):
        lines.append("  %d {%.3f %.3f %s}" % (bank, x, y, orientation))
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_pins {")
    for names, edge, interval in regions:
        lines.append("  {{%s} %s %s}" % (names, edge, interval))
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_top_pitch %.6f" % straps["pitch"])
    lines.append("set floorplan_top_width %.3f" % straps["width"])
    lines.append("set floorplan_top_spacing %.6f" % straps["spacing"])
    lines.append("set floorplan_m8_offset %.3f" % straps["m8_offset"])
    lines.append("set floorplan_m9_offset %.3f" % straps["m9_offset"])
    return "\n".join(lines) + "\n"


def toml_text(plan, vdd_points, vss_points):
    _, _, die_width, die_height = plan["die"]
    lines = [
        "# IR drop feed points, written by flow/floorplan.py (make floorplan-power); do not edit",
        "# VDD bumps at %g + %gk um and VSS bumps at %gk um in x and y of the %.3f x %.3f um die, each with a"
        % (VDD_BUMP_OFFSET, BUMP_PITCH, BUMP_PITCH, die_width, die_height),
        "# %g um pad, fed on the three M9 straps of its net under the pad" % PAD_WIDTH,
        "[power]",
    ]
    for net, points in (("VDD", vdd_points), ("VSS", vss_points)):
        lines.append("sources.%s = [" % net)
        for start in range(0, len(points), 9):
            chunk = points[start:start + 9]
            lines.append("  " + ", ".join('["M9", %.3f, %.1f]' % point for point in chunk) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the two SRAM macros")
    parser.add_argument("--config", required=True, help="the flow's settings, for the macro row halo")
    parser.add_argument("--tcl", help="settings for the floorplan hooks")
    parser.add_argument("--power", required=True, help="sign-off power sources (TOML)")
    parser.add_argument("--check", action="store_true", help="fail if --power differs from what is generated")
    args = parser.parse_args()

    # Size the outline from the macros and the frozen cell area.
    sizes = read_lef_sizes(args.lef)
    macro_area = (MOMENT_BANKS * MOMENT_SLICES * sizes[MOMENT_MACRO][0] * sizes[MOMENT_MACRO][1]
                  + POINTER_BANKS * sizes[POINTER_MACRO][0] * sizes[POINTER_MACRO][1])
    plan = outline(macro_area)
    _, _, die_width, die_height = plan["die"]
    die_area = die_width * die_height
    print("floorplan: die %.3f x %.3f um (%.1f um2, %.4f:1), core %s, %d rows, utilization %.2f%%"
          % (die_width, die_height, die_area, die_width / die_height,
             " ".join("%.3f" % value for value in plan["core"]), plan["rows"], 100 * plan["utilization"]))
    if die_area > DIE_AREA_GOAL:
        sys.exit("floorplan: the die's %.1f um2 is over the %.0f um2 goal" % (die_area, DIE_AREA_GOAL))

    # Place the macros and the pin regions.
    rows_halo_y = float(read_make_setting(args.config, "MACRO_ROWS_HALO_Y"))
    moment = moment_row(plan, sizes)
    pointer = pointer_cluster(plan, sizes, moment, rows_halo_y)
    regions = pin_regions(plan)
    print("floorplan: moment row at y %.3f with %.3f um channels, pointer cluster at x %.3f, band %.3f um"
          % (moment["y"], moment["channel"], pointer["x"], pointer["band_height"]))

    # Derive the top straps and the bump feed points.
    straps = top_straps(plan)
    vdd_points = feed_points(bumps(plan, VDD_BUMP_OFFSET), straps["pitch"])
    vss_points = feed_points(bumps(plan, VSS_BUMP_OFFSET), straps["pitch"])
    print("floorplan: %d VDD and %d VSS feed points" % (len(vdd_points), len(vss_points)))

    # Write or compare the outputs.
    power = toml_text(plan, vdd_points, vss_points)
    if args.check:
        with open(args.power) as handle:
            if handle.read() != power:
                sys.exit("floorplan: %s is out of date; run make floorplan-power and commit it" % args.power)
        print("floorplan: %s is up to date" % args.power)
    else:
        with open(args.power, "w") as handle:
            handle.write(power)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(tcl_text(plan, moment, pointer, regions, straps))


if __name__ == "__main__":
    main()
