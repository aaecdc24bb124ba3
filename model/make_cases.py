#!/usr/bin/env python3
# Directed test cases

import argparse
import random
from pathlib import Path

from eigen import PRECISION, normalize, scatter_matrix
from omb_model import COORD_BITS, FLAG_FIRST, FLAG_LAST, Config, MapBuilder, parse_export, point_beat

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Bench-only marks in flag bits that the design ignores. After a beat with FLAG_STREAM the bench sends the next
# beat without waiting for the quiescent status. After one with FLAG_OVERLAP it sends the next beat as soon as the
# status shows an analysis busy. After one with FLAG_RESET it waits for the quiescent status and resets the core.
# The last two count only with the other mark bits clear, because older cases set bits 61 to 63 together to show
# that the design ignores them, and those beats are streamed.
FLAG_STREAM = 1 << 63
FLAG_OVERLAP = 1 << 62
FLAG_RESET = 1 << 61
MARKS = FLAG_STREAM | FLAG_OVERLAP | FLAG_RESET


def overlaps(beat):
    return beat & MARKS == FLAG_OVERLAP


def resets(beat):
    return beat & MARKS == FLAG_RESET


def cube(path):
    origin = [0, 0, 0]
    for level, octant in enumerate(path, start=1):
        side = 1 << (COORD_BITS - level)
        for axis in range(3):
            origin[axis] += side * ((octant >> axis) & 1)
    return origin, 1 << (COORD_BITS - len(path))


class Stimulus:
    def __init__(self, config, seed):
        self.config = config
        self.rng = random.Random(seed)
        self.beats = []
        self.stream = False

    # raw sample of a quantized coordinate, with a random remainder below the shift
    def raw(self, q, origin):
        value = origin + (q << self.config.shift) + self.rng.randrange(1 << self.config.shift)
        assert -0x8000 <= value <= 0x7FFF
        return value

    def point(self, point, last=False):
        x, y, z = point
        config = self.config
        self.beats.append(
            point_beat(self.raw(x, config.origin_x), self.raw(y, config.origin_y), self.raw(z, config.origin_z), last)
        )

    def points(self, points):
        for point in points:
            self.point(point)

    def raw_point(self, x, y, z, **flags):
        self.beats.append(point_beat(x, y, z, **flags))

    # mark the tile end on the last beat sent
    def end_tile(self):
        self.beats[-1] |= FLAG_LAST

    # let the next beat in while the analysis started by the last beat sent runs
    def overlap(self):
        self.beats[-1] |= FLAG_OVERLAP

    # reset the core after the last beat sent, which drops its tile
    def core_reset(self):
        self.beats[-1] |= FLAG_RESET

    # one point near the centre of each child cube, so the cloud is close to isotropic
    def batch(self, path, count=8):
        origin, side = cube(path)
        jitter = side // 8
        points = []
        for index in range(count):
            corner = index % 8
            points.append(
                tuple(
                    origin[axis] + side // 4 + (side // 2) * ((corner >> axis) & 1) + self.rng.randrange(-jitter, jitter)
                    for axis in range(3)
                )
            )
        self.rng.shuffle(points)
        return points

    def scatter(self, count, path=()):
        origin, side = cube(path)
        return [tuple(origin[axis] + self.rng.randrange(side) for axis in range(3)) for _ in range(count)]


def by_node(tile):
    return {record["node"]: record for record in tile["records"]}


# cases

def single_octant():
    stimulus = Stimulus(Config(shift=1, threshold=16, ratio=0x40), seed=1)
    stimulus.points(stimulus.scatter(6, path=(5,)))
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        assert [record["node"] for record in tile["records"]] == [5]
        assert tile["records"][0]["count"] == 6
        assert tile["trailer"]["splits"] == 0 and tile["trailer"]["refusals"] == 0

    return "six points in one level-1 octant, below the threshold", stimulus, check


