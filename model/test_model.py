# Reference model tests

import math
import random

import pytest

import make_cases
from omb_model import (
    BLOCKS,
    COUNT_MAX,
    FLAG_FIRST,
    FLAG_LAST,
    Config,
    Entry,
    MapBuilder,
    Moments,
    decode_beat,
    header_beat,
    parse_export,
    point_beat,
    quantize,
    trailer_beat,
)

FIELDS = ("count", "sx", "sy", "sz", "xx", "yy", "zz", "xy", "xz", "yz")


def run_tile(config, points, last_point=False):
    model = MapBuilder()
    model.commit(config)
    beats = [point_beat(*point) for point in points]
    if last_point:
        beats[-1] |= FLAG_LAST
    else:
        beats.append(point_beat(0, 0, 0, point=False, last=True))
    beats[0] |= FLAG_FIRST
    tiles = parse_export(model.run(beats))
    assert len(tiles) == 1
    return model, tiles[0]


def brute_force(points):
    total = Moments()
    for point in points:
        total.add(*point)
    return total


def record_moments(records):
    return {name: sum(record[name] for record in records) for name in FIELDS}


def as_dict(moments):
    return {name: getattr(moments, name) for name in FIELDS}


# node cube from the exported headers alone
def cubes(tile):
    parent = {record["child"]: record["node"] for record in tile["records"] if record["internal"]}
    found = {}

    def cube_of(node):
        if node not in found:
            block, corner = divmod(node, 8)
            if block == 0:
                origin, depth = (0, 0, 0), 1
            else:
                above, depth = cube_of(parent[block])
                origin, depth = above, depth + 1
            side = 4096 >> depth
            origin = tuple(origin[axis] + side * ((corner >> axis) & 1) for axis in range(3))
            found[node] = (origin, depth)
        return found[node]

    for record in tile["records"]:
        cube_of(record["node"])
    return found, parent


def inside(point, origin, depth):
    side = 4096 >> depth
    return all(origin[axis] <= point[axis] < origin[axis] + side for axis in range(3))


def clustered_cloud(seed, count):
    rng = random.Random(seed)
    centres = [(rng.randrange(4096), rng.randrange(4096), rng.randrange(4096), rng.choice((6, 40, 300))) for _ in range(6)]
    points = []
    for _ in range(count):
        x, y, z, sigma = rng.choice(centres)
        points.append(tuple(min(4095, max(0, round(rng.gauss(centre, sigma)))) for centre in (x, y, z)))
    return points


# quantization

def test_quantize_faces():
    config = Config(origin_x=-32768, origin_y=32767, origin_z=0, shift=4)
    assert quantize(config, 0x7FFF, 0x7FFF, 0) == (4095, 0, 0)
    assert quantize(config, -32768, 32767, 15) == (0, 0, 0)
    assert quantize(config, 0, -32768, 0) is None
    assert quantize(config, 0, 32766, 0) is None
    assert quantize(config, 0, 32767, -1) is None


def test_quantize_top_face():
    config = Config(shift=0)
    assert quantize(config, 4095, 0, 4095) == (4095, 0, 4095)
    assert quantize(config, 4096, 0, 0) is None
    assert quantize(config, 0, -1, 0) is None


def test_beats_without_point_flag():
    model = MapBuilder()
    model.commit(Config())
    model.send(point_beat(1, 2, 3, point=False, first=True))
    model.send(point_beat(1, 2, 3, point=False, extra_flags=0xFFFC))
    model.send(point_beat(1, 2, 3, extra_flags=0xFFFC))
    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
    assert tile["trailer"]["accepted"] == 1
    assert tile["records"][0]["count"] == 1


# exact sums

