# Third matching engine tests

import random

import pytest

from .engine import load_window
from .layout import CHECKS, NODE_EDGES
from .profile_steps import collect_windows
from .revised_engine import RevisedEngine
from .test_model import DEFAULT_WEIGHTS, history
from .third_engine import ThirdEngine, decode_window_third

UNCAPPED = 20000


def decode(words, weights=DEFAULT_WEIGHTS, step_limit=600, peel_reserve=64):
    return decode_window_third(0, 1, 16, words, weights, 0, step_limit, peel_reserve)


def run(engine_class, record, weights=None, step_limit=600, lifted=False, **options):
    weights = record.weights if weights is None else weights
    if lifted:
        defects, edges, overrun = load_window(record.words, record.carry_in, UNCAPPED, UNCAPPED, True)
    else:
        defects, edges, overrun = load_window(record.words, record.carry_in, unique_edges=True)
    engine = engine_class(record.early_rows, weights, step_limit, record.peel_reserve)
    for name, value in options.items():
        setattr(engine, name, value)
    if lifted:
        engine.member_limit = UNCAPPED
    engine.overrun = overrun
    engine.run(defects, edges)
    return engine


def corrections(engine):
    return engine.x_flips, engine.z_flips, engine.next_carry


# List words that the row-grouped defect list adds to the start
def extra_words(record, lifted=False):
    limits = (UNCAPPED, UNCAPPED) if lifted else ()
    defects, _, _ = load_window(record.words, record.carry_in, *limits, unique_edges=True)
    rows = {}
    for node in defects:
        rows[node // CHECKS] = rows.get(node // CHECKS, 0) + 1
    return sum(-(-count // 8) for count in rows.values()) - -(-len(defects) // 8)


def random_weights(rng, low, high):
    return tuple(sum(rng.randint(low, high) << (4 * i) for i in range(16)) for _ in range(16))


def test_quiet_window():
    result = decode(history({}))
    assert (result.steps, result.members, result.overrun) == (3, 0, False)


def test_measurement_error_steps():
    row, check = 3, 5
    first = CHECKS * row + check
    result = decode(history({row: 1 << check}))

    # The defects sit in two rows, so two list words; at radius 1 only the time edge to the second one is read
    revised = 3 + 1 + (len(NODE_EDGES[first]) + 2) + 1 + 1 + 3
    expected = 4 + 1 + (1 + 2) + 1 + 1 + 3
    assert (result.steps, result.members, result.overrun) == (expected, 2, False)
    assert expected < revised
    assert result.beats[1][0] == 0 and result.beats[2][0] == 0


def test_quiet_visits_overlap():
    # Two defects two rows apart, with one weight of 1 so that every edge is read
    weights = list(DEFAULT_WEIGHTS)
    weights[15] = weights[15] & ~0xF | 1
    words = history({3: 1 << 5, 4: 1 << 5})
    defects, edges, _ = load_window(words, 0, unique_edges=True)
    revised = RevisedEngine(0, weights, 600, 64)
    revised.run(defects, edges)
    third = ThirdEngine(0, weights, 600, 64)
    third.run(defects, edges)

    # The first iteration reads both members without an event, so the second visit starts two steps early
    assert third.counts["overlapped"] == 1
    assert revised.steps - third.steps == 2 * third.counts["overlapped"] - 1
    assert corrections(revised) == corrections(third)


@pytest.mark.parametrize("leakage", [0.001, 0.0])
def test_corrections_match_revised_engine(leakage):
    finished = 0
    records = collect_windows(120, 29, leakage)
    print(f"decoding {len(records)} windows at {leakage:.1%} leakage on both engines")
    for record in records:
        revised = run(RevisedEngine, record)
        third = run(ThirdEngine, record)

        # Same beats whenever neither overruns
        if not revised.overrun and not third.overrun:
            finished += 1
            assert corrections(revised) == corrections(third)
            assert third.steps <= revised.steps + extra_words(record)

        # Same corrections and members with every limit lifted
        revised = run(RevisedEngine, record, step_limit=UNCAPPED, lifted=True)
        third = run(ThirdEngine, record, step_limit=UNCAPPED, lifted=True)
        assert corrections(revised) == corrections(third)
        assert revised.member_count() == third.member_count()
        assert third.steps <= revised.steps + extra_words(record, lifted=True)
    assert finished >= 80


def test_overlap_saves_two_steps_a_held_choice():
    for record in collect_windows(60, 31, 0.001):
        revised = run(RevisedEngine, record, step_limit=UNCAPPED, lifted=True)
        third = run(ThirdEngine, record, step_limit=UNCAPPED, lifted=True, occupancy_skip=False)
        assert revised.steps - third.steps == 2 * third.counts["overlapped"]


def test_event_driven_radius_step():
    words = history({3: 1 << 5})
    defects, edges, _ = load_window(words, 0, unique_edges=True)
    weights = [0x6666666666666666] * 16
    revised = RevisedEngine(0, weights, 600, 64)
    revised.run(defects, edges)

    # Radius 1 leaves a deficit of 2 on the time edge, so the second radius step adds 2
    plain = ThirdEngine(0, weights, 600, 64)
    plain.run(defects, edges)
    third = ThirdEngine(0, weights, 600, 64)
    third.skip_iterations = True
    third.run(defects, edges)
    assert (plain.counts["iterations"], third.counts["iterations"], third.counts["jumps"]) == (3, 2, 1)
    assert third.radius == [3, 3]
    assert corrections(revised) == corrections(plain) == corrections(third)
    assert third.steps < plain.steps < revised.steps


def test_other_weights_match():
    rng = random.Random(7)
    records = collect_windows(60, 37, 0.001)
    print(f"decoding {len(records)} windows at random weights 1 to 8")
    for record in records:
        weights = random_weights(rng, 1, 8)
        revised = run(RevisedEngine, record, weights, step_limit=UNCAPPED, lifted=True)
        for options in ({}, {"skip_iterations": True}, {"skip_iterations": True, "overlap_visits": False,
                                                         "occupancy_skip": False}):
            third = run(ThirdEngine, record, weights, step_limit=UNCAPPED, lifted=True, **options)
            assert corrections(revised) == corrections(third)
            assert third.steps <= revised.steps + extra_words(record, lifted=True)

        # Lower the step limit so that both engines end windows at the guard
        revised = run(RevisedEngine, record, weights, step_limit=300)
        third = run(ThirdEngine, record, weights, step_limit=300, skip_iterations=True)
        if not revised.overrun and not third.overrun:
            assert corrections(revised) == corrections(third)


def test_growth_guard_bound():
    for record in collect_windows(200, 41, 0.001):
        third = run(ThirdEngine, record)
        assert third.growth_steps <= 600 - 64 + 72
        assert third.steps <= 611