def split_cascade():
    stimulus = Stimulus(Config(origin_x=-3000, origin_y=-1000, origin_z=500, shift=1, threshold=8, ratio=16), seed=2)
    paths = [(3,), (3, 5), (3, 2), (3, 5, 0), (3, 5, 0, 6), (6,)]
    for path in paths:
        points = stimulus.batch(path)
        points += stimulus.scatter(3)
        stimulus.rng.shuffle(points)
        stimulus.points(points)
    stimulus.points(stimulus.scatter(12, path=(3, 5, 0, 6)))
    stimulus.points(stimulus.scatter(12))
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        assert tile["trailer"]["splits"] >= 5
        assert max(record["depth"] for record in tile["records"]) >= 4
        assert any(record["internal"] and record["depth"] >= 3 for record in tile["records"])

    return "isotropic clusters split nodes down to depth 5", stimulus, check


def tile_bounds():
    config = Config(origin_x=-32768, origin_y=-100, origin_z=16384, shift=3, threshold=64, ratio=0x40)
    stimulus = Stimulus(config, seed=3)
    accepted = [
        (-32768, -100, 16384),
        (-1, 32667, 32767),
        (-25, -93, 16391),
        (-1, -100, 16384),
        (-32768, 32667, 16384),
        (-32761, -93, 16391),
    ]
    dropped = [
        (0, 0, 20000),
        (32767, 0, 20000),
        (-5000, -101, 20000),
        (-5000, -108, 20000),
        (-5000, -107, 20000),
        (-5000, 32668, 20000),
        (-5000, 500, 16383),
        (-5000, 500, -32768),
        (-5000, 500, -16385),
    ]
    for index, (inside, outside) in enumerate(zip(accepted, dropped)):
        stimulus.raw_point(*inside, extra_flags=0xFFFC if index % 2 else 0)
        stimulus.raw_point(*outside)

    # beats without the point flag carry nothing
    stimulus.raw_point(-32768, -100, 16384, point=False)
    stimulus.raw_point(-32768, -100, 16384, point=False, extra_flags=0xFFFC)

    stimulus.points(stimulus.scatter(8, path=(3,)))
    for outside in dropped[len(accepted):]:
        stimulus.raw_point(*outside)
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        assert tile["trailer"]["accepted"] == len(accepted) + 8
        assert tile["trailer"]["dropped"] == len(dropped)
        nodes = by_node(tile)
        assert sorted(nodes) == [0, 1, 2, 3]
        assert (nodes[0]["count"], nodes[0]["sx"], nodes[0]["sy"], nodes[0]["sz"]) == (2, 0, 0, 0)
        assert (nodes[1]["count"], nodes[1]["sx"]) == (2, 4092 + 4095)
        assert (nodes[2]["count"], nodes[2]["sy"]) == (1, 4095)
        assert nodes[3]["count"] == 9

    return "quantization at the tile faces, 17-bit differences and dropped points", stimulus, check


def zero_spread():
    stimulus = Stimulus(Config(origin_x=1000, origin_y=2000, origin_z=-3000, shift=2, threshold=8, ratio=0), seed=4)
    spot = (2500, 700, 3100)
    stimulus.points([spot] * 8)
    stimulus.points(stimulus.scatter(3, path=(0,)))
    stimulus.points([spot] * 4)
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        record = by_node(tile)[5]
        assert record["count"] == 12 and record["analyzed"] and not record["internal"]
        assert record["lambda_max"] == 0
        assert tile["trailer"]["splits"] == 0 and tile["trailer"]["refusals"] == 1

    return "identical quantized points reach the threshold and are not split", stimulus, check