@pytest.mark.parametrize("seed", [11, 12, 13])
def test_node_sums_exact(seed):
    points = clustered_cloud(seed, 600)
    model, tile = run_tile(Config(threshold=12, ratio=24), points)
    print(f"seed {seed}: {tile['trailer']}")
    assert tile["trailer"]["splits"] >= 3

    # every node holds the points of its cube taken between its creation and its split
    split_after = model.split_history[-1]
    found, parent = cubes(tile)
    for record in tile["records"]:
        origin, depth = found[record["node"]]
        block = record["node"] // 8
        start = split_after[parent[block]] if block else 0
        end = split_after.get(record["node"], math.inf)
        expected = brute_force(
            point for index, point in enumerate(points) if start <= index < end and inside(point, origin, depth)
        )
        assert {name: record[name] for name in FIELDS} == as_dict(expected), f"node {record['node']}"


@pytest.mark.parametrize("seed", [21, 22])
def test_cube_sums_exact(seed):
    points = clustered_cloud(seed, 500)
    _, tile = run_tile(Config(threshold=10, ratio=16), points)

    # whole tile
    assert record_moments(tile["records"]) == as_dict(brute_force(points))

    # level-1 cubes hold every point that falls in them
    for corner in range(8):
        origin = tuple(2048 * ((corner >> axis) & 1) for axis in range(3))
        subtree = [record for record in tile["records"] if is_below(record["node"], corner, tile)]
        expected = brute_force(point for point in points if inside(point, origin, 1))
        assert record_moments(subtree) == as_dict(expected), f"octant {corner}"


def is_below(node, ancestor, tile):
    parent = {record["child"]: record["node"] for record in tile["records"] if record["internal"]}
    while node != ancestor:
        block = node // 8
        if block == 0:
            return False
        node = parent[block]
    return True


# counters

@pytest.mark.parametrize("seed", [31, 32])
def test_count_conservation(seed):
    rng = random.Random(seed)
    config = Config(origin_x=-500, origin_y=-500, origin_z=-500, shift=1, threshold=9, ratio=20)
    beats = []
    outside = 0
    for point in clustered_cloud(seed, 400):
        raw = [2 * value - 500 + rng.randrange(2) for value in point]
        if rng.random() < 0.1:
            raw[rng.randrange(3)] = rng.choice((-501, 7692, -32768, 32767))
            outside += 1
        beats.append(point_beat(*raw))
    beats.append(point_beat(0, 0, 0, point=False, last=True))
    beats[0] |= FLAG_FIRST

    model = MapBuilder()
    model.commit(config)
    (tile,) = parse_export(model.run(beats))
    trailer = tile["trailer"]
    print(f"seed {seed}: {trailer}")
    assert trailer["dropped"] == outside
    assert trailer["accepted"] == 400 - outside
    assert trailer["accepted"] == sum(record["count"] for record in tile["records"]) + trailer["sat_drops"]
    assert trailer["records"] == len(tile["records"])
    assert trailer["splits"] == sum(record["internal"] for record in tile["records"])
    analyzed = sum(record["analyzed"] for record in tile["records"])
    assert analyzed == trailer["splits"] + trailer["refusals"]


def test_saturation():
    corner = (4095, 4095, 4095)
    sent = 65540
    model, tile = run_tile(Config(threshold=64, ratio=0), [corner] * sent)
    (record,) = tile["records"]
    trailer = tile["trailer"]
    print(f"saturated leaf: count {record['count']}, trailer {trailer}")
    assert record["count"] == COUNT_MAX and record["saturated"]
    assert record["sx"] == COUNT_MAX * 4095 < 1 << 28
    assert record["xx"] == record["xy"] == COUNT_MAX * 4095 * 4095 < 1 << 40
    assert trailer["sat_drops"] == sent - COUNT_MAX
    assert trailer["accepted"] == sent
    assert trailer["accepted"] == record["count"] + trailer["sat_drops"]
    assert record["analyzed"] and trailer["refusals"] == 1 and trailer["splits"] == 0


def test_threshold_zero_never_crosses():
    points = clustered_cloud(41, 200)
    _, tile = run_tile(Config(threshold=0), points)
    assert not any(record["analyzed"] or record["pending"] for record in tile["records"])
    assert tile["trailer"]["splits"] == 0 and tile["trailer"]["refusals"] == 0


