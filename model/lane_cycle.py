# Cycle model of the descent lanes

import argparse
import random
from dataclasses import dataclass, field

SLOTS = 4
PORTS = 2
BANKS = 8
LEVELS = 8

EMPTY, WAIT, READ, SELECT, HIT = range(5)


class RoundRobin:
    """The per-bank arbiter: the lowest request above the last grant, else the lowest."""

    def __init__(self, width):
        self.width = width
        self.last = None

    def grant(self, requests):
        if not requests:
            return None
        if self.last is not None:
            above = [index for index in requests if index > self.last]
            if above:
                self.last = min(above)
                return self.last
        self.last = min(requests)
        return self.last


@dataclass
class Slot:
    state: int = EMPTY
    octants: tuple = ()
    level: int = 0
    bank: int = 0
    age: int = 0


@dataclass
class Lane:
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    req_slot: list = field(default_factory=lambda: [None] * PORTS)
    req_bank: list = field(default_factory=lambda: [0] * PORTS)
    room: bool = True
    hit_valid: bool = False


def pick_offers(waiting, banks, ages):
    """The oldest waiting slot, then the oldest waiting slot on another bank."""
    first = min(waiting, key=lambda index: ages[index], default=None)
    others = [index for index in waiting if index != first and banks[index] != banks[first]]
    second = min(others, key=lambda index: ages[index], default=None)
    return [first, second]


class LaneModel:
    """LANES lanes of four slots, two request ports each, and eight pointer banks.

    Every level is a grant, a read and a select cycle. Each bank grants one of
    its 2 x LANES requesters round-robin. Ingest hands at most one point a cycle
    to a lane whose registered room flag is set, round-robin over the lanes.
    The leaf router is taken as always ready. With ``premux`` the lane forms its
    offers from the points it holds for each of the four grant outcomes, a new
    point fills a port that they leave free, and the push and the grants pick
    one, as the RTL does. Without it the grants and the push are decoded first.
    """

    def __init__(self, lanes, points, premux=True):
        self.lanes = [Lane() for _ in range(lanes)]
        self.banks = [RoundRobin(PORTS * lanes) for _ in range(BANKS)]
        self.ingest = RoundRobin(lanes)
        self.points = iter(points)
        self.head = next(self.points, None)
        self.premux = premux
        self.cycle = 0
        self.taken = 0
        self.hits = 0
        self.age = 0
        self.trace = []

    def arbitrate(self):
        requests = [[] for _ in range(BANKS)]
        for lane_index, lane in enumerate(self.lanes):
            for port in range(PORTS):
                if lane.req_slot[port] is not None:
                    requests[lane.req_bank[port]].append(PORTS * lane_index + port)
        granted = set()
        for bank, arbiter in enumerate(self.banks):
            winner = arbiter.grant(requests[bank])
            if winner is not None:
                granted.add(winner)
        return granted

    def step(self):
        grants = self.arbitrate()
        rooms = [index for index, lane in enumerate(self.lanes) if lane.room]
        target = self.ingest.grant(rooms) if self.head is not None else None
        events = []
        for lane_index, lane in enumerate(self.lanes):
            port_grant = [PORTS * lane_index + port in grants for port in range(PORTS)]
            events.append(self.step_lane(lane, port_grant, lane_index == target))
        if target is not None:
            self.taken += 1
            self.head = next(self.points, None)
        self.trace.append(tuple(events))
        self.cycle += 1

    def step_lane(self, lane, port_grant, push):
        slots = lane.slots

        # place a pushed point in the lowest free slot, as the youngest
        free_slot = next((index for index, slot in enumerate(slots) if slot.state == EMPTY), None)
        push_slot = free_slot if push else None

        descend = [slot.state == SELECT and slot.level < LEVELS - 1 for slot in slots]
        leaf = [slot.state == SELECT and slot.level == LEVELS - 1 for slot in slots]
        granted = [False] * SLOTS
        for port in range(PORTS):
            if port_grant[port]:
                granted[lane.req_slot[port]] = True

        # next bank of each slot
        banks = []
        for index, slot in enumerate(slots):
            if index == free_slot and self.head is not None:
                banks.append(self.head[0])
            elif descend[index]:
                banks.append(slot.octants[slot.level + 1])
            else:
                banks.append(slot.bank)
        ages = [slot.age for slot in slots]
        if push_slot is not None:
            ages[push_slot] = self.age + 1

        # offers, either picked by the grants or formed from them
        staying = [
            (slot.state == WAIT and index not in lane.req_slot) or descend[index] or index == push_slot
            for index, slot in enumerate(slots)
        ]
        if self.premux:
            outcomes = {}
            for outcome in range(1 << PORTS):
                waiting = [index for index in range(SLOTS) if staying[index] and index != push_slot]
                for port in range(PORTS):
                    offered = lane.req_slot[port]
                    if offered is not None and not (outcome >> port) & 1:
                        waiting.append(offered)
                held = pick_offers(waiting, banks, ages)
                pushed = list(held)
                if free_slot is not None and held[0] is None:
                    pushed[0] = free_slot
                elif free_slot is not None and held[1] is None and banks[free_slot] != banks[held[0]]:
                    pushed[1] = free_slot
                outcomes[outcome] = (held, pushed)
            held, pushed = outcomes[sum(int(port_grant[port]) << port for port in range(PORTS))]
            offers = pushed if push_slot is not None else held
        else:
            waiting = [
                index for index, slot in enumerate(slots)
                if (slot.state == WAIT and not granted[index]) or descend[index] or index == push_slot
            ]
            offers = pick_offers(waiting, banks, ages)

        # oldest leaf to the hit register, which the router always takes
        leaving = [slot.state == HIT or leaf[index] for index, slot in enumerate(slots)]
        hit_pick = min((index for index in range(SLOTS) if leaving[index]), key=lambda index: ages[index], default=None)

        # advance the slots
        for index, slot in enumerate(slots):
            if index == push_slot:
                slot.state = WAIT
                slot.octants = self.head
                slot.level = 0
                slot.age = ages[index]
            elif slot.state == WAIT:
                slot.state = READ if granted[index] else WAIT
            elif slot.state == READ:
                slot.state = SELECT
            elif descend[index]:
                slot.state = WAIT
                slot.level += 1
            elif leaving[index]:
                slot.state = EMPTY if index == hit_pick else HIT
            slot.bank = banks[index]
        if push_slot is not None:
            self.age += 1
        if hit_pick is not None:
            self.hits += 1
        lane.hit_valid = hit_pick is not None
        lane.req_slot = offers
        lane.req_bank = [banks[index] if index is not None else 0 for index in offers]
        lane.room = any(slot.state == EMPTY for slot in slots)
        return tuple(offers), tuple(slot.state for slot in slots)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def random_points(rng, count):
    """Random octants at every level."""
    return [tuple(rng.randrange(BANKS) for _ in range(LEVELS)) for _ in range(count)]


