#!/usr/bin/env python3
"""ECO 2, step 3: splice the touched nets' wiring from the routing session into release 2.0's final DEF. Every
other line of the release DEF is kept as it is. The edited DEF must differ from the release only in the touched
nets, and the routed nets must have the edited connections."""

import argparse
import re
import sys

PIN_REF = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print("splice_def: FAIL: " + message)
    sys.exit(1)


def read(path):
    """the DEF's lines, its NETS section as statements by net name, and where the section lies"""
    lines = open(path).read().split("\n")
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail("%s has no NETS section" % path)
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "")
            if current in nets:
                fail("%s: net %s twice" % (path, current))
            nets[current] = [line]
            order.append(current)
        elif current is not None:
            nets[current].append(line)
        elif text:
            fail("%s: line outside a net statement: %s" % (path, text))
    return lines, start, end, nets, order


def section(lines, name):
    inside = []
    keep = False
    for line in lines:
        if line.startswith(name + " "):
            keep = True
        if keep:
            inside.append(line)
        if keep and line.startswith("END " + name):
            break
    return inside


def connections(statement):
    text = " ".join(line.strip() for line in statement)
    head = text.split("+", 1)[0]
    return sorted(PIN_REF.findall(head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""))


def routed(statement):
    return any(re.search(r"\+ ROUTED|\bNEW\b", line) for line in statement)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release final DEF")
    parser.add_argument("--edited", required=True, help="DEF of the edit step")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    release_lines, start, end, release, order = read(args.release)
    edited_lines, _, _, edited, _ = read(args.edited)
    _, _, _, routed_nets, _ = read(args.routed)

    # the edit step changed the touched nets and nothing else: cells, pins and other nets as released
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"):
        if section(release_lines, name) != section(edited_lines, name):
            fail("the edited DEF's %s section differs from the release" % name)
    changed = [name for name in release if name not in touched and release[name] != edited.get(name)]
    if changed:
        fail("%d nets outside the touched list differ after the edit step, such as %s" % (len(changed), changed[0]))
    new = [name for name in edited if name not in release]
    missing = [name for name in new if name not in touched]
    if missing:
        fail("new net %s is not in the touched list" % missing[0])

    # the routed nets have the edited connections and wires where they have two pins or more
    unrouted = []
    for name in touched:
        if name not in edited:
            fail("touched net %s is not in the edited DEF" % name)
        if name not in routed_nets:
            fail("touched net %s is not in the routing session's DEF" % name)
        if connections(routed_nets[name]) != connections(edited[name]):
            fail("touched net %s has other connections after routing" % name)
        if len(connections(routed_nets[name])) > 1 and not routed(routed_nets[name]):
            unrouted.append(name)
    if unrouted:
        fail("%d touched nets have no wires, such as %s" % (len(unrouted), unrouted[0]))

    # splice: the release's lines, the touched nets from the routing session, new nets at the end
    out = release_lines[:start]
    out.append("NETS %d ;" % (len(release) + len(new)))
    for name in order:
        out.extend(routed_nets[name] if name in touched else release[name])
    for name in new:
        out.extend(routed_nets[name])
    out.extend(release_lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    kept = len(release) - len([name for name in touched if name in release])
    print("splice_def: %d nets kept as released, %d touched nets spliced (%d new), written to %s"
          % (kept, len(touched), len(new), args.out))
    print("splice_def: PASS")


if __name__ == "__main__":
    main()
