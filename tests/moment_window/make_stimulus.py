#!/usr/bin/env python3
# Moment-bank window stimulus

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "unit_common"))

from stimulus import Session, cube, tiles_of  # noqa: E402

from omb_model import Config  # noqa: E402

GENERATOR = "tests/moment_window/make_stimulus.py"
SEED = 23
PHASES = 20
AFTER = 700
DISTANCES = 5


def node_path(session, node):
    path = []
    entries = session.model.entries
    while True:
        block = node // 8
        path.insert(0, node % 8)
        if block == 0:
            return tuple(path)
        node = next(parent for parent, entry in entries.items() if entry.internal and entry.child == block)


# One point near the centre of each child cube, so that the cloud is nearly isotropic and the node splits.
def spread_points(session, node, count):
    origin, side = cube(node_path(session, node))
    jitter = max(side // 8, 1)
    points = []
    for index in range(count):
        corner = index % 8
        points.append(
            tuple(
                origin[axis]
                + side // 4
                + (side // 2) * ((corner >> axis) & 1)
                + session.rng.randrange(-jitter, jitter)
                for axis in range(3)
            )
        )
    session.rng.shuffle(points)
    return points


def any_point(session, node):
    origin, side = cube(node_path(session, node))
    return tuple(origin[axis] + session.rng.randrange(side) for axis in range(3))


class Window:
    """Hits to the rows of one moment bank in runs whose same-row distance is 1 to DISTANCES"""

    def __init__(self, session, threshold):
        self.session = session
        self.threshold = threshold
        self.identical = {}
        self.varied = {}
        self.queue = []
        self.distances = [0] * (DISTANCES + 1)

    def hot_rows(self, identical, varied):
        self.identical = {node: any_point(self.session, node) for node in identical}
        self.varied = {node: 0 for node in varied}

    # Varied points go to a row only while it stays below the threshold, so that it is never analyzed.
    def usable(self):
        rows = list(self.identical)
        rows += [node for node, count in self.varied.items() if count < self.threshold - 1]
        return rows

    def refill(self):
        rng = self.session.rng
        rows = self.usable()
        distance = rng.randrange(1, min(DISTANCES, len(rows)) + 1)
        chosen = rng.sample(rows, distance)
        repeats = rng.randrange(2, 6) * (3 if distance == 1 else 1)
        self.queue += chosen * repeats
        self.distances[distance] += repeats

    def next_point(self):
        while True:
            if not self.queue:
                self.refill()
            node = self.queue.pop(0)
            if node in self.identical:
                return self.identical[node]
            if self.varied[node] < self.threshold - 1:
                self.varied[node] += 1
                return any_point(self.session, node)

    def send(self, count):
        for _ in range(count):
            self.session.send_point(self.next_point(), wait_analysis=False)


def split_node(session, node, threshold, first=False):
    points = spread_points(session, node, threshold)
    for index, point in enumerate(points):
        session.send_point(point, first=first and index == 0)
    assert session.model.entries[node].internal, "node %d did not split" % node


# The analysis of node and its split run while the window streams: node's points are mixed into the hits, then the
# window alone runs on through the analysis, its split and the zero writes.
def split_in_window(session, window, node, after):
    rng = session.rng
    points = spread_points(session, node, session.model.config.threshold)
    for point in points:
        window.send(rng.randrange(0, 4))
        session.send_point(point, wait_analysis=False)
    window.send(after)
    session.quiet()
    assert session.model.entries[node].internal, "node %d did not split" % node


def bank_tile(session, bank, threshold, phases, after, ready, valid):
    rng = session.rng
    session.configure(Config(threshold=threshold, ratio=0x40))
    session.ready(ready)
    session.valid(valid)

    # split the six level-1 nodes of the other banks, so that the bank has twelve rows at depth 2
    parents = [node for node in range(8) if node % 4 != bank]
    rng.shuffle(parents)
    for index, parent in enumerate(parents):
        split_node(session, parent, threshold, first=index == 0)
    model = session.model
    hot = [8 * model.entries[parent].child + octant for parent in parents for octant in (bank, bank + 4)]
    rng.shuffle(hot)

    window = Window(session, threshold)
    window.hot_rows(identical=hot[:DISTANCES], varied=hot[DISTANCES:])

    # split leaves of the bank while the window runs, then their children in the bank
    candidates = [bank, bank + 4]
    for _ in range(phases):
        node = candidates.pop(0)
        split_in_window(session, window, node, after)
        block = model.entries[node].child
        candidates += [8 * block + bank, 8 * block + bank + 4]

    # send the last beat once every analysis is done
    window.send(20)
    session.quiet()
    session.send_point(window.next_point(), last=True)
    return window


def build(session, phases, after):
    plans = [
        (0, 48, "high", "back_to_back"),
        (1, 40, "random", "back_to_back"),
        (2, 56, "high", "gaps"),
        (3, 44, "alternate", "back_to_back"),
    ]
    distances = [0] * (DISTANCES + 1)
    for bank, threshold, ready, valid in plans:
        window = bank_tile(session, bank, threshold, phases, after, ready, valid)
        distances = [total + count for total, count in zip(distances, window.distances)]
    return distances


def main():
    parser = argparse.ArgumentParser(description="Write the moment window bench's stimulus and expected export")
    parser.add_argument("--out", default=str(HERE / "stimulus"))
    args = parser.parse_args()
    session = Session("moment window, %d splits a bank in the window, seed %d" % (PHASES, SEED), SEED)
    distances = build(session, PHASES, AFTER)
    tiles = tiles_of(session)
    splits = sum(tile["trailer"]["splits"] for tile in tiles)
    refusals = sum(tile["trailer"]["refusals"] for tile in tiles)
    session.write(Path(args.out), "moment_window", GENERATOR)
    print("moment_window: %s, %d splits, %d refusals" % (session.summary(), splits, refusals))
    print("  runs planned by distance 1 to %d: %s" % (DISTANCES, " ".join(str(count) for count in distances[1:])))


if __name__ == "__main__":
    main()