# split allocator

def test_free_list_runs_out():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=51)
    paths = [(a,) for a in range(8)] + [(a, b) for a in range(8) for b in range(8)]
    paths += [(a, b, c) for a in range(8) for b in range(8) for c in range(8)][:60]
    model = MapBuilder()
    model.commit(stimulus.config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    for path in paths:
        for point in stimulus.batch(path):
            model.send(point_beat(*point))
    print(f"free blocks {model.free_blocks()}, splits {model.splits}, refusals {model.refusals}")
    assert model.free_blocks() == 0
    assert model.splits == BLOCKS - 1 and model.refusals == len(paths) - (BLOCKS - 1)

    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
    assert tile["trailer"]["splits"] == BLOCKS - 1
    assert tile["trailer"]["refusals"] == len(paths) - (BLOCKS - 1)
    children = {record["child"] for record in tile["records"] if record["internal"]}
    assert children == set(range(1, BLOCKS))
    refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
    assert all(record["lambda_min"] * 256 >= 16 * record["lambda_max"] > 0 for record in refused)
    assert tile["trailer"]["full_refusals"] == len(refused)


# refusals for want of a block

def grown_model(seed, config=Config(threshold=8, ratio=16)):
    stimulus = make_cases.Stimulus(config, seed=seed)
    model = MapBuilder()
    model.commit(config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    for path in make_cases.GROWTH:
        for point in stimulus.batch(path):
            model.send(point_beat(*point))
    assert model.free_blocks() == 0 and model.full_refusals == 0
    return stimulus, model


def send_points(model, points, **flags):
    for point in points:
        model.send(point_beat(*point), **flags)


def end(model):
    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
    return tile["trailer"]


def test_full_refusals_need_the_split_rule():
    stimulus, model = grown_model(71)
    send_points(model, stimulus.batch(make_cases.SPARE[0]))
    send_points(model, make_cases.line(stimulus, make_cases.SPARE[1]))
    send_points(model, [make_cases.cube(make_cases.SPARE[2])[0]] * 8)
    print(f"refusals {model.refusals}, of which {model.full_refusals} for want of a block")
    assert model.refusals == 3 and model.full_refusals == 1
    trailer = end(model)
    assert trailer["refusals"] == 3 and trailer["full_refusals"] == 1


def test_full_refusals_only_once_blocks_run_out():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=72)
    model = MapBuilder()
    model.commit(stimulus.config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    for path in make_cases.GROWTH[:-1]:
        send_points(model, stimulus.batch(path))
    send_points(model, make_cases.line(stimulus, make_cases.SPARE[0]))
    assert model.free_blocks() == 1 and model.refusals == 1 and model.full_refusals == 0
    send_points(model, stimulus.batch(make_cases.GROWTH[-1]))
    send_points(model, stimulus.batch(make_cases.SPARE[1]))
    assert model.free_blocks() == 0 and model.refusals == 2 and model.full_refusals == 1


def test_full_refusals_saturate():
    stimulus, model = grown_model(73)
    for path in make_cases.SPARE[:300]:
        send_points(model, stimulus.batch(path))
    print(f"refusals {model.refusals}, of which {model.full_refusals} for want of a block")
    assert model.full_refusals == model.refusals == 300
    trailer = end(model)
    assert trailer["full_refusals"] == trailer["refusals"] == 255


# The analysis started by an overlapped beat commits when the next beat is taken, and the last beat skips its split.
def test_tile_end_during_analysis_not_counted():
    stimulus, model = grown_model(74)
    send_points(model, stimulus.batch(make_cases.SPARE[0]))
    points = stimulus.batch(make_cases.SPARE[1])
    send_points(model, points[:-1])
    model.send(point_beat(*points[-1]), overlap=True)
    assert model.analysis is not None and model.refusals == 1
    trailer = end(model)
    assert trailer["refusals"] == 2 and trailer["full_refusals"] == 1


def test_tile_end_during_analysis_with_free_blocks():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=75)
    model = MapBuilder()
    model.commit(stimulus.config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    points = stimulus.batch((2,))
    send_points(model, points[:-1])
    model.send(point_beat(*points[-1]), overlap=True)
    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
    (record,) = tile["records"]
    assert record["analyzed"] and not record["internal"] and not record["pending"]
    assert record["lambda_min"] * 256 >= 16 * record["lambda_max"] > 0
    trailer = tile["trailer"]
    assert trailer["splits"] == 0 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0


# A beat taken during an analysis reaches the leaf that the analysis may split, and the split goes ahead.
def test_overlapped_beat_before_split():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=76)
    model = MapBuilder()
    model.commit(stimulus.config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    points = stimulus.batch((5,))
    send_points(model, points[:-1])
    model.send(point_beat(*points[-1]), overlap=True)
    model.send(point_beat(*points[0]))
    assert model.splits == 1 and model.moments[5].count == 9
    model.send(point_beat(*points[1]))
    assert model.moments[5].count == 9 and sum(model.moments[node].count for node in range(8, 16)) == 1


def test_overlap_needs_an_analysis():
    model = MapBuilder()
    model.commit(Config(threshold=8))
    with pytest.raises(ValueError):
        model.send(point_beat(1, 2, 3, first=True), overlap=True)


def test_core_reset_clears_counts():
    stimulus, model = grown_model(77)
    for path in make_cases.SPARE[:4]:
        send_points(model, stimulus.batch(path))
    assert model.full_refusals == 4
    model.core_reset(stimulus.config)
    assert model.full_refusals == model.refusals == 0 and model.free_blocks() == BLOCKS - 1
    model.send(point_beat(0, 0, 0, point=False, first=True))
    send_points(model, stimulus.batch((1,)))
    send_points(model, make_cases.line(stimulus, (0,)))
    trailer = end(model)
    assert trailer["splits"] == 1 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0
    assert model.tiles_exported == 1


def test_children_start_empty():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=52)
    points = stimulus.batch((4,)) + stimulus.batch((4, 1))
    model, tile = run_tile(stimulus.config, points)
    nodes = {record["node"]: record for record in tile["records"]}
    assert nodes[4]["internal"] and nodes[4]["child"] == 1 and nodes[4]["count"] == 8
    assert nodes[9]["internal"] and nodes[9]["child"] == 2 and nodes[9]["depth"] == 2
    assert sorted(nodes) == [4, 9]


# tile control

def test_pending_only_from_last_beat():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=61)
    points = stimulus.batch((1,)) + stimulus.batch((1, 3))
    _, tile = run_tile(stimulus.config, points, last_point=True)
    nodes = {record["node"]: record for record in tile["records"]}
    assert nodes[1]["internal"] and not nodes[1]["pending"]
    assert nodes[11]["pending"] and not nodes[11]["analyzed"] and nodes[11]["count"] == 8