def planar():
    stimulus = Stimulus(Config(threshold=16, ratio=16), seed=5)
    points = []
    while len(points) < 20:
        x = 2048 + stimulus.rng.randrange(1024)
        y = stimulus.rng.randrange(1024)
        if (x + y) % 2:
            continue
        points.append((x, y, (x + y) // 2 - 512))
    stimulus.points(points)
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        record = by_node(tile)[1]
        assert record["count"] == 20 and record["analyzed"] and not record["internal"]
        assert record["lambda_max"] > 0 and record["lambda_min"] * 256 < 16 * record["lambda_max"]
        assert tile["trailer"]["splits"] == 0 and tile["trailer"]["refusals"] == 1

    return "points on the plane x + y - 2z = 1024 are refused", stimulus, check


def depth_limit():
    ratio = 32
    stimulus = Stimulus(Config(origin_x=-2048, origin_y=-2048, origin_z=-2048, threshold=8, ratio=ratio), seed=6)
    path = tuple(stimulus.rng.randrange(8) for _ in range(8))
    for depth in range(1, 9):
        stimulus.points(stimulus.batch(path[:depth]))
    stimulus.points(stimulus.scatter(4, path=path))
    stimulus.end_tile()

    def check(tiles):
        (tile,) = tiles
        deepest = [record for record in tile["records"] if record["depth"] == 8]
        assert len(deepest) == 1
        record = deepest[0]
        assert record["count"] == 12 and record["analyzed"] and not record["internal"]
        assert record["lambda_max"] > 0 and record["lambda_min"] * 256 >= ratio * record["lambda_max"]
        assert tile["trailer"]["splits"] == 7 and tile["trailer"]["refusals"] == 1

    return "seven splits reach a depth-8 leaf, which is analyzed and never split", stimulus, check


def back_to_back():
    stimulus = Stimulus(Config(origin_x=-100, origin_y=-200, origin_z=-300, shift=1, threshold=8, ratio=16), seed=7)

    # first tile, whose last beat crosses the threshold
    stimulus.points(stimulus.batch((2,)))
    stimulus.points(stimulus.scatter(5, path=(6,)))
    crossing = stimulus.batch((2, 4))
    stimulus.points(crossing)
    stimulus.end_tile()

    # second tile, ended by a beat without a point
    stimulus.points(stimulus.scatter(5))
    stimulus.points(stimulus.batch((5,)))
    stimulus.points(stimulus.scatter(3, path=(5,)))
    stimulus.raw_point(0, 0, 0, point=False, last=True)

    def check(tiles):
        first, second = tiles
        nodes = by_node(first)
        parent = nodes[2]
        assert parent["internal"] and parent["child"] == 1
        record = nodes[8 * parent["child"] + 4]
        assert record["count"] == 8 and record["pending"] and not record["analyzed"]
        assert first["trailer"]["splits"] == 1
        assert second["trailer"]["splits"] == 1 and by_node(second)[5]["child"] == 1
        assert not any(record["pending"] for record in second["records"])

    return "two tiles, the first ending on a threshold crossing that is exported pending", stimulus, check


# highest bit of the scatter matrix that sets the normalization shift
def leading_bit(points):
    s1 = [sum(point[axis] for point in points) for axis in range(3)]
    s2 = [sum(point[i] * point[j] for point in points) for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))]
    shift, _ = normalize(scatter_matrix(len(points), s1, s2))
    return shift + PRECISION - 1


