#!/usr/bin/env python3
"""Reduced abstract view check"""

import argparse
import os
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

SUPPLY_LAYER = "M9"
GENERATORS = ("flow/write_view.tcl", "flow/lef_supply_pins.py")
MACRO_ITEMS = ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SITE", "SYMMETRY")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE")
HEADER_ITEMS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
SHOWN_DIFFERENCES = 10


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        self.items += 1
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print("INFO  %-22s %s" % (name, detail))


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError("%s: not a number: %s" % (where, text))


def statement(words, where):
    if words[-1] != ";":
        raise ParseError("%s: no closing ';'" % where)
    return tuple(words[:-1])


def shape(words, layer, where):
    """Turn one geometry line of a PORT or OBS into a comparable tuple."""
    words = list(statement(words, where))
    kind = words.pop(0)
    mask = None
    if words[:1] == ["MASK"]:
        mask = words[1]
        words = words[2:]
    if kind == "VIA":
        if len(words) != 3:
            raise ParseError("%s: VIA needs a point and a name" % where)
        return ("VIA", None, mask, words[2], number(words[0], where), number(words[1], where))
    if layer is None:
        raise ParseError("%s: %s before any LAYER" % (where, kind))
    values = [number(word, where) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            raise ParseError("%s: RECT needs four numbers" % where)
        x1, y1, x2, y2 = values
        return ("RECT", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(values) < 6 or len(values) % 2:
        raise ParseError("%s: POLYGON needs three or more points" % where)
    return ("POLYGON", layer, mask) + tuple(values)


def read_geometry(lines, index, path, close):
    """Read PORT or OBS geometry up to its END, and return the shapes and the next line."""
    shapes = []
    items = []
    layer = None
    while index < len(lines):
        words = lines[index].split()
        where = "%s:%d" % (path, index + 1)
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END"]:
            return shapes, items, index
        if words[0] == "LAYER" and len(words) >= 3:
            layer = statement(words, where)[1:]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            shapes.append(shape(words, layer, where))
        elif words[0] == "CLASS" and close == "PORT":
            items.append(statement(words, where))
        else:
            raise ParseError("%s: cannot parse in %s: %s" % (where, close, lines[index - 1].strip()))
    raise ParseError("%s: %s has no END" % (path, close))


def read_block(lines, index, path, name):
    """Read the lines of a VIA definition up to its END."""
    body = []
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if words == ["END", name]:
            return tuple(body), index
        if words:
            body.append(tuple(words))
    raise ParseError("%s: VIA %s has no END %s" % (path, name, name))


def read_pin(lines, index, path, name):
    pin = {"items": {}, "ports": []}
    while index < len(lines):
        words = lines[index].split()
        where = "%s:%d" % (path, index + 1)
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", name]:
            return pin, index
        if words == ["PORT"]:
            shapes, items, index = read_geometry(lines, index, path, "PORT")
            pin["ports"].append({"shapes": shapes, "items": items})
        elif words[0] in PIN_ITEMS or words[0].startswith("ANTENNA"):
            pin["items"].setdefault(words[0], []).append(statement(words, where))
        else:
            raise ParseError("%s: cannot parse in PIN %s: %s" % (where, name, lines[index - 1].strip()))
    raise ParseError("%s: PIN %s has no END %s" % (path, name, name))


def read_macro(lines, index, path, name):
    macro = {"items": {}, "pins": {}, "obs": None}
    while index < len(lines):
        words = lines[index].split()
        where = "%s:%d" % (path, index + 1)
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", name]:
            return macro, index
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise ParseError("%s: PIN %s is given twice" % (where, words[1]))
            macro["pins"][words[1]], index = read_pin(lines, index, path, words[1])
        elif words == ["OBS"]:
            if macro["obs"] is not None:
                raise ParseError("%s: a second OBS" % where)
            macro["obs"], _, index = read_geometry(lines, index, path, "OBS")
        elif words[0] in MACRO_ITEMS:
            macro["items"].setdefault(words[0], []).append(statement(words, where))
        else:
            raise ParseError("%s: cannot parse in MACRO %s: %s" % (where, name, lines[index - 1].strip()))
    raise ParseError("%s: MACRO %s has no END %s" % (path, name, name))


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error))
    lef = {"title": None, "header": {}, "units": [], "vias": {}, "macros": {}, "size": os.path.getsize(path)}
    if lines and lines[0].startswith("#"):
        lef["title"] = lines[0].strip()
    index = 0
    ended = False
    while index < len(lines):
        words = lines[index].split()
        where = "%s:%d" % (path, index + 1)
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise ParseError("%s: text after END LIBRARY" % where)
        if words[0] in HEADER_ITEMS:
            lef["header"][words[0]] = statement(words, where)
        elif words == ["UNITS"]:
            while index < len(lines) and lines[index].split() != ["END", "UNITS"]:
                if lines[index].split():
                    lef["units"].append(statement(lines[index].split(), "%s:%d" % (path, index + 1)))
                index += 1
            index += 1
        elif words[0] == "VIA" and len(words) in (2, 3):
            lef["vias"][words[1]], index = read_block(lines, index, path, words[1])
            lef["vias"][words[1]] = (tuple(words),) + lef["vias"][words[1]]
        elif words[0] == "MACRO" and len(words) == 2:
            lef["macros"][words[1]], index = read_macro(lines, index, path, words[1])
        elif words == ["END", "LIBRARY"]:
            ended = True
        else:
            raise ParseError("%s: cannot parse: %s" % (where, lines[index - 1].strip()))
    if not ended:
        raise ParseError("%s: no END LIBRARY" % path)
    if not lef["macros"]:
        raise ParseError("%s: no MACRO" % path)
    return lef


