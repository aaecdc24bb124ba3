--- a/model/README.rst
+++ b/model/README.rst
@@ -17,6 +17,13 @@ same result when you send each beat only after the block reports quiescent.
 No analysis starts after the last beat of a tile, so a crossing made by the
 point of that beat is exported with the pending flag.
 
+Two timings outside that rule can be asked for. ``send(beat, overlap=True)``
+takes the next beat while the analysis that this beat starts still runs. That
+analysis commits once the next beat is in, and its split is skipped when that
+beat ends the tile, so it counts as a refusal but not as a refusal for want of
+a block. ``core_reset(config)`` drops the tile in progress, and the next tile
+runs on the set that the AHB side sends again after the reset.
+
 Use
 ---
 
@@ -47,8 +54,9 @@ Run the model tests from the repository root::
 
 They compare every exported node with a brute-force sum over the points of
 its cube, check that accepted points equal the counts plus the hits dropped at
-saturation, send 65,540 points into one leaf, run the free list out, and check
-the beat formats against the field positions of the interface reference.
+saturation, send 65,540 points into one leaf, run the free list out and count
+the splits refused for want of a block, and check the beat formats against the
+field positions of the interface reference.
 
 The directed cases in ``tests/cases`` are generated from the model. Regenerate
 them after any change to the model or to ``eigen.py``::
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,9 +10,23 @@ from omb_model import COORD_BITS, FLAG_FIRST, FLAG_LAST, Config, MapBuilder, par
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
-# Bench-only mark in a flag bit that the design ignores: the bench sends the next beat without waiting for
-# the quiescent status.
+# Bench-only marks in flag bits that the design ignores. After a beat with FLAG_STREAM the bench sends the next
+# beat without waiting for the quiescent status. After one with FLAG_OVERLAP it sends the next beat as soon as the
+# status shows an analysis busy. After one with FLAG_RESET it waits for the quiescent status and resets the core.
+# The last two count only with the other mark bits clear, because older cases set bits 61 to 63 together to show
+# that the design ignores them, and those beats are streamed.
 FLAG_STREAM = 1 << 63
+FLAG_OVERLAP = 1 << 62
+FLAG_RESET = 1 << 61
+MARKS = FLAG_STREAM | FLAG_OVERLAP | FLAG_RESET
+
+
+def overlaps(beat):
+    return beat & MARKS == FLAG_OVERLAP
+
+
+def resets(beat):
+    return beat & MARKS == FLAG_RESET
 
 
 def cube(path):
@@ -55,6 +69,14 @@ class Stimulus:
     def end_tile(self):
         self.beats[-1] |= FLAG_LAST
 
+    # let the next beat in while the analysis started by the last beat sent runs
+    def overlap(self):
+        self.beats[-1] |= FLAG_OVERLAP
+
+    # reset the core after the last beat sent, which drops its tile
+    def core_reset(self):
+        self.beats[-1] |= FLAG_RESET
+
     # one point near the centre of each child cube, so the cloud is close to isotropic
     def batch(self, path, count=8):
         origin, side = cube(path)
@@ -324,7 +346,119 @@ def wide_spread():
     return "large spreads set every leading bit from 30 to 37 of the scatter matrix", stimulus, check
 
 