def wide_spread():
    count = 512
    stimulus = Stimulus(Config(shift=1, threshold=count, ratio=0x40), seed=8)
    stimulus.stream = True
    rng = stimulus.rng
    shapes = [(1.0, 1.0, 1.0), (1.0, 0.7, 0.45), (0.5, 1.0, 0.8), (1.0, 0.3, 0.9)]

    # a cloud near the corners of each level-1 cube, scaled so that one node sets each leading bit
    clouds = []
    targets = list(range(30, 38))
    rng.shuffle(targets)
    for node, target in enumerate(targets):
        weights = shapes[node % len(shapes)]
        shear = (rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3))
        unit = []
        for _ in range(count):
            u = [rng.choice((-1, 1)) * rng.uniform(0.6, 1.0) for _ in range(3)]
            unit.append((u[0] * weights[0], u[1] * weights[1] + shear[0] * u[0], u[2] * weights[2] + shear[1] * u[0]))
        origin, side = cube((node,))
        centre = [origin[axis] + side // 2 for axis in range(3)]

        top = [low + side - 1 for low in origin]

        def scaled(scale):
            return [
                tuple(min(max(centre[axis] + round(scale * vector[axis]), origin[axis]), top[axis]) for axis in range(3))
                for vector in unit
            ]

        def first_scale(bit):
            low, high = 1, side // 2
            while low < high:
                middle = (low + high) // 2
                if leading_bit(scaled(middle)) >= bit:
                    high = middle
                else:
                    low = middle + 1
            return low

        scale = (first_scale(target) + first_scale(target + 1)) // 2
        points = scaled(scale)
        assert leading_bit(points) == target
        clouds.append(points)

    # interleave the nodes, so that the eight crossings come last
    for index in range(count):
        stimulus.points([cloud[index] for cloud in clouds])
    stimulus.raw_point(0, 0, 0, point=False, last=True)

    def check(tiles):
        (tile,) = tiles
        assert sorted(record["node"] for record in tile["records"] if record["depth"] == 1) == list(range(8))
        assert all(record["analyzed"] for record in tile["records"] if record["depth"] == 1)
        assert tile["trailer"]["splits"] + tile["trailer"]["refusals"] == 8
        assert tile["trailer"]["splits"] >= 1 and tile["trailer"]["refusals"] >= 1

    return "large spreads set every leading bit from 30 to 37 of the scatter matrix", stimulus, check


# The eight level-1 nodes, the 64 level-2 nodes and the first 55 level-3 nodes split in turn, which takes every
# block. The other 457 level-3 nodes stay leaves.
GROWTH = [(a,) for a in range(8)] + [(a, b) for a in range(8) for b in range(8)]
LEVEL3 = [(a, b, c) for a in range(8) for b in range(8) for c in range(8)]
GROWTH += LEVEL3[:55]
SPARE = LEVEL3[55:]


def run_out(stimulus):
    for path in GROWTH:
        stimulus.points(stimulus.batch(path))


# points on a line through a leaf cube, which the split rule refuses
def line(stimulus, path, count=8):
    origin, side = cube(path)
    return [
        (origin[0] + stimulus.rng.randrange(side), origin[1] + side // 2, origin[2] + side // 2) for _ in range(count)
    ]


def meets_rule(record, ratio):
    return (
        record["depth"] < 8 and record["lambda_max"] > 0 and record["lambda_min"] * 256 >= ratio * record["lambda_max"]
    )


def full_refusal_limit():
    stimulus = Stimulus(Config(threshold=8, ratio=16), seed=10)
    stimulus.stream = True
    run_out(stimulus)
    for path in SPARE[:256]:
        stimulus.points(stimulus.batch(path))
    stimulus.raw_point(0, 0, 0, point=False, last=True)

    def check(tiles):
        (tile,) = tiles
        trailer = tile["trailer"]
        assert trailer["splits"] == 127 and trailer["refusals"] == 255 and trailer["full_refusals"] == 255
        refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
        assert len(refused) == 256 and all(meets_rule(record, 16) for record in refused)

    return "the free list runs out and 256 splits are refused, so both refusal counts stop at 255", stimulus, check


def tile_end_analysis():
    stimulus = Stimulus(Config(origin_x=500, origin_y=-2000, origin_z=0, shift=2, threshold=8, ratio=16), seed=11)
    stimulus.stream = True
    run_out(stimulus)
    for path in SPARE[:2]:
        stimulus.points(stimulus.batch(path))
    stimulus.points(line(stimulus, SPARE[2]))

    # the last beat arrives while this leaf is analyzed
    stimulus.points(stimulus.batch(SPARE[3]))
    stimulus.overlap()
    stimulus.raw_point(0, 0, 0, point=False, last=True)

    def check(tiles):
        (tile,) = tiles
        trailer = tile["trailer"]
        assert trailer["splits"] == 127 and trailer["refusals"] == 4 and trailer["full_refusals"] == 2
        refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
        assert sum(meets_rule(record, 16) for record in refused) == 3
        assert not any(record["pending"] for record in tile["records"])

    return "the tile ends during an analysis that asks for a split with no block free", stimulus, check


def reset_refusals():
    stimulus = Stimulus(Config(origin_x=-4000, origin_y=0, origin_z=-300, shift=1, threshold=8, ratio=16), seed=12)
    stimulus.stream = True

    # a tile with refusals of both kinds, dropped by a core reset
    run_out(stimulus)
    for path in SPARE[:3]:
        stimulus.points(stimulus.batch(path))
    stimulus.points(line(stimulus, SPARE[3]))
    stimulus.points(stimulus.scatter(4, path=SPARE[4]))
    stimulus.core_reset()

    # the next tile starts from an empty tree and cleared counters
    stimulus.points(stimulus.batch((6,)))
    stimulus.points(stimulus.batch((6, 1)))
    stimulus.points(line(stimulus, (3,)))
    stimulus.points(stimulus.scatter(6))
    stimulus.raw_point(0, 0, 0, point=False, last=True)

    def check(tiles):
        (tile,) = tiles
        trailer = tile["trailer"]
        assert trailer["splits"] == 2 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0
        nodes = by_node(tile)
        assert nodes[6]["child"] == 1 and nodes[8 + 1]["child"] == 2
        assert trailer["accepted"] == 8 + 8 + 8 + 6

    return "a core reset drops a tile with refusals counted, and the next tile counts from zero", stimulus, check


def config_bits():
    ratio = 0x25
    config = Config(origin_x=-16219, origin_y=-15289, origin_z=-14941, shift=5, threshold=19, ratio=ratio)
    stimulus = Stimulus(config, seed=4)
    origin, side = cube((0, 0, 1))
    stretch = int(side * 0.7)
    points = [
        (
            origin[0] + stimulus.rng.randrange(side),
            origin[1] + side // 2 + stimulus.rng.randrange(side) * 7 // 20 - stretch // 4,
            origin[2] + side // 2 + stimulus.rng.randrange(side) * 7 // 20 - stretch // 4,
        )
        for _ in range(19)
    ]
    stimulus.points(points)
    stimulus.points(stimulus.scatter(6, path=(0, 0, 6)))
    stimulus.end_tile()

    # The first analysis must fall where bit 2 of RATIO decides it, so that a stuck bit changes the export.
    def check(tiles):
        (tile,) = tiles
        (record,) = tile["records"]
        assert 33 * record["lambda_max"] <= 256 * record["lambda_min"] < ratio * record["lambda_max"]
        assert tile["trailer"]["refusals"] == 1 and tile["trailer"]["splits"] == 0

    return "shift 5, threshold 19 and a ratio of 0x25 whose bit 2 decides the analysis", stimulus, check


CASES = [single_octant, split_cascade, tile_bounds, zero_spread, planar, depth_limit, back_to_back, wide_spread]
CASES_1_1 = [full_refusal_limit, tile_end_analysis, reset_refusals]
CASES += CASES_1_1
CASES_4_0 = [config_bits]
CASES += CASES_4_0


# Send the beats as the bench does. The bench resets the core with the case's set held in the staging registers,
# which the AHB side sends again.
def play(model, config, beats):
    exported = []
    for beat in beats:
        exported += model.send(beat, overlap=overlaps(beat))
        if resets(beat):
            model.core_reset(config)
    return exported


# Mark the beats after which no analysis runs, so that the bench streams them. A crossing beat stays
# unmarked, and the bench waits for the analysis before the next beat.
def mark_streams(stimulus):
    model = MapBuilder()
    model.commit(stimulus.config)
    for index, beat in enumerate(stimulus.beats):
        analyses = model.splits + model.refusals
        play(model, stimulus.config, [beat])
        if not (beat & FLAG_LAST or overlaps(beat) or resets(beat)) and model.splits + model.refusals == analyses:
            stimulus.beats[index] |= FLAG_STREAM


# mark the first beat of every tile
def mark_tiles(stimulus):
    first = True
    for index, beat in enumerate(stimulus.beats):
        if first:
            stimulus.beats[index] |= FLAG_FIRST
        first = bool(beat & FLAG_LAST) or resets(beat)


def build(case):
    purpose, stimulus, check = case()
    mark_tiles(stimulus)
    if stimulus.stream:
        mark_streams(stimulus)
    model = MapBuilder()
    model.commit(stimulus.config)
    exported = play(model, stimulus.config, stimulus.beats)
    assert stimulus.beats[-1] & FLAG_LAST, "a case must end on a last beat"
    tiles = parse_export(exported)
    check(tiles)
    return purpose, stimulus, exported, tiles


def write_case(directory, name, stimulus, exported):
    (directory / f"{name}.cfg.hex").write_text("".join(f"{word:08x}\n" for word in stimulus.config.words()))
    lines = [f"{len(stimulus.beats):016x}"] + [f"{beat:016x}" for beat in stimulus.beats]
    (directory / f"{name}.in.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{len(exported):032x}"] + [f"{beat:032x}" for beat in exported]
    (directory / f"{name}.out.hex").write_text("\n".join(lines) + "\n")


README_HEAD = """\
Directed test cases
===================

The files in this folder are generated by ``model/make_cases.py`` from the
reference model and must not be edited by hand. Regenerate them with
``python3 model/make_cases.py`` whenever you change the model or the eigen
algorithm. The model tests fail while a committed file is stale.

Every case ``NAME`` has three files, all read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.cfg.hex``
     - Six 32-bit words in register order: ORIGIN_X, ORIGIN_Y, ORIGIN_Z,
       SHIFT, THRESHOLD, RATIO.
   * - ``NAME.in.hex``
     - The number of beats as a 64-bit word, then one ``pt_data`` beat per
       line.
   * - ``NAME.out.hex``
     - The number of beats as a 128-bit word, then the expected ``ex_data``
       beats in order. Each tile ends with its trailer, which carries
       ``ex_last``.

The first beat of every tile carries bit 50. Commit the configuration and
wait until COMMIT [0] reads 0 before the first beat, and send each beat only
after the block reports quiescent (bit 0 of the core status word), so that one
point is in flight. The expected output holds only under that rule. A
threshold crossing made by the point of a tile's last beat is exported with
the pending flag, because no analysis starts once that beat has been taken.

A beat with bit 63 set starts no analysis in the model, and you may send the
next beat without waiting. The design ignores that bit. Such beats only add to
moments, and a node crosses its threshold only once all of its points up to
the crossing beat are stored, so the export is the same.

Two more marks, which the design also ignores, count only when bits 63 to 61
read exactly 010 or 001. Some cases set all three bits as flags, and such a
beat is streamed as above.

* After a beat whose bits 63 to 61 read 010, send the next beat as soon as
  the core status word shows an analysis busy (bit 3). That beat is then taken
  while the analysis started by the marked beat runs, which takes over 500
  cycles. When it is the last beat, the analysis keeps its leaf.
* After a beat whose bits 63 to 61 read 001, wait until the core is quiescent
  and reset the core. The tile in progress is dropped and exports nothing.
  Keep the case's set in the staging registers, because the AHB side sends it
  again after the reset, and the next beat starts a tile on it.

The cases of release 1.0 are marked 1.0 in the table below. Those marked 1.1
came with the count of splits refused for want of a block (trailer bits
[119:112]). The 1.0 cases are written exactly as before, because none of them
runs out of blocks, so their bits [119:112] are 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Release
     - Tiles
     - Beats in
     - Beats out
     - Records
     - Splits
     - Refusals
     - Without a block
     - Purpose
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    rows = []
    for case in CASES:
        name = case.__name__
        purpose, stimulus, exported, tiles = build(case)
        write_case(arguments.out, name, stimulus, exported)
        records = sum(tile["trailer"]["records"] for tile in tiles)
        splits = sum(tile["trailer"]["splits"] for tile in tiles)
        refusals = sum(tile["trailer"]["refusals"] for tile in tiles)
        full_refusals = sum(tile["trailer"]["full_refusals"] for tile in tiles)
        release = "4.0" if case in CASES_4_0 else "1.1" if case in CASES_1_1 else "1.0"
        print(
            f"{name}: {len(tiles)} tile(s), {len(stimulus.beats)} beats in, {len(exported)} beats out, "
            f"{records} records, {splits} splits, {refusals} refusals, {full_refusals} without a block"
        )
        rows.append(
            f"   * - ``{name}``\n     - {release}\n     - {len(tiles)}\n     - {len(stimulus.beats)}\n"
            f"     - {len(exported)}\n     - {records}\n     - {splits}\n     - {refusals}\n     - {full_refusals}\n"
            f"     - {purpose[0].upper()}{purpose[1:]}.\n"
        )

    (arguments.out / "README.rst").write_text(README_HEAD + "".join(rows))
    print(f"wrote {len(CASES)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