def test_commit_applies_at_first_beat():
    model = MapBuilder()
    with pytest.raises(RuntimeError):
        model.send(point_beat(0, 0, 0, first=True))
    model.commit(Config())
    model.commit(Config(origin_x=-4, origin_y=-4, origin_z=-4))
    model.send(point_beat(10, 10, 10, first=True))
    model.commit(Config(origin_x=-8, origin_y=-8, origin_z=-8))
    first = parse_export(model.send(point_beat(20, 20, 20, last=True)))[0]
    second = parse_export(model.send(point_beat(20, 20, 20, first=True, last=True)))[0]
    assert first["records"][0]["sx"] == 38
    assert second["records"][0]["sx"] == 28
    assert model.tiles_exported == 2


def test_beats_before_first_beat_discarded():
    model = MapBuilder()
    model.commit(Config())
    assert model.send(point_beat(1, 1, 1)) == []
    assert model.send(point_beat(2, 2, 2, last=True)) == []
    model.send(point_beat(3, 3, 3, first=True))
    model.send(point_beat(4, 4, 4, extra_flags=0xFFFC))
    (tile,) = parse_export(model.send(point_beat(5, 5, 5, last=True)))
    assert model.discarded == 2
    assert tile["trailer"]["accepted"] == 3 and tile["records"][0]["sx"] == 12


