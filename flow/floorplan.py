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

# Lanes and pointer crossbar: their synthesized cell area with scan flops (make place reports it as
# lane_region), placed at PLACE_DENSITY in the gap between the pointer rows and the channels of the pairs
LANE_AREA = 1275.0

# spare cell islands: every row point within SPARE_REACH of an island centre, laid out to SPARE_RADIUS to leave
# room for snapping the centres to the rows
SPARE_REACH = 20.0
SPARE_RADIUS = 19.5
SPARE_HALF_WIDTH = 1.6
SPARE_HALF_HEIGHT = 0.3
SPARE_SAMPLE_STEP = 1.0
AHB_DEPTH = 20.0

# bumps and top straps
BUMP_PITCH = 50.0
VDD_BUMP_OFFSET = 25.0
VSS_BUMP_OFFSET = 50.0
PAD_WIDTH = 16.0
STRAPS_PER_BUMP_PITCH = 7
TOP_STRAP_WIDTH = 1.6
# The M9 straps end at the outer edges of the first and last M8 straps, and the M9 straps under the pads are the
# abstract's supply pins, so M8 keeps the width of M9 and the pins keep their place.
M8_STRAP_WIDTH = TOP_STRAP_WIDTH
# M7 strap pairs also stand halfway between the grid's own over the pointer macros and the lanes, where both
# rails dropped most on the first routed layout at 833.3 ps, south of the lowest VSS bump row.
M7_PITCH = 10.8
M7_OFFSET = 1.0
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


def pointer_cluster(plan, sizes, moment, rows_halo_x, rows_halo_y, density):
    # Stack two rows of two face-to-face pairs in the band under the moment row, centred in height, with a gap
    # between the rows that makes the lane region big enough for the lanes and the crossbar.
    core_x0, core_y0, core_x1, _ = plan["core"]
    width, height = sizes[POINTER_MACRO]
    band_top = moment["y"] - rows_halo_y
    band_height = band_top - core_y0
    if band_height < BAND_MINIMUM:
        sys.exit("floorplan: the band under the moment row is %.3f um high, under %.1f" % (band_height, BAND_MINIMUM))
    cluster_x = core_x0 + POINTER_CLUSTER_X * (core_x1 - core_x0)
    cluster_width = 4 * width + 2 * POINTER_CHANNEL
    channel_area = 4 * (POINTER_CHANNEL - 2 * rows_halo_x) * (height + 2 * rows_halo_y)
    needed_gap = (LANE_AREA / density - channel_area) / cluster_width + 2 * rows_halo_y
    row_gap = POINTER_ROW_GAP if needed_gap <= POINTER_ROW_GAP else math.ceil(needed_gap / ROW_HEIGHT) * ROW_HEIGHT
    lower_y = core_y0 + (band_height - 2 * height - row_gap) / 2.0
    upper_y = lower_y + height + row_gap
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

    # The lane region is the gap between the rows and the channel of each pair, clear of the macro halos.
    lower_top = round(lower_y, 3) + height
    upper_bottom = round(upper_y, 3)
    region = [(round(cluster_x, 3), lower_top + rows_halo_y, round(cluster_x + cluster_width, 3), upper_bottom - rows_halo_y)]
    for row_y in (round(lower_y, 3), upper_bottom):
        for pair in range(2):
            west = round(cluster_x, 3) + pair * (2 * width + POINTER_CHANNEL) + width
            region.append((west + rows_halo_x, row_y - rows_halo_y, west + POINTER_CHANNEL - rows_halo_x,
                           row_y + height + rows_halo_y))
    region = [tuple(round(value, 3) for value in box) for box in region]
    region_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in region)
    return {"x": round(cluster_x, 3), "band_height": round(band_height, 3), "places": places,
            "row_gap": row_gap, "region": region, "region_area": region_area}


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


def keepouts(moment, pointer, sizes, halo_x, halo_y):
    # List every macro with its row halo.
    boxes = []
    for name, layout in ((MOMENT_MACRO, moment), (POINTER_MACRO, pointer)):
        width, height = sizes[name]
        for x, y, _ in layout["places"].values():
            boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    return boxes


def overlaps(box, boxes):
    x0, y0, x1, y1 = box
    return any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in boxes)


def row_points(plan, boxes, step):
    # Sample the row centres of the core outside the macro halos.
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    points = []
    for row in range(plan["rows"]):
        y = core_y0 + (row + 0.5) * ROW_HEIGHT
        columns = int((core_x1 - core_x0) / step)
        for column in range(columns + 1):
            x = min(core_x0 + column * step, core_x1)
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes):
                points.append((x, y))
    return points


def island_fits(plan, boxes, x, y):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    box = (x - SPARE_HALF_WIDTH, y - SPARE_HALF_HEIGHT, x + SPARE_HALF_WIDTH, y + SPARE_HALF_HEIGHT)
    inside = box[0] >= core_x0 + 1.0 and box[1] >= core_y0 and box[2] <= core_x1 - 1.0 and box[3] <= core_y1
    return inside and not overlaps(box, boxes)