def read_feed_points(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise ParseError("cannot read power.sources from %s: %s" % (path, error))
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries:
            if len(entry) != 3:
                raise ParseError("%s: feed point %r of %s is not [layer, x, y]" % (path, entry, net))
            points[net].append((entry[0], Decimal(str(entry[1])), Decimal(str(entry[2]))))
    return points


def on_shape(point, shapes):
    layer, x, y = point
    return [item for item in shapes
            if item[0] == "RECT" and item[1][0] == layer and item[3] <= x <= item[5] and item[4] <= y <= item[6]]


def describe(item):
    kind, layer, mask, *values = item
    words = [kind] + list(layer or []) + (["MASK", mask] if mask else []) + [str(value) for value in values]
    return " ".join(words)


def port_shapes(pin):
    return [item for port in pin["ports"] for item in port["shapes"]]


def pin_statements(pin):
    return "; ".join(" ".join(words) for values in pin["items"].values() for words in values) or "none"


def pin_signature(pin):
    ports = sorted((sorted(port["shapes"], key=repr), sorted(port["items"])) for port in pin["ports"])
    return sorted(pin["items"].items()), repr(ports)


def check_supply_pin(report, net, original, reduced, points):
    report.check("%s statements" % net, original["items"] == reduced["items"], pin_statements(reduced))

    # Keep only M9 rectangles, each one of the original's.
    kept = port_shapes(reduced)
    before = port_shapes(original)
    wrong = [item for item in kept if item[0] != "RECT" or item[1][0] != SUPPLY_LAYER]
    originals = set(before)
    foreign = [item for item in kept if item not in originals]
    report.check("%s shapes" % net, kept and not wrong and not foreign,
                 "%d kept of %d shapes (%d on %s), %d not %s rectangles, %d not in the original"
                 % (len(kept), len(before),
                    sum(1 for item in before if item[0] == "RECT" and item[1][0] == SUPPLY_LAYER),
                    SUPPLY_LAYER, len(wrong), SUPPLY_LAYER, len(foreign)))

    # Land every feed point on a kept shape of its own net.
    missed = [point for point in points if not on_shape(point, kept)]
    detail = "%d points, %d on no kept shape" % (len(points), len(missed))
    if missed:
        detail += " (first %s %s %s)" % missed[0]
    report.check("%s feed points" % net, points and not missed, detail)

    # Keep exactly the original straps that carry a feed point.
    fed = {item for point in points for item in on_shape(point, before)}
    idle = [item for item in kept if item not in fed]
    lost = [item for item in fed if item not in kept]
    report.check("%s straps" % net, not idle and not lost,
                 "%d original %s shapes carry a feed point, %d kept without one, %d dropped with one"
                 % (len(fed), SUPPLY_LAYER, len(idle), len(lost)))


def compare(report, original, reduced, points):
    title = reduced["title"] or ""
    report.check("title", title.startswith("# Generated by") and all(name in title for name in GENERATORS),
                 title or "no title line")
    report.check("header", original["header"] == reduced["header"] and original["units"] == reduced["units"],
                 "; ".join(" ".join(words) for words in list(reduced["header"].values()) + reduced["units"]))
    report.check("macros", list(original["macros"]) == list(reduced["macros"]), " ".join(reduced["macros"]))

    for name in original["macros"]:
        if name not in reduced["macros"]:
            continue
        before = original["macros"][name]
        after = reduced["macros"][name]

        # Compare the macro statements.
        for item in MACRO_ITEMS:
            old = before["items"].get(item)
            new = after["items"].get(item)
            text = "; ".join(" ".join(words[1:]) for words in new) if new else "not given"
            if old != new:
                text += ", was " + ("; ".join(" ".join(words[1:]) for words in old) if old else "not given")
            report.check(item, old == new, text)

        # Compare the pin lists and the signal pins.
        supplies = [net for net in points if net in before["pins"]]
        missing = [net for net in points if net not in before["pins"]]
        report.check("supply pins", not missing and all(net in after["pins"] for net in supplies),
                     "%s in both%s" % (" ".join(supplies), ", %s not in the original" % " ".join(missing)
                                        if missing else ""))
        report.check("pin names", sorted(before["pins"]) == sorted(after["pins"]),
                     "%d pins, %d added, %d removed"
                     % (len(after["pins"]), len(set(after["pins"]) - set(before["pins"])),
                        len(set(before["pins"]) - set(after["pins"]))))
        signals = [pin for pin in before["pins"] if pin not in points]
        empty = {"items": {}, "ports": []}
        changed = [pin for pin in signals
                   if pin_signature(before["pins"][pin]) != pin_signature(after["pins"].get(pin, empty))]
        shapes = sum(len(port_shapes(before["pins"][pin])) for pin in signals)
        report.check("signal pins", not changed,
                     "%d pins with %d shapes, %d changed" % (len(signals), shapes, len(changed)))
        for pin in changed[:SHOWN_DIFFERENCES]:
            old_pin = before["pins"][pin]
            new_pin = after["pins"].get(pin, empty)
            old = Counter(port_shapes(old_pin))
            new = Counter(port_shapes(new_pin))
            detail = "only in the original [%s], only in the reduced view [%s]" % (
                ", ".join(sorted(map(describe, old - new))), ", ".join(sorted(map(describe, new - old))))
            if old_pin["items"] != new_pin["items"]:
                detail = "%s, was %s; %s" % (pin_statements(new_pin), pin_statements(old_pin), detail)
            print("      %s: %s" % (pin, detail))
        if len(changed) > SHOWN_DIFFERENCES:
            print("      and %d more" % (len(changed) - SHOWN_DIFFERENCES))

        # Compare the obstructions.
        old = Counter(before["obs"] or [])
        new = Counter(after["obs"] or [])
        report.check("OBS", old == new, "%d shapes on %d layers, %d dropped, %d added"
                     % (sum(new.values()), len({item[1] for item in new if item[1]}), sum((old - new).values()),
                        sum((new - old).values())))

        # Check the supply pins against the feed points.
        for net in supplies:
            if net in after["pins"]:
                check_supply_pin(report, net, before["pins"][net], after["pins"][net], points[net])

    # Check the via definitions that are left.
    placed = {item[3] for macro in reduced["macros"].values()
              for shapes in [macro["obs"] or []] + [port_shapes(pin) for pin in macro["pins"].values()]
              for item in shapes if item[0] == "VIA"}
    undefined = sorted(placed - set(reduced["vias"]))
    altered = sorted(name for name, body in reduced["vias"].items() if original["vias"].get(name) != body)
    report.check("VIA definitions", not undefined and not altered,
                 "%d kept of %d, %d placed but not defined, %d not as in the original"
                 % (len(reduced["vias"]), len(original["vias"]), len(undefined), len(altered)))

    report.note("file sizes", "original %d bytes, reduced %d bytes (%.1f%%)"
                % (original["size"], reduced["size"], 100.0 * reduced["size"] / original["size"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True, help="abstract view as written by flow/write_view.tcl")
    parser.add_argument("--reduced", required=True, help="abstract view from flow/lef_supply_pins.py")
    parser.add_argument("--power", required=True, help="sign-off power sources (TOML)")
    args = parser.parse_args()

    print("check_lef: %s against %s" % (args.reduced, args.original))
    try:
        points = read_feed_points(args.power)
        original = read_lef(args.original)
        reduced = read_lef(args.reduced)
    except ParseError as error:
        print("FAIL  %-22s %s" % ("parse", error))
        print("FAIL")
        sys.exit(2)

    report = Report()
    compare(report, original, reduced, points)
    if report.failures:
        print("FAIL (%d of %d items)" % (report.failures, report.items))
        sys.exit(1)
    print("PASS (%d items)" % report.items)


if __name__ == "__main__":
    main()