def test_tree_reset_between_tiles():
    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=62)
    model = MapBuilder()
    model.commit(stimulus.config)
    model.send(point_beat(0, 0, 0, point=False, first=True))
    for point in stimulus.batch((0,)):
        model.send(point_beat(*point))
    model.send(point_beat(0, 0, 0, point=False, last=True))
    assert model.free_blocks() == BLOCKS - 1 and not model.pending
    (tile,) = parse_export(model.send(point_beat(5, 5, 5, first=True, last=True)))
    assert [(record["node"], record["count"], record["internal"]) for record in tile["records"]] == [(0, 1, 0)]
    assert tile["trailer"]["splits"] == 0


def test_empty_tile_sends_trailer_alone():
    model = MapBuilder()
    model.commit(Config())
    model.send(point_beat(-1, 0, 0, first=True))
    beats = model.send(point_beat(0, 0, 0, point=False, last=True))
    (tile,) = parse_export(beats)
    assert len(beats) == 1 and tile["records"] == []
    assert tile["trailer"]["dropped"] == 1 and tile["trailer"]["accepted"] == 0


# beat formats

def test_pointer_entry_layout():
    entry = Entry(internal=True, child=0x55, depth=7, analyzed=True, lambda_max=0x1234, lambda_mid=-2, lambda_min=-32768)
    word = entry.pack()
    assert word & 1 == 1
    assert (word >> 1) & 0x7F == 0x55
    assert (word >> 8) & 0xF == 7
    assert (word >> 12) & 0xF == 1
    assert (word >> 16) & 0xFFFF == 0x8000
    assert (word >> 32) & 0xFFFF == 0xFFFE
    assert word >> 48 == 0x1234


def test_header_layout():
    entry = Entry(internal=True, child=0x55, depth=7, analyzed=True, lambda_max=0x1234, lambda_mid=-2, lambda_min=-32768)
    beat = header_beat(0x3A5, entry, pending=False, saturated=True)
    assert beat >> 124 == 0x1
    assert (beat >> 114) & 0x3FF == 0x3A5
    assert (beat >> 110) & 0xF == 7
    assert (beat >> 106) & 0xF == 0b1101
    assert (beat >> 103) & 0x7 == 0
    assert (beat >> 96) & 0x7F == 0x55
    assert (beat >> 48) & ((1 << 48) - 1) == 0
    assert beat & ((1 << 48) - 1) == 0x1234_FFFE_8000
    decoded = decode_beat(beat)
    assert (decoded["lambda_max"], decoded["lambda_mid"], decoded["lambda_min"]) == (0x1234, -2, -32768)
    pending = decode_beat(header_beat(3, Entry(depth=2), pending=True, saturated=False))
    assert pending["pending"] == 1 and pending["analyzed"] == 0 and pending["internal"] == 0


def test_slice_layout():
    moments = Moments()
    moments.add(4095, 1, 2)
    moments.add(3, 4095, 5)
    assert moments.slice_a() == (4095 * 4095 + 9) << 80 | (1 + 4095 * 4095) << 40 | (4 + 25)
    assert moments.slice_b() == (4095 + 3 * 4095) << 80 | (4095 * 2 + 15) << 40 | (2 + 4095 * 5)
    assert moments.slice_c() == 2 << 84 | 4098 << 56 | 4096 << 28 | 7
    full = Moments(COUNT_MAX, (1 << 28) - 1, (1 << 28) - 1, (1 << 28) - 1)
    assert full.slice_c() >> 100 == 0


