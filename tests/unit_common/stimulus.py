# Unit bench stimulus and expected export from the reference model

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from omb_model import CONFIG_RESET, COORD_BITS, MapBuilder, parse_export, point_beat, quantize  # noqa: E402

VALID_MODES = {"back_to_back": 0, "gaps": 1, "alternate": 2, "bursts": 3}
READY_MODES = {"high": 0, "alternate": 1, "stalls": 2, "random": 3, "sparse": 4, "sweep": 5, "wait_valid": 6}


class CountingBuilder(MapBuilder):
    def __init__(self):
        super().__init__()
        self.analyses = 0

    def _analyze(self, node):
        self.analyses += 1
        return super()._analyze(node)


def cube(path):
    origin = [0, 0, 0]
    for level, child in enumerate(path, start=1):
        side = 1 << (COORD_BITS - level)
        for axis in range(3):
            origin[axis] += side * ((child >> axis) & 1)
    return origin, 1 << (COORD_BITS - len(path))


class Session:
    """Bench commands, and the packets that the model exports for them"""

    def __init__(self, title, seed):
        self.title = title
        self.rng = random.Random(seed)
        self.model = CountingBuilder()
        self.staged = CONFIG_RESET
        self.commands = []
        self.packets = []
        self.held_cuts = set()
        self.ready_mode = "high"
        self.beats = 0
        self.quiet_waits = 0

    # write the staging registers, commit and wait for COMMIT [0]
    def configure(self, config):
        self.staged = config
        self.model.commit(config)
        self.commands.append("cfg " + " ".join("%x" % word for word in config.words()))

    def valid(self, mode):
        self.commands.append("valid %d" % VALID_MODES[mode])

    # set the ex_ready pattern of the packets exported from now on
    def ready(self, mode):
        self.ready_mode = mode

    # A beat whose point starts an analysis is followed by a wait for the quiescent status, so that the
    # analysis and its split are done before the next beat, as in the model. A beat that ends a tile is marked
    # end, and one that the block discards between tiles is marked discard when the caller says that no reset
    # can have left it inside a tile.
    def beat(self, beat, wait_analysis=True, between_tiles=False):
        before = self.model.analyses
        in_tile = self.model.in_tile
        exported = self.model.send(beat)
        self.beats += 1
        mark = ""
        if exported:
            mark = " end"
        elif between_tiles:
            assert not in_tile and not self.model.in_tile
            mark = " discard"
        self.commands.append("beat %016x%s" % (beat, mark))
        if exported:
            self.packets.append([READY_MODES[self.ready_mode], -1, exported])
        elif wait_analysis and self.model.analyses != before:
            self.quiet()
        return exported

    def quiet(self):
        self.commands.append("quiet")
        self.quiet_waits += 1

    # make the raw beat of a quantized point under the set that will apply
    def point(self, point, last=False, first=False):
        config = self.model.pending_config if not self.model.in_tile else self.model.config
        raw = []
        for q, origin in zip(point, (config.origin_x, config.origin_y, config.origin_z)):
            value = origin + (q << config.shift) + self.rng.randrange(1 << config.shift)
            assert -0x8000 <= value <= 0x7FFF
            raw.append(value)
        beat = point_beat(*raw, last=last, first=first)
        assert quantize(config, *[(beat >> shift) & 0xFFFF for shift in (0, 16, 32)]) == tuple(point)
        return beat

    def send_point(self, point, last=False, first=False, wait_analysis=True):
        return self.beat(self.point(point, last, first), wait_analysis)

    # reset the core in a tile
    def core_reset(self):
        self.commands.append("core_reset")
        self.model.core_reset(self.staged)

    # Cut the packet exported last after the given number of beats, by a reset from the export checker. With
    # hold_ready the checker holds ex_ready low from the cut, across the reset and for a while after it.
    def cut_export(self, after, hold_ready=False):
        packet = self.packets[-1]
        assert 0 < after <= len(packet[2]) - 8
        packet[1] = after
        if hold_ready:
            self.held_cuts.add(len(self.packets) - 1)
        self.model.core_reset(self.staged)

    # Reset the core right after the last beat of a tile, so that its packet is cut before or as it starts.
    def reset_after_last(self):
        self.packets[-1][1] = 0
        self.core_reset()

    # Commit a set and reset the core the given number of clk_core cycles into its send.
    def configure_with_reset(self, config, offset):
        self.staged = config
        self.model.commit(config)
        self.model.core_reset(config)
        self.commands.append("cfg_reset %d " % offset + " ".join("%x" % word for word in config.words()))

    def ahb_reset(self):
        self.commands.append("ahb_reset")
        self.staged = CONFIG_RESET
        self.model.commit(CONFIG_RESET)

    def settle(self):
        self.commands.append("settle")

    # write the command list and the expected packets
    def write(self, folder, name, generator):
        folder.mkdir(parents=True, exist_ok=True)
        header = "# Generated by %s from the reference model (model/omb_model.py). Do not edit.\n# %s\n" % (
            generator,
            self.title,
        )
        self.commands.append("end")
        with open(folder / (name + ".stim"), "w") as handle:
            handle.write(header)
            handle.write("\n".join(self.commands) + "\n")
        with open(folder / (name + ".expect"), "w") as handle:
            handle.write(header)
            for index, (mode, cut, beats) in enumerate(self.packets):
                hold = " hold" if index in self.held_cuts else ""
                handle.write("packet %d %d%s\n" % (mode, cut, hold))
                handle.write("".join("%032x\n" % beat for beat in beats))

    def summary(self):
        records = sum((len(beats) - 1) // 4 for _, _, beats in self.packets)
        beats_out = sum(len(beats) for _, _, beats in self.packets)
        return "%d beats in, %d packets, %d records, %d beats out, %d quiescent waits" % (
            self.beats,
            len(self.packets),
            records,
            beats_out,
            self.quiet_waits,
        )


def tiles_of(session):
    return [parse_export(beats)[0] for _, _, beats in session.packets]

