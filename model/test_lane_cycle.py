# Lane cycle model tests

import random

import pytest

from lane_cycle import (
    LEVELS,
    SLOTS,
    LaneModel,
    measure,
    random_points,
    repeated_points,
    workload_points,
)


def test_level_takes_three_cycles():
    model = LaneModel(1, [tuple(range(LEVELS))])
    while model.hits == 0:
        model.step()
        assert model.cycle < 100
    # push cycle, eight levels of three cycles, then the hit register
    assert model.cycle == 1 + 3 * LEVELS


@pytest.mark.parametrize("lanes", [2, 4, 5])
@pytest.mark.parametrize("maker", [random_points, workload_points])
def test_offers_picked_by_grants_match_a_full_decode(lanes, maker):
    points = maker(random.Random(lanes), 3000)
    picked = LaneModel(lanes, points, premux=True)
    decoded = LaneModel(lanes, points, premux=False)
    for _ in range(4000):
        picked.step()
        decoded.step()
    assert picked.trace == decoded.trace
    assert picked.taken == decoded.taken > 0


def test_workload_meets_the_rating():
    rng = random.Random(7)
    for lanes in (4, 5):
        rate = measure(lanes, workload_points(rng, 12000), window=10000)
        print(f"workload at {lanes} lanes: {rate:.1f} points per 1,000 cycles")
        assert rate >= 125 * lanes


def test_random_octants_stay_under_the_lane_bound():
    rng = random.Random(3)
    rates = {lanes: measure(lanes, random_points(rng, 12000), window=10000) for lanes in (4, 5)}
    for lanes, rate in rates.items():
        print(f"random octants at {lanes} lanes: {rate:.1f} points per 1,000 cycles")
        assert rate <= 1000 * SLOTS * lanes / (3 * LEVELS)
    assert rates[5] > rates[4]


@pytest.mark.parametrize("repeats", [2, 3, 5])
def test_repeated_octant_is_bank_bound(repeats):
    # levels 1 to 5 read one bank per repeat, and levels 6 to 8 spread over the eight banks
    bound = 1000 / (repeats + 3 / 8)
    rate = measure(5, repeated_points(random.Random(repeats), 12000, repeats), window=10000)
    print(f"octant repeated {repeats} times: {rate:.1f} against {bound:.1f}")
    assert rate <= bound * 1.02