def island_place(plan, boxes, x, y):
    # Snap a centre to a row boundary and the site grid, then step away from any halo until the island fits.
    core_x0, core_y0 = plan["core"][0], plan["core"][1]
    for radius in range(0, 40):
        for dx, dy in ((0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            if radius == 0 and (dx, dy) != (0, 0):
                continue
            cx = core_x0 + snap(x + 0.5 * radius * dx - core_x0, SITE_WIDTH)
            cy = core_y0 + snap(y + 0.5 * radius * dy - core_y0, 2 * ROW_HEIGHT)
            if island_fits(plan, boxes, cx, cy):
                return (round(cx, 3), round(cy, 3))
    return None


def spare_islands(plan, sizes, moment, boxes, ahb_span):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    pitch = SPARE_RADIUS * math.sqrt(2.0)
    centres = []

    # Lay a grid over the band under the moment row, with cells whose corners lie SPARE_RADIUS from the centre.
    band_top = moment["y"]
    rows = int(math.ceil((band_top - core_y0) / (SPARE_RADIUS * math.sqrt(2.0))))
    step_y = (band_top - core_y0) / rows
    columns = int(math.ceil((core_x1 - core_x0) / (2 * math.sqrt(SPARE_RADIUS ** 2 - (step_y / 2.0) ** 2))))
    step_x = (core_x1 - core_x0) / columns
    for row in range(rows):
        for column in range(columns):
            place = island_place(plan, boxes, core_x0 + (column + 0.5) * step_x, core_y0 + (row + 0.5) * step_y)
            if place:
                centres.append(place)

    # Stand islands on the centre line of every moment channel.
    places = sorted(moment["places"].values())
    for first, second in zip(places[0::2], places[1::2]):
        west = first[0]
        east = second[0]
        x = (west + east + sizes[MOMENT_MACRO][0]) / 2.0
        spacing = 2 * math.sqrt(SPARE_RADIUS ** 2 - (moment["channel"] / 2.0) ** 2)
        count = int(math.ceil((core_y1 - moment["y"]) / spacing))
        for index in range(count):
            y = moment["y"] + (index + 0.5) * (core_y1 - moment["y"]) / count
            place = island_place(plan, boxes, x, y)
            if place is None:
                sys.exit("floorplan: no spare island fits the channel at x %.3f" % x)
            centres.append(place)

    # Add islands where a row point is still out of reach.
    points = row_points(plan, boxes, SPARE_SAMPLE_STEP)
    while True:
        far = [point for point in points
               if min(math.hypot(point[0] - x, point[1] - y) for x, y in centres) > SPARE_RADIUS]
        if not far:
            break
        place = island_place(plan, boxes, *far[0])
        if place is None or place in centres:
            sys.exit("floorplan: no spare island reaches the row point at %.3f %.3f" % far[0])
        centres.append(place)
    reach = max(min(math.hypot(px - x, py - y) for x, y in centres) for px, py in points)

    # Clock the flops of the islands beside the AHB slave from hclk.
    islands = []
    for x, y in sorted(set(centres), key=lambda place: (place[1], place[0])):
        beside_ahb = ahb_span[0] <= x <= ahb_span[1] and y - core_y0 <= AHB_DEPTH
        islands.append((x, y, "hclk" if beside_ahb else "clk_core"))
    return {"islands": islands, "reach": reach, "points": len(points)}


def island_plan(plan, sizes, moment, pointer, rows_halo_x, rows_halo_y, pins):
    # Lay the islands around the macros, counting the AHB slave's reach from the span of its pins.
    ahb = [x0 for name, _, x0, _, _, _ in pins if name.startswith("h") and name != "hclk"]
    boxes = keepouts(moment, pointer, sizes, rows_halo_x, rows_halo_y)
    return spare_islands(plan, sizes, moment, boxes, (min(ahb) - 10.0, max(ahb) + 10.0))


def released_pins(path):
    # Take every signal pin's layer and rectangle from the released abstract.
    pins = []
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if name in ("VDD", "VSS"):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not shape:
            sys.exit("floorplan: pin %s of %s has no rectangle" % (name, path))
        pins.append((name, shape.group(1)) + tuple(float(value) for value in shape.groups()[1:]))
    if not pins:
        sys.exit("floorplan: no signal pins in %s" % path)
    return pins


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
        "m8_width": M8_STRAP_WIDTH,
        "m8_spacing": pitch / 2.0 - M8_STRAP_WIDTH,
    }


def pointer_straps(plan, pointer, pointer_width):
    # Place the extra M7 pairs halfway between the grid's pairs, from the first pointer column to the last.
    core_x0 = plan["core"][0]
    left = pointer["x"] - core_x0
    right = max(x for x, _, _ in pointer["places"].values()) + pointer_width - core_x0
    first = math.ceil((left - M7_OFFSET - M7_PITCH / 2.0) / M7_PITCH)
    offset = M7_OFFSET + M7_PITCH / 2.0 + first * M7_PITCH
    count = int((right - offset) // M7_PITCH) + 1
    return {"m7_offset": round(offset, 3), "m7_count": count}


def feed_points(centres, pitch):
    # Feed each bump on the three M9 straps under its pad, at the pad's centre and either side of it.
    points = []
    for x, y in centres:
        for dx in (-pitch, 0.0, pitch):
            for dy in (-FEED_STEP_ALONG, 0.0, FEED_STEP_ALONG):
                points.append((round(x + dx, 3), round(y + dy, 3)))
    return points


def tcl_text(plan, moment, pointer, regions, straps, spares, pins):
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
    lines.append("set floorplan_lane_region {")
    for box in pointer["region"]:
        lines.append("  {%s}" % " ".join("%.3f" % value for value in box))
    lines.append("}")
    lines.append("set floorplan_lane_density %.2f" % pointer["density"])
    lines.append("set floorplan_rows_halo {%.3f %.3f}" % pointer["rows_halo"])
    lines.append("")
    lines.append("set floorplan_spares {")
    for x, y, clock in spares["islands"]:
        lines.append("  {%.3f %.3f %s}" % (x, y, clock))
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_pins {")
    for names, edge, interval in regions:
        lines.append("  {{%s} %s %s}" % (names, edge, interval))
    lines.append("}")
    lines.append("set floorplan_pin_places {")
    for name, layer, x0, y0, x1, y1 in pins:
        lines.append("  {{%s} %s %.3f %.3f %.3f %.3f}" % (name, layer, x0, y0, x1, y1))
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_top_pitch %.6f" % straps["pitch"])
    lines.append("set floorplan_top_width %.3f" % straps["width"])
    lines.append("set floorplan_top_spacing %.6f" % straps["spacing"])
    lines.append("set floorplan_m8_offset %.3f" % straps["m8_offset"])
    lines.append("set floorplan_m9_offset %.3f" % straps["m9_offset"])
    lines.append("set floorplan_m8_width %.3f" % straps["m8_width"])
    lines.append("set floorplan_m8_spacing %.6f" % straps["m8_spacing"])
    lines.append("set floorplan_m7_extra_offset %.3f" % straps["m7_offset"])
    lines.append("set floorplan_m7_extra_count %d" % straps["m7_count"])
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
    parser.add_argument("--pins", required=True, help="released abstract, whose pin places the block keeps")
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
    rows_halo_x = float(read_make_setting(args.config, "MACRO_ROWS_HALO_X"))
    rows_halo_y = float(read_make_setting(args.config, "MACRO_ROWS_HALO_Y"))
    density = float(read_make_setting(args.config, "PLACE_DENSITY"))
    moment = moment_row(plan, sizes)
    pointer = pointer_cluster(plan, sizes, moment, rows_halo_x, rows_halo_y, density)
    pointer["density"] = density
    pointer["rows_halo"] = (rows_halo_x, rows_halo_y)
    regions = pin_regions(plan)
    print("floorplan: moment row at y %.3f with %.3f um channels, pointer cluster at x %.3f, band %.3f um"
          % (moment["y"], moment["channel"], pointer["x"], pointer["band_height"]))
    print("floorplan: lane region of %.1f um2 in %d boxes with a %.3f um row gap, for %.1f um2 of lanes and crossbar at %.2f"
          % (pointer["region_area"], len(pointer["region"]), pointer["row_gap"], LANE_AREA, density))

    # Keep the released pins, and lay the spare islands over the rows.
    pins = released_pins(args.pins)
    spares = island_plan(plan, sizes, moment, pointer, rows_halo_x, rows_halo_y, pins)
    print("floorplan: %d signal pins from %s" % (len(pins), args.pins))
    print("floorplan: %d spare islands (%d on hclk), every one of %d row points within %.2f um of one"
          % (len(spares["islands"]), sum(1 for island in spares["islands"] if island[2] == "hclk"), spares["points"],
             spares["reach"]))
    if spares["reach"] > SPARE_REACH:
        sys.exit("floorplan: a row point is %.2f um from the nearest island, over %.1f" % (spares["reach"], SPARE_REACH))

    # Derive the top straps and the bump feed points.
    straps = top_straps(plan)
    straps.update(pointer_straps(plan, pointer, sizes[POINTER_MACRO][0]))
    print("floorplan: M8 straps %.2f um wide, %d extra M7 pairs from %.3f um" % (straps["m8_width"], straps["m7_count"],
                                                                             straps["m7_offset"]))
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
            handle.write(tcl_text(plan, moment, pointer, regions, straps, spares, pins))


if __name__ == "__main__":
    main()