+# The eight level-1 nodes, the 64 level-2 nodes and the first 55 level-3 nodes split in turn, which takes every
+# block. The other 457 level-3 nodes stay leaves.
+GROWTH = [(a,) for a in range(8)] + [(a, b) for a in range(8) for b in range(8)]
+LEVEL3 = [(a, b, c) for a in range(8) for b in range(8) for c in range(8)]
+GROWTH += LEVEL3[:55]
+SPARE = LEVEL3[55:]
+
+
+def run_out(stimulus):
+    for path in GROWTH:
+        stimulus.points(stimulus.batch(path))
+
+
+# points on a line through a leaf cube, which the split rule refuses
+def line(stimulus, path, count=8):
+    origin, side = cube(path)
+    return [
+        (origin[0] + stimulus.rng.randrange(side), origin[1] + side // 2, origin[2] + side // 2) for _ in range(count)
+    ]
+
+
+def meets_rule(record, ratio):
+    return (
+        record["depth"] < 8 and record["lambda_max"] > 0 and record["lambda_min"] * 256 >= ratio * record["lambda_max"]
+    )
+
+
+def full_refusal_limit():
+    stimulus = Stimulus(Config(threshold=8, ratio=16), seed=10)
+    stimulus.stream = True
+    run_out(stimulus)
+    for path in SPARE[:256]:
+        stimulus.points(stimulus.batch(path))
+    stimulus.raw_point(0, 0, 0, point=False, last=True)
+
+    def check(tiles):
+        (tile,) = tiles
+        trailer = tile["trailer"]
+        assert trailer["splits"] == 127 and trailer["refusals"] == 255 and trailer["full_refusals"] == 255
+        refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
+        assert len(refused) == 256 and all(meets_rule(record, 16) for record in refused)
+
+    return "the free list runs out and 256 splits are refused, so both refusal counts stop at 255", stimulus, check
+
+
+def tile_end_analysis():
+    stimulus = Stimulus(Config(origin_x=500, origin_y=-2000, origin_z=0, shift=2, threshold=8, ratio=16), seed=11)
+    stimulus.stream = True
+    run_out(stimulus)
+    for path in SPARE[:2]:
+        stimulus.points(stimulus.batch(path))
+    stimulus.points(line(stimulus, SPARE[2]))
+
+    # the last beat arrives while this leaf is analyzed
+    stimulus.points(stimulus.batch(SPARE[3]))
+    stimulus.overlap()
+    stimulus.raw_point(0, 0, 0, point=False, last=True)
+
+    def check(tiles):
+        (tile,) = tiles
+        trailer = tile["trailer"]
+        assert trailer["splits"] == 127 and trailer["refusals"] == 4 and trailer["full_refusals"] == 2
+        refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
+        assert sum(meets_rule(record, 16) for record in refused) == 3
+        assert not any(record["pending"] for record in tile["records"])
+
+    return "the tile ends during an analysis that asks for a split with no block free", stimulus, check
+
+
+def reset_refusals():
+    stimulus = Stimulus(Config(origin_x=-4000, origin_y=0, origin_z=-300, shift=1, threshold=8, ratio=16), seed=12)
+    stimulus.stream = True
+
+    # a tile with refusals of both kinds, dropped by a core reset
+    run_out(stimulus)
+    for path in SPARE[:3]:
+        stimulus.points(stimulus.batch(path))
+    stimulus.points(line(stimulus, SPARE[3]))
+    stimulus.points(stimulus.scatter(4, path=SPARE[4]))
+    stimulus.core_reset()
+
+    # the next tile starts from an empty tree and cleared counters
+    stimulus.points(stimulus.batch((6,)))
+    stimulus.points(stimulus.batch((6, 1)))
+    stimulus.points(line(stimulus, (3,)))
+    stimulus.points(stimulus.scatter(6))
+    stimulus.raw_point(0, 0, 0, point=False, last=True)
+
+    def check(tiles):
+        (tile,) = tiles
+        trailer = tile["trailer"]
+        assert trailer["splits"] == 2 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0
+        nodes = by_node(tile)
+        assert nodes[6]["child"] == 1 and nodes[8 + 1]["child"] == 2
+        assert trailer["accepted"] == 8 + 8 + 8 + 6
+
+    return "a core reset drops a tile with refusals counted, and the next tile counts from zero", stimulus, check
+
+
 CASES = [single_octant, split_cascade, tile_bounds, zero_spread, planar, depth_limit, back_to_back, wide_spread]
+CASES_1_1 = [full_refusal_limit, tile_end_analysis, reset_refusals]
+CASES += CASES_1_1
+
+
+# Send the beats as the bench does. The bench resets the core with the case's set held in the staging registers,
+# which the AHB side sends again.
+def play(model, config, beats):
+    exported = []
+    for beat in beats:
+        exported += model.send(beat, overlap=overlaps(beat))
+        if resets(beat):
+            model.core_reset(config)
+    return exported
 
 
 # Mark the beats after which no analysis runs, so that the bench streams them. A crossing beat stays
@@ -334,8 +468,8 @@ def mark_streams(stimulus):
     model.commit(stimulus.config)
     for index, beat in enumerate(stimulus.beats):
         analyses = model.splits + model.refusals
-        model.send(beat)
-        if not beat & FLAG_LAST and model.splits + model.refusals == analyses:
+        play(model, stimulus.config, [beat])
+        if not (beat & FLAG_LAST or overlaps(beat) or resets(beat)) and model.splits + model.refusals == analyses:
             stimulus.beats[index] |= FLAG_STREAM
 
 
@@ -345,7 +479,7 @@ def mark_tiles(stimulus):
     for index, beat in enumerate(stimulus.beats):
         if first:
             stimulus.beats[index] |= FLAG_FIRST
-        first = bool(beat & FLAG_LAST)
+        first = bool(beat & FLAG_LAST) or resets(beat)
 
 
 def build(case):
@@ -355,7 +489,7 @@ def build(case):
         mark_streams(stimulus)
     model = MapBuilder()
     model.commit(stimulus.config)
-    exported = model.run(stimulus.beats)
+    exported = play(model, stimulus.config, stimulus.beats)
     assert stimulus.beats[-1] & FLAG_LAST, "a case must end on a last beat"
     tiles = parse_export(exported)
     check(tiles)
@@ -409,16 +543,40 @@ next beat without waiting. The design ignores that bit. Such beats only add to
 moments, and a node crosses its threshold only once all of its points up to
 the crossing beat are stored, so the export is the same.
 
+Two more marks, which the design also ignores, count only when bits 63 to 61
+read exactly 010 or 001. Some cases set all three bits as flags, and such a
+beat is streamed as above.
+
+* After a beat whose bits 63 to 61 read 010, send the next beat as soon as
+  the core status word shows an analysis busy (bit 3). That beat is then taken
+  while the analysis started by the marked beat runs, which takes over 500
+  cycles. When it is the last beat, the analysis keeps its leaf.
+* After a beat whose bits 63 to 61 read 001, wait until the core is quiescent
+  and reset the core. The tile in progress is dropped and exports nothing.
+  Keep the case's set in the staging registers, because the AHB side sends it
+  again after the reset, and the next beat starts a tile on it.
+
+The cases of release 1.0 are marked 1.0 in the table below. Those marked 1.1
+came with the count of splits refused for want of a block (trailer bits
+[119:112]) and need the model and generator of release 1.1. Until that change
+is merged, they are in the copy that ``make eco-src`` patches in
+``build/eco1/src``, so regenerate every case from the repository root with
+``python3 build/eco1/src/model/make_cases.py --out tests/cases``. That
+generator writes the 1.0 cases exactly as before, because none of them runs
+out of blocks, so their bits [119:112] are 0.
+
 .. list-table::
    :header-rows: 1
 
    * - Case
+     - Release
      - Tiles
      - Beats in
      - Beats out
      - Records
      - Splits
      - Refusals
+     - Without a block
      - Purpose
 """
 
@@ -437,13 +595,16 @@ def main():
         records = sum(tile["trailer"]["records"] for tile in tiles)
         splits = sum(tile["trailer"]["splits"] for tile in tiles)
         refusals = sum(tile["trailer"]["refusals"] for tile in tiles)
+        full_refusals = sum(tile["trailer"]["full_refusals"] for tile in tiles)
+        release = "1.1" if case in CASES_1_1 else "1.0"
         print(
             f"{name}: {len(tiles)} tile(s), {len(stimulus.beats)} beats in, {len(exported)} beats out, "
-            f"{records} records, {splits} splits, {refusals} refusals"
+            f"{records} records, {splits} splits, {refusals} refusals, {full_refusals} without a block"
         )
         rows.append(
-            f"   * - ``{name}``\n     - {len(tiles)}\n     - {len(stimulus.beats)}\n     - {len(exported)}\n"
-            f"     - {records}\n     - {splits}\n     - {refusals}\n     - {purpose[0].upper()}{purpose[1:]}.\n"
+            f"   * - ``{name}``\n     - {release}\n     - {len(tiles)}\n     - {len(stimulus.beats)}\n"
+            f"     - {len(exported)}\n     - {records}\n     - {splits}\n     - {refusals}\n     - {full_refusals}\n"
+            f"     - {purpose[0].upper()}{purpose[1:]}.\n"
         )
 
     (arguments.out / "README.rst").write_text(README_HEAD + "".join(rows))
--- a/model/omb_model.py
+++ b/model/omb_model.py
@@ -185,9 +185,10 @@ def header_beat(node, entry, pending, saturated):
     )
 
 
-def trailer_beat(records, accepted, dropped, sat_drops, splits, refusals):
+def trailer_beat(records, accepted, dropped, sat_drops, splits, refusals, full_refusals=0):
     return (
         BEAT_TRAILER << 124
+        | saturate(full_refusals, 8) << 112
         | (records & 0xFFFF) << 96
         | (accepted & 0xFFFFFFFF) << 64
         | saturate(dropped, 24) << 40
@@ -232,6 +233,7 @@ def decode_beat(beat):
     if kind == BEAT_TRAILER:
         return {
             "kind": "trailer",
+            "full_refusals": field_of(beat, 119, 112),
             "records": field_of(beat, 111, 96),
             "accepted": field_of(beat, 95, 64),
             "dropped": field_of(beat, 63, 40),
@@ -263,6 +265,12 @@ class MapBuilder:
     def reset(self):
         self.__init__()
 
+    # A core reset drops the tile in progress. The AHB side then sends its staging set again, and the next tile
+    # runs on it.
+    def core_reset(self, staged):
+        self.reset()
+        self.commit(staged)
+
     # configuration and tile start
 
     # Ingest opens once a set has arrived. The tile starts with its first beat and
@@ -282,6 +290,7 @@ class MapBuilder:
         self.sat_drops = 0
         self.splits = 0
         self.refusals = 0
+        self.full_refusals = 0
         self.split_after = {}
 
     def _init_tree(self):
@@ -289,13 +298,15 @@ class MapBuilder:
         self.moments = {node: Moments() for node in range(8)}
         self.allocated = [True] + [False] * (BLOCKS - 1)
         self.pending = set()
+        self.analysis = None
 
     def free_blocks(self):
         return self.allocated.count(False)
 
     # point stream
 
-    def send(self, beat):
+    # With overlap set, the next beat is taken while the analysis that this beat starts is still running.
+    def send(self, beat, overlap=False):
         if not self.running:
             raise RuntimeError("pt_ready is low: no configuration has arrived")
 
@@ -309,11 +320,22 @@ class MapBuilder:
         if beat & FLAG_POINT:
             self._take_point(beat)
 
+        # An analysis that was running when this beat was taken read its rows
+        # before the beat's point arrived. It commits now, and its split is
+        # skipped if the beat ended the tile.
+        if self.analysis is not None:
+            node, split = self.analysis
+            self.analysis = None
+            self._commit(node, split and not beat & FLAG_LAST)
+
         # Analyses stop once the last beat is taken, so a crossing made by the
         # last beat's own point is exported pending.
         if beat & FLAG_LAST:
             return self._export()
-        self._run_pending()
+        if overlap:
+            self._start_analysis()
+        else:
+            self._run_pending()
         return []
 
     def run(self, beats):
@@ -358,7 +380,13 @@ class MapBuilder:
         while self.pending:
             node = min(self.pending)
             self.pending.remove(node)
-            self._analyze(node)
+            self._commit(node, self._analyze(node))
+
+    def _start_analysis(self):
+        if len(self.pending) != 1:
+            raise ValueError(f"an overlapped beat must start one analysis, it starts {len(self.pending)}")
+        node = self.pending.pop()
+        self.analysis = (node, self._analyze(node))
 
     def _analyze(self, node):
         entry = self.entries[node]
@@ -372,11 +400,18 @@ class MapBuilder:
         entry.lambda_max = lambda_max
         entry.lambda_mid = lambda_mid
         entry.lambda_min = lambda_min
+        return split
 
-        block = self.allocated.index(False) if split and not all(self.allocated) else None
-        if block is None:
+    # Every analysis that keeps its leaf is a refusal. One whose split was
+    # asked for while no block is free is also counted apart.
+    def _commit(self, node, split):
+        entry = self.entries[node]
+        if not split or all(self.allocated):
             self.refusals += 1
+            if split:
+                self.full_refusals += 1
             return
+        block = self.allocated.index(False)
 
         # allocate children
         self.allocated[block] = True
@@ -409,7 +444,9 @@ class MapBuilder:
                 beats.append(BEAT_SLICE_C << 124 | moments.slice_c())
                 records += 1
         beats.append(
-            trailer_beat(records, self.accepted, self.dropped, self.sat_drops, self.splits, self.refusals)
+            trailer_beat(
+                records, self.accepted, self.dropped, self.sat_drops, self.splits, self.refusals, self.full_refusals
+            )
         )
 
         self.tiles_exported += 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -248,6 +248,131 @@ def test_free_list_runs_out():
     assert children == set(range(1, BLOCKS))
     refused = [record for record in tile["records"] if record["analyzed"] and not record["internal"]]
     assert all(record["lambda_min"] * 256 >= 16 * record["lambda_max"] > 0 for record in refused)
+    assert tile["trailer"]["full_refusals"] == len(refused)
+
+
+# refusals for want of a block
+
+def grown_model(seed, config=Config(threshold=8, ratio=16)):
+    stimulus = make_cases.Stimulus(config, seed=seed)
+    model = MapBuilder()
+    model.commit(config)
+    model.send(point_beat(0, 0, 0, point=False, first=True))
+    for path in make_cases.GROWTH:
+        for point in stimulus.batch(path):
+            model.send(point_beat(*point))
+    assert model.free_blocks() == 0 and model.full_refusals == 0
+    return stimulus, model
+
+
+def send_points(model, points, **flags):
+    for point in points:
+        model.send(point_beat(*point), **flags)
+
+
+def end(model):
+    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
+    return tile["trailer"]
+
+
+def test_full_refusals_need_the_split_rule():
+    stimulus, model = grown_model(71)
+    send_points(model, stimulus.batch(make_cases.SPARE[0]))
+    send_points(model, make_cases.line(stimulus, make_cases.SPARE[1]))
+    send_points(model, [make_cases.cube(make_cases.SPARE[2])[0]] * 8)
+    print(f"refusals {model.refusals}, of which {model.full_refusals} for want of a block")
+    assert model.refusals == 3 and model.full_refusals == 1
+    trailer = end(model)
+    assert trailer["refusals"] == 3 and trailer["full_refusals"] == 1
+
+
+def test_full_refusals_only_once_blocks_run_out():
+    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=72)
+    model = MapBuilder()
+    model.commit(stimulus.config)
+    model.send(point_beat(0, 0, 0, point=False, first=True))
+    for path in make_cases.GROWTH[:-1]:
+        send_points(model, stimulus.batch(path))
+    send_points(model, make_cases.line(stimulus, make_cases.SPARE[0]))
+    assert model.free_blocks() == 1 and model.refusals == 1 and model.full_refusals == 0
+    send_points(model, stimulus.batch(make_cases.GROWTH[-1]))
+    send_points(model, stimulus.batch(make_cases.SPARE[1]))
+    assert model.free_blocks() == 0 and model.refusals == 2 and model.full_refusals == 1
+
+
+def test_full_refusals_saturate():
+    stimulus, model = grown_model(73)
+    for path in make_cases.SPARE[:300]:
+        send_points(model, stimulus.batch(path))
+    print(f"refusals {model.refusals}, of which {model.full_refusals} for want of a block")
+    assert model.full_refusals == model.refusals == 300
+    trailer = end(model)
+    assert trailer["full_refusals"] == trailer["refusals"] == 255
+
+
+# The analysis started by an overlapped beat commits when the next beat is taken, and the last beat skips its split.
+def test_tile_end_during_analysis_not_counted():
+    stimulus, model = grown_model(74)
+    send_points(model, stimulus.batch(make_cases.SPARE[0]))
+    points = stimulus.batch(make_cases.SPARE[1])
+    send_points(model, points[:-1])
+    model.send(point_beat(*points[-1]), overlap=True)
+    assert model.analysis is not None and model.refusals == 1
+    trailer = end(model)
+    assert trailer["refusals"] == 2 and trailer["full_refusals"] == 1
+
+
+def test_tile_end_during_analysis_with_free_blocks():
+    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=75)
+    model = MapBuilder()
+    model.commit(stimulus.config)
+    model.send(point_beat(0, 0, 0, point=False, first=True))
+    points = stimulus.batch((2,))
+    send_points(model, points[:-1])
+    model.send(point_beat(*points[-1]), overlap=True)
+    (tile,) = parse_export(model.send(point_beat(0, 0, 0, point=False, last=True)))
+    (record,) = tile["records"]
+    assert record["analyzed"] and not record["internal"] and not record["pending"]
+    assert record["lambda_min"] * 256 >= 16 * record["lambda_max"] > 0
+    trailer = tile["trailer"]
+    assert trailer["splits"] == 0 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0
+
+
+# A beat taken during an analysis reaches the leaf that the analysis may split, and the split goes ahead.
+def test_overlapped_beat_before_split():
+    stimulus = make_cases.Stimulus(Config(threshold=8, ratio=16), seed=76)
+    model = MapBuilder()
+    model.commit(stimulus.config)
+    model.send(point_beat(0, 0, 0, point=False, first=True))
+    points = stimulus.batch((5,))
+    send_points(model, points[:-1])
+    model.send(point_beat(*points[-1]), overlap=True)
+    model.send(point_beat(*points[0]))
+    assert model.splits == 1 and model.moments[5].count == 9
+    model.send(point_beat(*points[1]))
+    assert model.moments[5].count == 9 and sum(model.moments[node].count for node in range(8, 16)) == 1
+
+
+def test_overlap_needs_an_analysis():
+    model = MapBuilder()
+    model.commit(Config(threshold=8))
+    with pytest.raises(ValueError):
+        model.send(point_beat(1, 2, 3, first=True), overlap=True)
+
+
+def test_core_reset_clears_counts():
+    stimulus, model = grown_model(77)
+    for path in make_cases.SPARE[:4]:
+        send_points(model, stimulus.batch(path))
+    assert model.full_refusals == 4
+    model.core_reset(stimulus.config)
+    assert model.full_refusals == model.refusals == 0 and model.free_blocks() == BLOCKS - 1
+    model.send(point_beat(0, 0, 0, point=False, first=True))
+    send_points(model, stimulus.batch((1,)))
+    send_points(model, make_cases.line(stimulus, (0,)))
+    trailer = end(model)
+    assert trailer["splits"] == 1 and trailer["refusals"] == 1 and trailer["full_refusals"] == 0
+    assert model.tiles_exported == 1
 
 
 def test_children_start_empty():
@@ -368,9 +493,14 @@ def test_trailer_layout():
     beat = trailer_beat(records=0x123, accepted=0x89ABCDEF, dropped=(1 << 24) + 5, sat_drops=77, splits=127, refusals=300)
     assert beat >> 124 == 0xF
     assert (beat >> 112) & 0xFFF == 0
+    beat = trailer_beat(0x123, 0x89ABCDEF, (1 << 24) + 5, 77, 127, 300, full_refusals=0x5A)
+    assert (beat >> 120) & 0xF == 0
+    assert (beat >> 112) & 0xFF == 0x5A
+    assert (trailer_beat(0, 0, 0, 0, 0, 0, full_refusals=256) >> 112) & 0xFFF == 0xFF
     decoded = decode_beat(beat)
     assert decoded == {
         "kind": "trailer",
+        "full_refusals": 0x5A,
         "records": 0x123,
         "accepted": 0x89ABCDEF,
         "dropped": 0xFFFFFF,
@@ -387,12 +517,25 @@ def test_case_intent(case):
     purpose, stimulus, exported, tiles = make_cases.build(case)
     print(f"{case.__name__}: {len(stimulus.beats)} beats in, {len(exported)} beats out")
 
-    # the bench waits for quiescence after every unmarked beat, and holds at most 32,768 beats
+    # The bench waits for quiescence after every unmarked beat, which takes an analysis no case can avoid and at
+    # most 300 others. It holds at most 32,768 beats.
     waits = sum(1 for beat in stimulus.beats if not beat & make_cases.FLAG_STREAM)
-    assert waits <= 300
+    analyses = sum(record["analyzed"] for tile in tiles for record in tile["records"])
+    assert waits - analyses <= 300
     assert len(stimulus.beats) <= 32768
 
 
+# Overlap and reset marks need bits 63 to 61 to read 010 and 001, which no beat of a release 1.0 case does.
+def test_release_cases_have_no_new_marks():
+    for case in make_cases.CASES:
+        if case in make_cases.CASES_1_1:
+            continue
+        _, stimulus, _, _ = make_cases.build(case)
+        assert not any(make_cases.overlaps(beat) or make_cases.resets(beat) for beat in stimulus.beats)
+    assert make_cases.overlaps(make_cases.FLAG_OVERLAP | FLAG_LAST)
+    assert not make_cases.overlaps(make_cases.MARKS) and not make_cases.resets(make_cases.MARKS)
+
+
 # A streamed beat must start no analysis, and the mark must not change the export.
 @pytest.mark.parametrize("case", [case for case in make_cases.CASES if case()[1].stream], ids=lambda case: case.__name__)
 def test_stream_marks(case):
@@ -402,7 +545,7 @@ def test_stream_marks(case):
     plain = []
     for beat in stimulus.beats:
         analyses = model.splits + model.refusals
-        plain += model.send(beat & ~make_cases.FLAG_STREAM)
+        plain += make_cases.play(model, stimulus.config, [beat & ~make_cases.FLAG_STREAM])
         if beat & make_cases.FLAG_STREAM:
             assert not beat & FLAG_LAST
             assert model.splits + model.refusals == analyses