def workload_points(rng, count):
    """Eight level-6 cubes whose octant (r + 3k) mod 8 at level k differs between cubes, taken in turn."""
    points = []
    for index in range(count):
        region = index % 8
        upper = tuple((region + 3 * level) % 8 for level in range(1, 7))
        points.append(upper + (rng.randrange(BANKS), rng.randrange(BANKS)))
    return points


def repeated_points(rng, count, repeats):
    """A level-5 cube whose path repeats octant 3 at the first ``repeats`` levels."""
    upper = [3] * repeats + [(3 + level) % 8 for level in range(1, 6 - repeats)]
    return [tuple(upper) + tuple(rng.randrange(BANKS) for _ in range(LEVELS - 5)) for _ in range(count)]


def measure(lanes, points, warmup=2000, window=20000, premux=True):
    """Points taken per 1,000 cycles over a window after the lanes have filled."""
    model = LaneModel(lanes, points, premux=premux)
    model.run(warmup)
    start = model.taken
    model.run(window)
    return 1000.0 * (model.taken - start) / window


def main():
    parser = argparse.ArgumentParser(description="throughput of the descent lanes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=20000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    total = args.window + 2000
    print(f"{'region':<24}{'lanes':>6}{'per 1,000 cycles':>18}{'per lane':>10}")
    for name, maker in (("random octants", random_points), ("workload", workload_points)):
        for lanes in (4, 5):
            rate = measure(lanes, maker(rng, total), window=args.window)
            print(f"{name:<24}{lanes:>6}{rate:>18.1f}{rate / lanes:>10.1f}")
    for repeats in (2, 3, 5):
        rate = measure(5, repeated_points(rng, total, repeats), window=args.window)
        print(f"{'octant 3 x ' + str(repeats):<24}{5:>6}{rate:>18.1f}{rate / 5:>10.1f}")


if __name__ == "__main__":
    main()
