# Revised matching engine tests

import pytest

from .engine import MatchingEngine, load_window
from .layout import BOUNDARY, CHECKS, EDGE_BY_CODE, NODE_EDGES, QUBIT_X_CHECKS, QUBIT_Z_CHECKS, TIME_FORWARD
from .profile_steps import collect_windows
from .revised_engine import RevisedEngine, decode_window_revised
from .test_model import DEFAULT_WEIGHTS, history, syndrome_of


def decode(words, weights=DEFAULT_WEIGHTS, carry=0, step_limit=600, peel_reserve=64, trace=None, early_rows=0):
    return decode_window_revised(0, 1, 16, words, weights, carry, step_limit, peel_reserve, trace, early_rows)


def checks_of(qubit, x_type):
    return QUBIT_X_CHECKS[qubit] if x_type else QUBIT_Z_CHECKS[qubit]


def test_quiet_window():
    result = decode(history({}))
    assert (result.steps, result.members, result.overrun) == (3, 0, False)


def test_measurement_error_steps():
    row, check = 3, 5
    first = CHECKS * row + check
    trace = []
    result = decode(history({row: 1 << check}), trace=trace)

    # One list word and two steps of latency, one iteration in which the first defect's visit judges every edge
    # and joins the second on the last, with two steps of read latency, the join's walk, one peel step, three beats
    expected = 3 + 1 + (len(NODE_EDGES[first]) + 2) + 1 + 1 + 3
    assert (result.steps, result.members, result.overrun, result.carry) == (expected, 2, False, 0)
    assert result.beats[1][0] == 0 and result.beats[2][0] == 0
    assert len(trace) == result.steps


@pytest.mark.parametrize("qubit", [40, 13, 67])
def test_data_error_gives_its_flip(qubit):
    syndrome = syndrome_of(checks_of(qubit, x_type=False))
    result = decode(history({row: syndrome for row in range(3, 16)}))
    assert result.beats[1][0] == 1 << qubit
    assert result.beats[2][0] == 0
    assert not result.overrun


def test_boundary_qubit_flips():
    syndrome = syndrome_of(checks_of(0, x_type=True) + checks_of(71, x_type=True))
    result = decode(history({row: syndrome for row in range(5, 16)}))
    assert result.beats[1][0] == 0
    assert result.beats[2][0] == 1 | 1 << 71
    assert not result.overrun


def test_uncommitted_and_early_rows_give_no_flips():
    syndrome = syndrome_of(checks_of(40, x_type=False))
    assert decode(history({row: syndrome for row in range(9, 16)})).beats[1][0] == 0
    early = history({row: syndrome for row in range(2, 16)})
    assert decode(early, early_rows=7).beats[1][0] == 0
    assert decode(early).beats[1][0] == 1 << 40


def test_carry_crosses_commit_boundary():
    check = 17
    first = decode(history({7: 1 << check}))
    assert first.carry == 1 << check
    second = decode_window_revised(0, 2, 24, history({-1: 1 << check}), DEFAULT_WEIGHTS, first.carry, 600, 64)
    assert (second.steps, second.members, second.carry) == (3, 0, 0)


def test_erased_edge_joins_its_ends():
    syndrome = syndrome_of(checks_of(40, x_type=False))
    words = history({row: syndrome for row in range(3, 16)})
    words[4] |= 1 << (80 + 40)
    result = decode(words, weights=[0xFFFFFFFFFFFFFFFF] * 16)
    assert result.beats[1][0] == 1 << 40
    assert not result.overrun


@pytest.mark.parametrize("step_limit", [6, 8])
def test_step_limit_marks_overrun(step_limit):
    result = decode(history({3: 1 << 5}), step_limit=step_limit, peel_reserve=4)
    assert result.overrun
    assert result.steps <= step_limit + 8
    assert result.beats[0][0] >> 40 & 1 == 1


def test_full_table_ends_growth():
    words = history({row: 1 << 5 for row in range(3, 16)})
    defects, edges, _ = load_window(words, 0, unique_edges=True)
    assert len(defects) == 1
    engine = RevisedEngine(0, DEFAULT_WEIGHTS, 600, 64)
    engine.member_limit = len(defects)
    engine.run(defects, edges)
    assert engine.overrun
    assert engine.member_count() == len(defects)


def toggled_parity(trace):
    parity = {}
    for event in trace:
        if event[0] != "toggle":
            continue
        for node, code in zip(event[1::2], event[2::2]):
            for end in (node, EDGE_BY_CODE[node][code].far):
                if end != BOUNDARY:
                    parity[end] = parity.get(end, 0) ^ 1
    return {node for node, bit in parity.items() if bit}


def first_engine_parity(engine):
    parity = {}
    for index in range(engine.member_count()):
        if not engine.member_defect[index]:
            continue
        member = index
        while engine.member_parent[member] >= 0 or engine.member_parent[member] == -2:
            node = engine.member_node[member]
            for end in (node, EDGE_BY_CODE[node][engine.member_code[member]].far):
                if end != BOUNDARY:
                    parity[end] = parity.get(end, 0) ^ 1
            if engine.member_parent[member] == -2:
                break
            member = engine.member_parent[member]
    return {node for node, bit in parity.items() if bit}


@pytest.mark.parametrize("leakage", [0.001, 0.0])
def test_corrections_explain_every_defect(leakage):
    finished = 0
    for record in collect_windows(60, 23, leakage):
        defects, edges, load_overrun = load_window(record.words, record.carry_in, unique_edges=True)
        trace = []
        engine = RevisedEngine(record.early_rows, record.weights, 600, 64, trace)
        engine.overrun = load_overrun
        engine.run(defects, edges)
        if engine.overrun:
            continue
        finished += 1
        assert toggled_parity(trace) == set(defects)
        assert TIME_FORWARD == 5
    assert finished >= 40


def test_first_engine_trees_explain_every_defect():
    for record in collect_windows(30, 23, 0.0):
        defects, edges, load_overrun = load_window(record.words, record.carry_in)
        engine = MatchingEngine(record.early_rows, record.weights, 600, 64)
        engine.run(defects, edges)
        if not engine.overrun:
            assert first_engine_parity(engine) == set(defects)



def test_time_edges_listed_once():
    words = history({})
    for row in range(16):
        words[row + 1] |= 1 << (161 + 7)
    _, edges, overrun = load_window(words, 0, unique_edges=True)
    assert len(edges) == 16 and not overrun
    _, edges, overrun = load_window(words, 0)
    assert len(edges) == 31
