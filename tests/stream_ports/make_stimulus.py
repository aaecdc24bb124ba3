#!/usr/bin/env python3
# Stream port stimulus

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "unit_common"))

from stimulus import READY_MODES, VALID_MODES, Session, cube, point_beat, tiles_of  # noqa: E402

from omb_model import Config  # noqa: E402

GENERATOR = "tests/stream_ports/make_stimulus.py"
SEED = 11


def cluster_points(session, count, clusters=8, depth=2):
    rng = session.rng
    paths = [tuple(rng.randrange(8) for _ in range(rng.randrange(1, depth + 1))) for _ in range(clusters)]
    points = []
    for _ in range(count):
        origin, side = cube(rng.choice(paths))
        points.append(tuple(origin[axis] + rng.randrange(side) for axis in range(3)))
    return points


# A point beat without the first-beat flag, sometimes with the last-beat flag, which the block discards between tiles.
def junk_beat(session):
    beat = point_beat(*(session.rng.randrange(-2000, 2000) for _ in range(3)))
    if session.rng.random() < 0.5:
        beat |= 1 << 49
    return beat


def outside_beat(session, config):
    beyond = config.origin_x + (4096 << config.shift) + session.rng.randrange(1, 200)
    return point_beat(min(beyond, 0x7FFF), config.origin_y, config.origin_z)


# Body beats of a tile: cluster points with some empty beats and points outside the tile.
def body(session, points, config, wait_analysis=True):
    for point in points:
        roll = session.rng.random()
        if roll < 0.03:
            session.beat(point_beat(0, 0, 0, point=False) | session.rng.randrange(1 << 48), wait_analysis)
        elif roll < 0.06:
            session.beat(outside_beat(session, config), wait_analysis)
        beat = session.point(point)

        # set the ignored bits 51 to 63 on some beats
        if session.rng.random() < 0.1:
            beat |= session.rng.randrange(1, 1 << 13) << 51
        session.beat(beat, wait_analysis)


def tile(session, count, junk_before=0, empty_last=False, clusters=8):
    config = session.model.pending_config
    points = cluster_points(session, count, clusters)
    for _ in range(junk_before):
        session.beat(junk_beat(session), between_tiles=True)
    session.send_point(points[0], first=True)
    body(session, points[1:-1], config)
    if empty_last:
        session.send_point(points[-1])
        return session.beat(point_beat(0, 0, 0, point=False, last=True))
    return session.send_point(points[-1], last=True)


SETS = [
    Config(threshold=16, ratio=0x30),
    Config(origin_x=-1000, origin_y=500, origin_z=-3000, shift=1, threshold=20, ratio=0x38),
    Config(origin_x=2000, origin_y=-2000, origin_z=0, shift=2, threshold=12, ratio=0x28),
]


def build(session, scale):
    rng = session.rng

    # pair every pt_valid pattern with every ex_ready pattern, on tiles with long packets
    pairs = [(valid, ready) for ready in READY_MODES for valid in VALID_MODES]
    for index, (valid, ready) in enumerate(pairs):
        if index % 4 == 0:
            session.configure(SETS[(index // 4) % len(SETS)])
        session.valid(valid)
        session.ready(ready)
        tile(session, scale * rng.randrange(20, 40), junk_before=rng.choice((0, 0, 1, 3)), empty_last=index % 5 == 2)

    # send a tile of one beat, then an empty tile
    session.valid("back_to_back")
    session.ready("sweep")
    session.beat(session.point((100, 200, 300), first=True, last=True))
    session.beat(point_beat(0, 0, 0, point=False, first=True))
    session.beat(point_beat(0, 0, 0, point=False, last=True))

    # the same two to a sink that waits for ex_valid
    session.ready("wait_valid")
    session.beat(session.point((300, 200, 100), first=True, last=True))
    session.beat(point_beat(0, 0, 0, point=False, first=True))
    session.beat(point_beat(0, 0, 0, point=False, last=True))

    # reset the core early and late in tiles, while the source goes on with the rest of the tile
    session.configure(SETS[0])
    session.ready("random")
    for valid, share in (("bursts", 0.1), ("back_to_back", 0.5), ("gaps", 0.9)):
        session.valid(valid)
        config = session.model.pending_config
        points = cluster_points(session, scale * 30)
        cut = max(1, int(len(points) * share))
        session.send_point(points[0], first=True)
        body(session, points[1:cut], config)
        session.core_reset()
        body(session, points[cut:-1], config, wait_analysis=False)
        session.beat(session.point(points[-1], last=True), wait_analysis=False)
        tile(session, scale * 20)

    # reset the core right after the last beat, before its packet
    session.valid("back_to_back")
    tile(session, scale * 20)
    session.reset_after_last()
    tile(session, scale * 10)

    # reset the core near the start, the middle and the end of exports
    for ready, where in (("high", 0.1), ("sparse", 0.5), ("alternate", 0.9)):
        session.ready(ready)
        session.valid("gaps")
        tile(session, scale * 30)
        length = len(session.packets[-1][2])
        session.cut_export(min(max(1, int(length * where)), length - 8))
        session.ready("random")
        tile(session, scale * 10, junk_before=2)

    # hold ex_ready low from a cut, across the core reset and after it, then export the next tile whole
    for ready, where, after in (("wait_valid", 0.2, "wait_valid"), ("stalls", 0.5, "high"), ("random", 0.8, "alternate")):
        session.ready(ready)
        session.valid("gaps")
        tile(session, scale * 30)
        length = len(session.packets[-1][2])
        session.cut_export(min(max(1, int(length * where)), length - 8), hold_ready=True)
        session.ready(after)
        tile(session, scale * 10, junk_before=1)

    # reset the AHB side in a tile and in an export, each followed by a tile on the reset values
    session.valid("back_to_back")
    session.ready("random")
    config = session.model.pending_config
    points = cluster_points(session, scale * 30)
    session.send_point(points[0], first=True)
    body(session, points[1 : len(points) // 3], config)
    session.ahb_reset()
    body(session, points[len(points) // 3 : -1], config)
    session.send_point(points[-1], last=True)
    session.settle()
    session.ready("high")
    tile(session, scale * 30)

    session.configure(SETS[1])
    session.ready("stalls")
    tile(session, scale * 30)
    session.ahb_reset()
    session.settle()
    session.ready("alternate")
    session.valid("alternate")
    tile(session, scale * 20)


# A core reset in every clk_core cycle of a configuration send at 3:1, each followed by a tile on the new set.
def send_sweep(session, offsets):
    session.valid("back_to_back")
    session.ready("high")
    for offset in offsets:
        session.configure_with_reset(SETS[offset % 2 + 1], offset)
        tile(session, 6, clusters=2)


def main():
    parser = argparse.ArgumentParser(description="Write the stream port bench's stimulus and expected export")
    parser.add_argument("--out", default=str(HERE / "stimulus"))
    args = parser.parse_args()
    session = Session("stream ports, seed %d" % SEED, SEED)
    build(session, 10)
    send_sweep(session, range(0, 40))
    tiles = tiles_of(session)
    splits = sum(tile["trailer"]["splits"] for tile in tiles)
    session.write(Path(args.out), "stream_ports", GENERATOR)
    print("stream_ports: %s, %d splits" % (session.summary(), splits))
    lengths = [len(beats) for _, _, beats in session.packets]
    print("  packet lengths: %s" % " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
