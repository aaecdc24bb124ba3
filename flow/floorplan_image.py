"""Floorplan picture"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, the first match winning, with RGB colours
UNITS = [
    ("spares", "Spare cell islands", r"spare_\d+_", 0x000000),
    ("ingest", "Ingest", r"u_ingest\.", 0xE6194B),
    ("lanes", "Descent lanes", r"g_lane\[", 0x3CB44B),
    ("crossbar", "Pointer crossbar", r"(u_ptr_xbar|g_ptr_bank\[\d+\])\.", 0x911EB4),
    ("router", "Leaf router", r"u_leaf_router\.", 0xF58231),
    ("moments", "Moment slices", r"g_mom_bank\[", 0x4363D8),
    ("eigen", "Eigen unit", r"u_control\.u_eigen\.", 0xFFC000),
    ("pending", "Analysis and pending vector", r"u_control\.(u_analysis|u_pending)\.", 0x42D4F4),
    ("control", "Tile control, allocator, maintenance", r"u_control\.(u_tile_ctrl|u_split_alloc|u_maintenance)\.",
     0x9A6324),
    ("export", "Export", r"u_control\.u_export\.", 0xF032E6),
    ("ahb", "AHB slave and configuration", r"(u_ahb|u_core_cfg|u_core_reset)\.", 0x469990),
    ("clock", "Clock tree", r"(clkbuf_|clk_core_trunk_buffer_)", 0x404040),
]

# Pin groups, marked along the edges
PIN_GROUPS = [
    ("pt_", r"pt_"),
    ("ex_", r"ex_"),
    ("AHB", r"h"),
    ("scan", r"(scan_|test_mode)"),
    ("clock, reset", r"(clk_core|rst_core_n)"),
]
MACRO_PATTERN = re.compile(r"(g_mom_bank\[(\d+)\]\.g_slice\[(\d+)\]|g_ptr_bank\[(\d+)\])\.u_ram\.u_macro$")
PHYSICAL_PATTERN = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")

# Nets wider than this are trees or enables, which say nothing about the unit of a cell.
MAX_NET_PINS = 16
SCAN_PINS = {"SI", "SE"}
ROUNDS = 12

# text and legend sizes in um
TEXT_HEIGHT = 6.0
LEGEND_STEP = 10.0


def read_sizes(paths):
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
    return sizes


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "PINS"), re.M | re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = []
    for entry in section(text, "NETS").split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        if 1 < len(members) <= MAX_NET_PINS:
            nets.append([inst for inst, pin in members if pin not in SCAN_PINS])
    return die, components, pins, nets


def assign_units(components, nets):
    # Name the unit of every register and macro, then give each other cell the unit most of its neighbours have.
    unit_of = {}
    for name in components:
        for key, _, pattern, _ in UNITS:
            if re.match(pattern, name):
                unit_of[name] = key
                break
    neighbours = collections.defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    open_cells = [name for name in components if name not in unit_of and not PHYSICAL_PATTERN.match(name)]
    for _ in range(ROUNDS):
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            votes.pop("clock", None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit_of, len(open_cells)


def box(x, y, orientation, size):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_text(cell, layer, text, x, y, height, halign="left"):
    # Draw text as polygons, so that it scales with the picture.
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height)
    bounds = region.bbox()
    dx = {"left": 0, "centre": -bounds.width() / 2, "right": -bounds.width()}[halign]
    shift = db.Trans(int(round(x * 1000 + dx)), int(round(y * 1000 - bounds.height() / 2)))
    cell.shapes(layer).insert(region.transformed(shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the layout and name the unit of each cell
    sizes = read_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    print("floorplan_image: %d components and %d nets read from %s" % (len(components), len(nets), args.def_file))
    unit_of, unassigned = assign_units(components, nets)
    counts = collections.Counter(unit_of.values())
    print("floorplan_image: %s; %d logic cells left without a unit"
          % (", ".join("%s %d" % (key, counts[key]) for key, _, _, _ in UNITS), unassigned))

    # Draw the cells by unit, then the macros with their names
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(UNITS)}
    other_layer = layout.layer(50, 0)
    macro_layer = layout.layer(60, 0)
    outline_layer = layout.layer(70, 0)
    text_layer = layout.layer(80, 0)
    pin_layer = layout.layer(90, 0)
    missing = set()
    macros = 0
    for name, (master, x, y, orientation) in components.items():
        if PHYSICAL_PATTERN.match(name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        shape = box(x, y, orientation, sizes[master])
        macro = MACRO_PATTERN.match(name)
        if macro:
            macros += 1
            top.shapes(macro_layer).insert(shape)
            if macro.group(4) is not None:
                label = "P%s" % macro.group(4)
            else:
                label = "%s%s" % (macro.group(2), "ABC"[int(macro.group(3))])
            add_text(top, text_layer, label, shape.center().x, shape.center().y, TEXT_HEIGHT, "centre")
        elif unit_of.get(name) == "spares":
            # Spares are a few um across, so draw each island larger to show it at this scale.
            top.shapes(layers["spares"]).insert(shape.enlarged(1.5, 1.5))
        else:
            top.shapes(layers.get(unit_of.get(name), other_layer)).insert(shape)
    if missing:
        sys.exit("floorplan_image: no LEF size for %s" % " ".join(sorted(missing)))
    top.shapes(outline_layer).insert(db.DBox(*die))

    # Mark each pin group by a bar outside its edge, with its name
    for title, pattern in PIN_GROUPS:
        places = [place for name, place in pins.items() if re.match(pattern, name)]
        if not places:
            sys.exit("floorplan_image: no pins match %s" % pattern)
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        if max(xs) <= die[0] + 1.0:
            top.shapes(pin_layer).insert(db.DBox(die[0] - 2.5, min(ys), die[0] - 1.0, max(ys)))
            add_text(top, text_layer, title, die[0] - 4.0, (min(ys) + max(ys)) / 2, TEXT_HEIGHT, "right")
        elif min(xs) >= die[2] - 1.0:
            top.shapes(pin_layer).insert(db.DBox(die[2] + 1.0, min(ys), die[2] + 2.5, max(ys)))
            add_text(top, text_layer, title, die[2] + 4.0, (min(ys) + max(ys)) / 2, TEXT_HEIGHT)
        else:
            top.shapes(pin_layer).insert(db.DBox(min(xs) - 0.5, die[1] - 2.5, max(xs) + 0.5, die[1] - 1.0))
            add_text(top, text_layer, title, (min(xs) + max(xs)) / 2, die[1] - 7.5, TEXT_HEIGHT, "centre")

    # Put the legend under the die, two entries a row
    entries = [(layers[key], title) for key, title, _, _ in UNITS] + [(other_layer, "Other cells")]
    column = (die[2] - die[0]) / 2
    top_y = die[1] - 18.0
    for number, (layer, title) in enumerate(entries):
        x = die[0] + (number % 2) * column
        y = top_y - (number // 2) * LEGEND_STEP
        top.shapes(layer).insert(db.DBox(x, y - 3.0, x + 7.0, y + 3.0))
        add_text(top, text_layer, title, x + 10.0, y, TEXT_HEIGHT)
    y = top_y - ((len(entries) + 1) // 2) * LEGEND_STEP
    top.shapes(macro_layer).insert(db.DBox(die[0], y - 3.0, die[0] + 7.0, y + 3.0))
    add_text(top, text_layer, "SRAM, moment 0A to 3C (bank and slice), pointer P0 to P7", die[0] + 10.0, y, TEXT_HEIGHT)
    y -= LEGEND_STEP
    add_text(top, text_layer, "Die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]), die[0], y, TEXT_HEIGHT)
    print("floorplan_image: %d macros drawn" % macros)

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    view.clear_layers()

    def show(layer, fill, frame, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(other_layer, 0xD0D0D0, 0xD0D0D0, 0)
    for key, _, _, colour in UNITS:
        show(layers[key], colour, colour, 0)
    show(macro_layer, 0xF2F2F2, 0x000000, 0, 1)
    show(outline_layer, 0x000000, 0x000000, 1, 1)
    show(pin_layer, 0x000000, 0x000000, 0)
    show(text_layer, 0x000000, 0x000000, 0)
    view.max_hier()
    bounds = top.dbbox().enlarged(2.0, 2.0)
    height = int(round(args.width * bounds.height() / bounds.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, bounds, False)
    print("floorplan_image: %s, %d x %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
