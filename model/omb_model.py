# Worsted-OMB reference model

from dataclasses import dataclass, field

from eigen import analyze

COORD_BITS = 12
COORD_MAX = (1 << COORD_BITS) - 1
MAX_DEPTH = 8
BLOCKS = 128
NODES = 8 * BLOCKS

COUNT_MAX = 0xFFFF
S1_BITS = 28
S2_BITS = 40

FLAG_POINT = 1 << 48
FLAG_LAST = 1 << 49
FLAG_FIRST = 1 << 50

BEAT_HEADER = 0x1
BEAT_SLICE_A = 0x2
BEAT_SLICE_B = 0x3
BEAT_SLICE_C = 0x4
BEAT_TRAILER = 0xF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


@dataclass(frozen=True)
class Config:
    origin_x: int = 0
    origin_y: int = 0
    origin_z: int = 0
    shift: int = 0
    threshold: int = 64
    ratio: int = 0x40

    # register words in the order of the register map
    def words(self):
        return [
            self.origin_x & 0xFFFF,
            self.origin_y & 0xFFFF,
            self.origin_z & 0xFFFF,
            self.shift & 0xF,
            self.threshold & 0xFFFF,
            self.ratio & 0xFF,
        ]

    @classmethod
    def from_words(cls, words):
        origin_x, origin_y, origin_z, shift, threshold, ratio = words
        return cls(
            signed(origin_x, 16),
            signed(origin_y, 16),
            signed(origin_z, 16),
            shift & 0xF,
            threshold & 0xFFFF,
            ratio & 0xFF,
        )


CONFIG_RESET = Config()


# point stream

