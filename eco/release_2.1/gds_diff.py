#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block, with the area of difference on each: the masks
that a metal revision changes. Instances of the top cell (cells and vias) and the top cell's own shapes are
compared; the instances that only one file has are flattened into their layers. Library cells of the same name
must be drawn alike in both files."""

import argparse
import collections
import re
import sys

import klayout.db as db


def top_contents(layout):
    top = layout.top_cell()
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return top, instances


def cell_shapes(layout, name):
    """a library cell's shapes by layer, for comparing two files' drawings of it"""
    cell = layout.cell(name)
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", help="KLayout layer properties file that names the layers")
    parser.add_argument("--frozen", nargs="*", default=[],
                        help="layer numbers (LAYER/DATATYPE) that must not change; any change on them fails")
    args = parser.parse_args()

    names = {}
    if args.names:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>",
                                                 open(args.names).read()):
            names[(int(layer), int(datatype))] = name.replace(" ", "_")

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu or before.top_cell().name != after.top_cell().name:
        print("gds_diff: FAIL, the files hold different blocks or units")
        return 1
    top_before, instances_before = top_contents(before)
    top_after, instances_after = top_contents(after)

    # library cells used in both must be drawn alike
    common = {name for name, _ in instances_before} & {name for name, _ in instances_after}
    for name in sorted(common):
        if cell_shapes(before, name).keys() != cell_shapes(after, name).keys() or any(
                not (region ^ cell_shapes(after, name)[key]).is_empty()
                for key, region in cell_shapes(before, name).items()):
            print("gds_diff: FAIL, cell %s is drawn differently" % name)
            return 1

    only_before = instances_before - instances_after
    only_after = instances_after - instances_before
    print("gds_diff: %d instances in both, %d only before, %d only after" % (
        sum((instances_before & instances_after).values()), sum(only_before.values()), sum(only_after.values())))

    # shapes of each side by layer: the top cell's own, and the instances that the other side lacks
    def side(layout, top, only):
        regions = collections.defaultdict(db.Region)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            regions[key].insert(top.shapes(index))
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if (name, str(instance.cplx_trans)) not in only:
                continue
            cell = layout.cell(instance.cell_index)
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                region = db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
                regions[(info.layer, info.datatype)] += region
        return regions

    regions_before = side(before, top_before, only_before)
    regions_after = side(after, top_after, only_after)
    dbu = before.dbu
    changed = 0
    frozen = set()
    for word in args.frozen:
        layer, _, datatype = word.partition("/")
        frozen.add((int(layer), int(datatype or 0)))
    broken = []
    print("gds_diff: layer, datatype, name, area of difference (um2), area before and after on the compared shapes")
    for key in sorted(set(regions_before) | set(regions_after)):
        one = regions_before.get(key, db.Region()).merged()
        two = regions_after.get(key, db.Region()).merged()
        difference = one ^ two
        if difference.is_empty():
            continue
        # The same layer drawn in the cells can cover a change: compare everything drawn around it.
        window = difference.bbox().enlarged(1000, 1000)
        full = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, window))
            full.append(region & db.Region(window))
        difference = full[0] ^ full[1]
        if difference.is_empty():
            print("gds_diff: same    %3d/%-3d %-14s the change lies inside shapes that the cells draw" % (
                key[0], key[1], names.get(key, "?")))
            continue
        changed += 1
        if key in frozen:
            broken.append("%d/%d %s" % (key[0], key[1], names.get(key, "?")))
        print("gds_diff: changed %3d/%-3d %-14s %10.4f um2 (%.1f -> %.1f um2)" % (
            key[0], key[1], names.get(key, "?"), difference.area() * dbu * dbu, one.area() * dbu * dbu,
            two.area() * dbu * dbu))
    print("gds_diff: %d layers changed" % changed)
    if frozen:
        held = sorted("%d/%d %s" % (key[0], key[1], names.get(key, "?")) for key in frozen)
        if broken:
            print("gds_diff: FAIL, frozen layers changed: %s" % ", ".join(broken))
            return 1
        print("gds_diff: PASS, frozen layers unchanged: %s" % ", ".join(held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
