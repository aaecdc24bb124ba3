#!/usr/bin/env python3
"""A release 2.1 layout with the new chain hop cut must fail the floorplan and scan check.

The hop from the ECO's scan flop to the next element of its chain (the SI pin that the ECO's list names) is
taken off its net in a copy of the DEF, and the check is run on the copy with the release 2.1 chain list and
list of spares. The test passes only if the check fails, and fails on its scan chain item."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--lane-region", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the hop: the SI pin that the ECO cut into, now on the new flop's output
    hop = None
    for line in open(args.spares_used):
        words = line.split()
        if len(words) == 5 and words[0] == "pin" and words[2] == "SI":
            hop = (words[1], words[4])
    if hop is None:
        print("cut_hop: FAIL, the ECO's list names no SI pin")
        return 1
    inst, net = hop
    escaped = re.sub(r"([\[\]])", r"\\\1", inst)
    pattern = re.compile(r"\(\s*%s\s+SI\s*\)" % re.escape(escaped))
    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    head = re.compile(r"\n\s*- %s\s" % re.escape(net)).search(text, start)
    if head is None:
        print("cut_hop: FAIL, net %s is not in %s" % (net, args.def_file))
        return 1
    end = text.index(";", head.end())
    statement, count = pattern.subn("", text[head.start():end])
    if count != 1:
        print("cut_hop: FAIL, %s SI is on net %s %d times" % (inst, net, count))
        return 1
    os.makedirs(args.out, exist_ok=True)
    bad = os.path.join(args.out, "cut_hop.def")
    with open(bad, "w") as handle:
        handle.write(text[:head.start()] + statement + text[end:])
    print("cut_hop: %s/SI taken off %s in %s" % (inst, net, bad))

    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", bad,
                             "--chains", args.chains, "--spares-used", args.spares_used, "--lane-region",
                             args.lane_region], capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in failed:
        print("cut_hop: check says: " + line)
    if result.returncode != 0 and any(line.split()[1:3] == ["scan", "chains"] for line in failed):
        print("cut_hop: PASS, the check fails on the cut hop")
        return 0
    print("cut_hop: FAIL, the check did not fail on its scan chains (status %d)" % result.returncode)
    return 1


if __name__ == "__main__":
    sys.exit(main())