def point_beat(x, y, z, last=False, point=True, extra_flags=0, first=False):
    beat = (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32
    beat |= (extra_flags & 0xFFFF) << 48
    if point:
        beat |= FLAG_POINT
    if last:
        beat |= FLAG_LAST
    if first:
        beat |= FLAG_FIRST
    return beat


def quantize(config, x, y, z):
    coords = []
    for value, origin in ((x, config.origin_x), (y, config.origin_y), (z, config.origin_z)):
        # The difference needs 17 bits, so it is formed before the shift.
        difference = signed(value, 16) - signed(origin, 16)
        q = difference >> (config.shift & 0xF)
        if not 0 <= q <= COORD_MAX:
            return None
        coords.append(q)
    return tuple(coords)


def octant(point, level):
    bit = COORD_BITS - level
    x, y, z = point
    return ((z >> bit) & 1) << 2 | ((y >> bit) & 1) << 1 | ((x >> bit) & 1)


# pointer entry and moments

@dataclass
class Entry:
    internal: bool = False
    child: int = 0
    depth: int = 1
    analyzed: bool = False
    lambda_max: int = 0
    lambda_mid: int = 0
    lambda_min: int = 0

    def pack(self):
        return (
            int(self.internal)
            | self.child << 1
            | self.depth << 8
            | int(self.analyzed) << 12
            | (self.lambda_min & 0xFFFF) << 16
            | (self.lambda_mid & 0xFFFF) << 32
            | (self.lambda_max & 0xFFFF) << 48
        )


@dataclass
class Moments:
    count: int = 0
    sx: int = 0
    sy: int = 0
    sz: int = 0
    xx: int = 0
    yy: int = 0
    zz: int = 0
    xy: int = 0
    xz: int = 0
    yz: int = 0

    def add(self, x, y, z):
        self.count += 1
        self.sx += x
        self.sy += y
        self.sz += z
        self.xx += x * x
        self.yy += y * y
        self.zz += z * z
        self.xy += x * y
        self.xz += x * z
        self.yz += y * z

    def first(self):
        return (self.sx, self.sy, self.sz)

    def second(self):
        return (self.xx, self.yy, self.zz, self.xy, self.xz, self.yz)

    def slice_a(self):
        return self.xx << 80 | self.yy << 40 | self.zz

    def slice_b(self):
        return self.xy << 80 | self.xz << 40 | self.yz

    def slice_c(self):
        return self.count << 84 | self.sx << 56 | self.sy << 28 | self.sz


# export beats

def header_beat(node, entry, pending, saturated):
    return (
        BEAT_HEADER << 124
        | node << 114
        | entry.depth << 110
        | int(entry.internal) << 109
        | int(entry.analyzed) << 108
        | int(pending) << 107
        | int(saturated) << 106
        | entry.child << 96
        | (entry.lambda_max & 0xFFFF) << 32
        | (entry.lambda_mid & 0xFFFF) << 16
        | (entry.lambda_min & 0xFFFF)
    )


def trailer_beat(records, accepted, dropped, sat_drops, splits, refusals, full_refusals=0):
    return (
        BEAT_TRAILER << 124
        | saturate(full_refusals, 8) << 112
        | (records & 0xFFFF) << 96
        | (accepted & 0xFFFFFFFF) << 64
        | saturate(dropped, 24) << 40
        | saturate(sat_drops, 24) << 16
        | (splits & 0xFF) << 8
        | saturate(refusals, 8)
    )


def field_of(beat, high, low):
    return (beat >> low) & ((1 << (high - low + 1)) - 1)


def decode_beat(beat):
    kind = beat >> 124
    if kind == BEAT_HEADER:
        return {
            "kind": "header",
            "node": field_of(beat, 123, 114),
            "depth": field_of(beat, 113, 110),
            "internal": field_of(beat, 109, 109),
            "analyzed": field_of(beat, 108, 108),
            "pending": field_of(beat, 107, 107),
            "saturated": field_of(beat, 106, 106),
            "child": field_of(beat, 102, 96),
            "lambda_max": signed(field_of(beat, 47, 32), 16),
            "lambda_mid": signed(field_of(beat, 31, 16), 16),
            "lambda_min": signed(field_of(beat, 15, 0), 16),
        }
    if kind == BEAT_SLICE_A:
        return {"kind": "a", "xx": field_of(beat, 119, 80), "yy": field_of(beat, 79, 40), "zz": field_of(beat, 39, 0)}
    if kind == BEAT_SLICE_B:
        return {"kind": "b", "xy": field_of(beat, 119, 80), "xz": field_of(beat, 79, 40), "yz": field_of(beat, 39, 0)}
    if kind == BEAT_SLICE_C:
        return {
            "kind": "c",
            "count": field_of(beat, 99, 84),
            "sx": field_of(beat, 83, 56),
            "sy": field_of(beat, 55, 28),
            "sz": field_of(beat, 27, 0),
        }
    if kind == BEAT_TRAILER:
        return {
            "kind": "trailer",
            "full_refusals": field_of(beat, 119, 112),
            "records": field_of(beat, 111, 96),
            "accepted": field_of(beat, 95, 64),
            "dropped": field_of(beat, 63, 40),
            "sat_drops": field_of(beat, 39, 16),
            "splits": field_of(beat, 15, 8),
            "refusals": field_of(beat, 7, 0),
        }
    raise ValueError(f"unknown beat type {kind:x}")


# block model

# The model takes one point at a time. A point descends, updates its leaf,
# and then every pending analysis runs to completion, split included, before
# the next beat is taken. The RTL behaves the same when the point stream waits
# for the quiescent status between points.
class MapBuilder:
    def __init__(self):
        self.pending_config = None
        self.config = None
        self.running = False
        self.in_tile = False
        self.discarded = 0
        self.tiles_exported = 0
        self.split_history = []
        self._clear_counters()
        self._init_tree()

    def reset(self):
        self.__init__()

    # A core reset drops the tile in progress. The AHB side then sends its staging set again, and the next tile
    # runs on it.
    def core_reset(self, staged):
        self.reset()
        self.commit(staged)

    # configuration and tile start

    # Ingest opens once a set has arrived. The tile starts with its first beat and
    # runs on the set held at that moment.
    def commit(self, config):
        self.pending_config = config
        self.running = True

    def _start_tile(self):
        self.config = self.pending_config
        self.in_tile = True
        self._clear_counters()

    def _clear_counters(self):
        self.accepted = 0
        self.dropped = 0
        self.sat_drops = 0
        self.splits = 0
        self.refusals = 0
        self.full_refusals = 0
        self.split_after = {}

    def _init_tree(self):
        self.entries = {node: Entry(depth=1) for node in range(8)}
        self.moments = {node: Moments() for node in range(8)}
        self.allocated = [True] + [False] * (BLOCKS - 1)
        self.pending = set()
        self.analysis = None

    def free_blocks(self):
        return self.allocated.count(False)

    # point stream

    # With overlap set, the next beat is taken while the analysis that this beat starts is still running.
    def send(self, beat, overlap=False):
        if not self.running:
            raise RuntimeError("pt_ready is low: no configuration has arrived")

        # discard beats between tiles until a first beat
        if not self.in_tile:
            if not beat & FLAG_FIRST:
                self.discarded += 1
                return []
            self._start_tile()

        if beat & FLAG_POINT:
            self._take_point(beat)

        # An analysis that was running when this beat was taken read its rows
        # before the beat's point arrived. It commits now, and its split is
        # skipped if the beat ended the tile.
        if self.analysis is not None:
            node, split = self.analysis
            self.analysis = None
            self._commit(node, split and not beat & FLAG_LAST)

        # Analyses stop once the last beat is taken, so a crossing made by the
        # last beat's own point is exported pending.
        if beat & FLAG_LAST:
            return self._export()
        if overlap:
            self._start_analysis()
        else:
            self._run_pending()
        return []

    def run(self, beats):
        exported = []
        for beat in beats:
            exported += self.send(beat)
        return exported

    def _take_point(self, beat):
        point = quantize(self.config, beat & 0xFFFF, (beat >> 16) & 0xFFFF, (beat >> 32) & 0xFFFF)
        if point is None:
            self.dropped += 1
            return
        self.accepted += 1
        node = self.descend(point)
        self._update(node, point)

    def descend(self, point):
        level = 1
        node = octant(point, level)
        while self.entries[node].internal:
            level += 1
            node = 8 * self.entries[node].child + octant(point, level)
        assert self.entries[node].depth == level
        return node

    def _update(self, node, point):
        moments = self.moments[node]
        if moments.count == COUNT_MAX:
            self.sat_drops += 1
            return
        moments.add(*point)
        threshold = self.config.threshold
        if threshold != 0 and moments.count == threshold:
            self.pending.add(node)

    # analysis and split

    # With one point at a time at most one node is pending here, so ascending
    # order gives the same result as the RTL's search from the last node taken.
    def _run_pending(self):
        while self.pending:
            node = min(self.pending)
            self.pending.remove(node)
            self._commit(node, self._analyze(node))

    def _start_analysis(self):
        if len(self.pending) != 1:
            raise ValueError(f"an overlapped beat must start one analysis, it starts {len(self.pending)}")
        node = self.pending.pop()
        self.analysis = (node, self._analyze(node))

    def _analyze(self, node):
        entry = self.entries[node]
        moments = self.moments[node]
        lambda_max, lambda_mid, lambda_min, split = analyze(
            moments.count, moments.first(), moments.second(), entry.depth, self.config.ratio
        )
        for value in (lambda_max, lambda_mid, lambda_min):
            assert -0x8000 <= value <= 0x7FFF, "eigenvalue outside 16 bits"
        entry.analyzed = True
        entry.lambda_max = lambda_max
        entry.lambda_mid = lambda_mid
        entry.lambda_min = lambda_min
        return split

    # Every analysis that keeps its leaf is a refusal. One whose split was
    # asked for while no block is free is also counted apart.
    def _commit(self, node, split):
        entry = self.entries[node]
        if not split or all(self.allocated):
            self.refusals += 1
            if split:
                self.full_refusals += 1
            return
        block = self.allocated.index(False)

        # allocate children
        self.allocated[block] = True
        for child in range(8 * block, 8 * block + 8):
            self.entries[child] = Entry(depth=entry.depth + 1)
            self.moments[child] = Moments()

        # turn the parent internal
        entry.internal = True
        entry.child = block
        self.splits += 1
        self.split_after[node] = self.accepted

    # export and tree reset

    def _export(self):
        beats = []
        records = 0
        for block in range(BLOCKS):
            if not self.allocated[block]:
                continue
            for node in range(8 * block, 8 * block + 8):
                moments = self.moments[node]
                if moments.count == 0:
                    continue
                entry = self.entries[node]
                beats.append(header_beat(node, entry, node in self.pending, moments.count == COUNT_MAX))
                beats.append(BEAT_SLICE_A << 124 | moments.slice_a())
                beats.append(BEAT_SLICE_B << 124 | moments.slice_b())
                beats.append(BEAT_SLICE_C << 124 | moments.slice_c())
                records += 1
        beats.append(
            trailer_beat(
                records, self.accepted, self.dropped, self.sat_drops, self.splits, self.refusals, self.full_refusals
            )
        )

        self.tiles_exported += 1
        self.split_history.append(self.split_after)
        self._init_tree()
        self.in_tile = False
        return beats


def parse_export(beats):
    tiles = []
    records = []
    index = 0
    while index < len(beats):
        first = decode_beat(beats[index])
        if first["kind"] == "trailer":
            tiles.append({"records": records, "trailer": first})
            records = []
            index += 1
            continue
        assert first["kind"] == "header", f"beat {index} is not a header"
        record = dict(first)
        for offset, kind in enumerate(("a", "b", "c"), start=1):
            part = decode_beat(beats[index + offset])
            assert part["kind"] == kind, f"beat {index + offset} is not slice {kind}"
            record.update({key: value for key, value in part.items() if key != "kind"})
        records.append(record)
        index += 4
    assert not records, "export ends without a trailer"
    return tiles