def test_trailer_layout():
    beat = trailer_beat(records=0x123, accepted=0x89ABCDEF, dropped=(1 << 24) + 5, sat_drops=77, splits=127, refusals=300)
    assert beat >> 124 == 0xF
    assert (beat >> 112) & 0xFFF == 0
    beat = trailer_beat(0x123, 0x89ABCDEF, (1 << 24) + 5, 77, 127, 300, full_refusals=0x5A)
    assert (beat >> 120) & 0xF == 0
    assert (beat >> 112) & 0xFF == 0x5A
    assert (trailer_beat(0, 0, 0, 0, 0, 0, full_refusals=256) >> 112) & 0xFFF == 0xFF
    decoded = decode_beat(beat)
    assert decoded == {
        "kind": "trailer",
        "full_refusals": 0x5A,
        "records": 0x123,
        "accepted": 0x89ABCDEF,
        "dropped": 0xFFFFFF,
        "sat_drops": 77,
        "splits": 127,
        "refusals": 0xFF,
    }


# directed cases

@pytest.mark.parametrize("case", make_cases.CASES, ids=lambda case: case.__name__)
def test_case_intent(case):
    purpose, stimulus, exported, tiles = make_cases.build(case)
    print(f"{case.__name__}: {len(stimulus.beats)} beats in, {len(exported)} beats out")

    # The bench waits for quiescence after every unmarked beat, which takes an analysis no case can avoid and at
    # most 300 others. It holds at most 32,768 beats.
    waits = sum(1 for beat in stimulus.beats if not beat & make_cases.FLAG_STREAM)
    analyses = sum(record["analyzed"] for tile in tiles for record in tile["records"])
    assert waits - analyses <= 300
    assert len(stimulus.beats) <= 32768


# Overlap and reset marks need bits 63 to 61 to read 010 and 001, which no beat of a release 1.0 case does.
def test_release_cases_have_no_new_marks():
    for case in make_cases.CASES:
        if case in make_cases.CASES_1_1:
            continue
        _, stimulus, _, _ = make_cases.build(case)
        assert not any(make_cases.overlaps(beat) or make_cases.resets(beat) for beat in stimulus.beats)
    assert make_cases.overlaps(make_cases.FLAG_OVERLAP | FLAG_LAST)
    assert not make_cases.overlaps(make_cases.MARKS) and not make_cases.resets(make_cases.MARKS)


# A streamed beat must start no analysis, and the mark must not change the export.
@pytest.mark.parametrize("case", [case for case in make_cases.CASES if case()[1].stream], ids=lambda case: case.__name__)
def test_stream_marks(case):
    _, stimulus, exported, _ = make_cases.build(case)
    model = MapBuilder()
    model.commit(stimulus.config)
    plain = []
    for beat in stimulus.beats:
        analyses = model.splits + model.refusals
        plain += make_cases.play(model, stimulus.config, [beat & ~make_cases.FLAG_STREAM])
        if beat & make_cases.FLAG_STREAM:
            assert not beat & FLAG_LAST
            assert model.splits + model.refusals == analyses
    assert plain == exported
    assert sum(1 for beat in stimulus.beats if beat & make_cases.FLAG_STREAM) > len(stimulus.beats) // 2


@pytest.mark.parametrize("case", make_cases.CASES, ids=lambda case: case.__name__)
def test_case_files_current(case, tmp_path):
    name = case.__name__
    _, stimulus, exported, _ = make_cases.build(case)
    make_cases.write_case(tmp_path, name, stimulus, exported)
    for suffix, width in ((".cfg.hex", 8), (".in.hex", 16), (".out.hex", 32)):
        committed = (make_cases.CASES_DIR / f"{name}{suffix}").read_text()
        assert committed == (tmp_path / f"{name}{suffix}").read_text(), f"{name}{suffix} is stale"
        lines = committed.split()
        assert all(len(line) == width for line in lines)
        if suffix != ".cfg.hex":
            assert int(lines[0], 16) == len(lines) - 1
