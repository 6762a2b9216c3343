# Reference model tests

import math

import pytest

from .engine import decode_window, load_window
from .filter_arithmetic import CORRECTION, madd, update_ancilla
from .halley_model import HalleyModel
from .layout import (
    CHECK_PLAQUETTE,
    CHECK_QUBITS,
    CHECKS,
    DATA_QUBITS,
    QUBIT_X_CHECKS,
    QUBIT_Z_CHECKS,
    SPACE_CODE,
    X_CHECKS,
)

DEFAULT_WEIGHTS = [0x2222222222222222] * 16
RESET_TRANS = (0, 442, 147, 7)


def history(rounds):
    """Build the 17 history words of a window from {row: syndrome}, row -1 being the round before it."""
    words = [0] * 17
    for row, syndrome in rounds.items():
        words[row + 1] = syndrome | 1 << 241
    return words


def checks_of(qubit, x_type):
    return QUBIT_X_CHECKS[qubit] if x_type else QUBIT_Z_CHECKS[qubit]


def syndrome_of(checks):
    return sum(1 << c for c in checks)


def beats_of(patch, syndrome, leakage_llr=64):
    field = (leakage_llr & 0xFF) << 8
    beats = []
    for k in range(20):
        data = 0
        for m in range(4):
            check = 4 * k + m
            sigma = -64 if syndrome >> check & 1 else 64
            data |= (field | (sigma & 0xFF)) << (16 * m)
        beats.append((patch, data, k == 19))
    return beats


def running_model():
    model = HalleyModel()
    model.write(0x0001, 1)
    return model


# Filter arithmetic

def test_correction_table():
    for i, entry in enumerate(CORRECTION):
        assert entry == round(256 * math.log(1 + math.exp(-(i + 0.5) / 2)))


@pytest.mark.parametrize(
    "a, b, expected",
    [
        (0, 787, 0),
        (442, 647, 440),
        (100, 100, 63),
        (100, 140, 75),
        (100, 230, 94),
        (8190, 8190, 4095),
        (10, 50, 0),
    ],
)
def test_madd_by_hand(a, b, expected):
    assert madd(a, b) == expected
    assert madd(b, a) == expected


def test_ancilla_update_from_prior():
    assert update_ancilla(0, 640, 0, RESET_TRANS, 64) == (0, 440, 0)
    assert update_ancilla(0, 640, 20, RESET_TRANS, 64) == (0, 520, 0)
    assert update_ancilla(0, 640, -128, RESET_TRANS, 64) == (72, 0, 1)


# Layout

def test_check_counts():
    assert len(CHECK_QUBITS) == CHECKS == 80
    assert X_CHECKS == 40
    assert [len(q) for q in CHECK_QUBITS].count(4) == 64
    assert [len(q) for q in CHECK_QUBITS].count(2) == 16
    assert CHECK_PLAQUETTE[0] == (-1, 1) and CHECK_QUBITS[0] == (1, 2)
    assert CHECK_PLAQUETTE[40] == (0, -1) and CHECK_QUBITS[40] == (0, 9)
    for c in range(CHECKS):
        a, b = CHECK_PLAQUETTE[c]
        assert ((a + b) % 2 == 0) == (c < X_CHECKS)


def test_checks_per_qubit():
    for q in range(DATA_QUBITS):
        assert len(QUBIT_X_CHECKS[q]) in (1, 2)
        assert len(QUBIT_Z_CHECKS[q]) in (1, 2)
        for c in QUBIT_X_CHECKS[q] + QUBIT_Z_CHECKS[q]:
            assert CHECK_QUBITS[c][SPACE_CODE[c][q]] == q


# Matching engine

def test_quiet_window():
    result = decode_window(0, 0, 23, history({}), DEFAULT_WEIGHTS, 0, 600, 64)
    assert result.steps == 3
    assert [beat for beat, _ in result.beats] == [8 << 24, 0, 0]
    assert [last for _, last in result.beats] == [False, False, True]


def test_measurement_error_gives_no_flips():
    words = history({8: 1 << 5})
    trace = []
    result = decode_window(2, 3, 31, words, DEFAULT_WEIGHTS, 0, 600, 64, trace)
    assert result.beats[0][0] == 2 | 3 << 8 | 16 << 24
    assert result.beats[1][0] == 0 and result.beats[2][0] == 0
    assert (result.steps, result.members, result.overrun, result.carry) == (28, 2, False, 0)
    assert len(trace) == result.steps


@pytest.mark.parametrize("qubit", [40, 13, 67])
def test_data_error_gives_its_flip(qubit):
    syndrome = syndrome_of(checks_of(qubit, x_type=False))
    words = history({row: syndrome for row in range(3, 16)})
    result = decode_window(0, 1, 16, words, DEFAULT_WEIGHTS, 0, 600, 64)
    assert result.beats[1][0] == 1 << qubit
    assert result.beats[2][0] == 0
    assert not result.overrun


def test_boundary_qubit_flips():
    assert len(QUBIT_X_CHECKS[0]) == 1 and len(QUBIT_X_CHECKS[71]) == 1
    syndrome = syndrome_of(checks_of(0, x_type=True) + checks_of(71, x_type=True))
    words = history({row: syndrome for row in range(5, 16)})
    result = decode_window(0, 1, 16, words, DEFAULT_WEIGHTS, 0, 600, 64)
    assert result.beats[1][0] == 0
    assert result.beats[2][0] == 1 | 1 << 71
    assert not result.overrun


def test_uncommitted_and_early_rows_give_no_flips():
    syndrome = syndrome_of(checks_of(40, x_type=False))
    late = history({row: syndrome for row in range(9, 16)})
    assert decode_window(0, 2, 24, late, DEFAULT_WEIGHTS, 0, 600, 64).beats[1][0] == 0
    early = history({row: syndrome for row in range(2, 16)})
    assert decode_window(0, 0, 8, early, DEFAULT_WEIGHTS, 0, 600, 64, early_rows=7).beats[1][0] == 0
    assert decode_window(0, 0, 8, early, DEFAULT_WEIGHTS, 0, 600, 64).beats[1][0] == 1 << 40


@pytest.mark.parametrize("time_weight", [2, 1])
def test_carry_crosses_commit_boundary(time_weight):
    check = 17
    weights = list(DEFAULT_WEIGHTS)
    index = 162 + check
    weights[index >> 4] &= ~(0xF << (4 * (index & 15)))
    weights[index >> 4] |= time_weight << (4 * (index & 15))
    first = decode_window(0, 1, 16, history({7: 1 << check}), weights, 0, 600, 64)
    assert first.carry == 1 << check
    assert first.beats[1][0] == 0 and first.beats[2][0] == 0

    # Shift the window by eight rounds so that the faulty round is the one before it
    following = history({-1: 1 << check})
    assert len(load_window(following, 0)[0]) == 1
    second = decode_window(0, 2, 24, following, weights, first.carry, 600, 64)
    assert (second.steps, second.members, second.carry) == (3, 0, 0)


def test_overrun_with_small_step_limit():
    words = history({8: 1 << 5})
    result = decode_window(0, 0, 31, words, DEFAULT_WEIGHTS, 0, 20, 4)
    assert result.overrun
    assert result.steps == 24
    assert result.beats[0][0] >> 40 & 1 == 1


@pytest.mark.parametrize(
    "step_limit, peel_reserve, overrun, steps",
    [(27, 0, False, 28), (26, 0, True, 27), (26, 2, True, 26)],
)
def test_step_limit_bound(step_limit, peel_reserve, overrun, steps):
    result = decode_window(0, 0, 31, history({8: 1 << 5}), DEFAULT_WEIGHTS, 0, step_limit, peel_reserve)
    assert (result.overrun, result.steps) == (overrun, steps)


def test_erased_edge_joins_its_ends():
    syndrome = syndrome_of(checks_of(40, x_type=False))
    words = history({row: syndrome for row in range(3, 16)})
    words[4] |= 1 << (80 + 40)
    defects, edges, overrun = load_window(words, 0)
    assert len(defects) == 2 and len(edges) == 2 and not overrun
    result = decode_window(0, 1, 16, words, [0xFFFFFFFFFFFFFFFF] * 16, 0, 600, 64)
    assert result.beats[1][0] == 1 << 40
    assert (result.steps, result.members, result.overrun) == (21, 4, False)


# Block model

def test_register_reset_values():
    model = HalleyModel()
    assert model.read(0x0000) == 0x48440001
    assert model.read(0x0002) == 1 << 8
    assert [model.read(0x0010 + i) for i in range(4)] == [0, 442, 147, 7]
    assert model.read(0x0014) == 64 and model.read(0x0015) == 64
    assert model.read(0x0016) == 600 and model.read(0x0017) == 64
    assert model.read(0x0018) == 192 << 16 and model.read(0x001C) == 320
    assert model.read(0x1000) == 0x22222222 and model.read(0x117F) == 0x22222222
    assert model.read(0x1180) == 0 and model.read(0x000C) == 0
    assert model.read(0x0008) is None


def test_register_masks_and_weight_halves():
    model = HalleyModel()
    model.write(0x0016, 0xFFFFFFFF)
    model.write(0x001A, 0xFFFFFFFF)
    model.write(0x0000, 5)
    assert model.read(0x0016) == 0x3FF
    assert model.read(0x001A) == 0x0FFF0FFF
    assert model.read(0x0000) == 0x48440001

    model.write(0x1000 + 2 * 17, 0x11111111)
    assert model.read(0x1000 + 2 * 17) == 0x22222222
    model.write(0x1000 + 2 * 17 + 1, 0x33333333)
    assert model.weights[17] == 0x3333333311111111
    assert model.read(0x1000 + 2 * 17) == 0x11111111

    model.reset_core()
    assert model.weights[17] == 0x2222222222222222
    assert model.read(0x0001) == 0


def test_block_single_data_error():
    qubit = 31
    model = running_model()
    syndrome = syndrome_of(checks_of(qubit, x_type=False))
    for round_number in range(25):
        for patch in range(12):
            flipped = patch == 0 and round_number >= 5
            for beat in beats_of(patch, syndrome if flipped else 0):
                model.beat(*beat)

    patch_zero = [r for r in model.window_log if r.patch == 0]
    assert [r.round for r in patch_zero] == [8, 16, 24]
    assert [r.beats[1][0] for r in patch_zero] == [0, 1 << qubit, 0]
    assert all(r.beats[1][0] == 0 and r.beats[2][0] == 0 for r in model.window_log if r.patch != 0)
    assert model.read(0x0006) == len(model.windows) == 26
    assert model.read(0x0003) == 0


def test_framing_early_last():
    model = running_model()
    for beat in beats_of(0, 0) + beats_of(1, 0) + beats_of(2, 0):
        model.beat(*beat)
    early = beats_of(3, 0xF)[:11]
    early[10] = (3, early[10][1], True)
    for beat in early + beats_of(4, 0):
        model.beat(*beat)

    assert model.read(0x0003) == 1
    assert model.read(0x0002) & 0x4
    assert model.history_word(3, 0) == 0
    assert model.history_word(4, 0) >> 241 & 1
    assert model.round[3] == 1 and model.round[4] == 1 and model.expected_patch == 5

    model.write(0x0002, 0x4)
    assert not model.read(0x0002) & 0x4


def test_framing_extra_beat_and_missing_last():
    model = running_model()
    for beat in beats_of(0, 0):
        model.beat(*beat)
    model.beat(0, 0, False)
    assert model.read(0x0003) == 1 and model.expected_patch == 1 and model.expected_beat == 0

    missing = beats_of(1, 0)
    missing[19] = (1, missing[19][1], False)
    for beat in missing + beats_of(1, 0)[:5] + [(7, 0, True)]:
        model.beat(*beat)
    assert model.read(0x0003) == 2
    assert model.round[1] == 1 and not model.history_word(1, 0) >> 241 & 1
    assert model.expected_patch == 2 and model.expected_beat == 0


def test_synchronizes_on_patch_zero():
    model = running_model()
    for beat in beats_of(5, 0)[:3] + beats_of(0, 0)[:2]:
        model.beat(*beat)
    assert model.state == "sync"
    model.beat(5, 0, True)
    for beat in beats_of(0, 0):
        model.beat(*beat)
    assert model.round[0] == 1 and model.read(0x0003) == 0


def test_run_clear_stops_after_last_beat():
    model = running_model()
    beats = beats_of(0, 0)
    for beat in beats[:10]:
        model.beat(*beat)
    model.write(0x0001, 0)
    assert model.read(0x0002) & 0x200
    for beat in beats[10:]:
        model.beat(*beat)
    assert not model.read(0x0002) & 0x200
    with pytest.raises(RuntimeError):
        model.beat(1, 0, False)


def test_framing_skipped_patches_and_bad_tag():
    model = running_model()
    for beat in beats_of(0, 0) + beats_of(1, 0) + beats_of(2, 0)[:5]:
        model.beat(*beat)
    model.beat(5, 0, False)
    assert [model.round[p] for p in range(7)] == [1, 1, 1, 1, 1, 1, 0]
    assert model.state == "discard"
    model.beat(5, 0, True)
    assert model.expected_patch == 6 and model.state == "accept"

    model.beat(13, 0, True)
    assert model.round[6] == 1 and model.expected_patch == 7
    assert model.read(0x0003) == 2


def test_drop_window_clears_carry():
    check = 9
    early_check = 30
    model = running_model()
    for round_number in range(25):
        for patch in range(12):
            syndrome = 0
            if patch == 0 and round_number == 0:
                syndrome = 1 << early_check
            if patch == 0 and round_number == 8:
                syndrome = 1 << check
            for beat in beats_of(patch, syndrome):
                model.beat(*beat)

    patch_zero = [r for r in model.window_log if r.patch == 0]
    assert patch_zero[0].result.carry == 1 << early_check
    assert patch_zero[1].carry_in == 1 << early_check
    assert patch_zero[1].result.carry == 1 << check
    assert patch_zero[2].result.steps == 3

    model.drop_window(0, 1)
    assert model.windows[patch_zero[1].position][0][0] >> 41 & 1
    assert model.windows[patch_zero[1].position][1][0] == 0
    assert patch_zero[2].carry_in == 0 and patch_zero[2].result.steps > 3
    assert model.read(0x0004) == 1 and model.read(0x0002) & 0x2
    assert model.read(0x0006) == 26


def test_lost_window_uses_up_its_sequence_number():
    check = 9
    model = running_model()
    for round_number in range(25):
        for patch in range(12):
            syndrome = 1 << check if patch == 0 and round_number == 8 else 0
            for beat in beats_of(patch, syndrome):
                model.beat(*beat)

    patch_zero = [r for r in model.window_log if r.patch == 0]
    assert patch_zero[1].result.carry == 1 << check
    model.drop_window(0, 1, lost=True)
    assert model.windows[patch_zero[1].position] is None
    assert patch_zero[2].seq == 2 and patch_zero[2].carry_in == 0
    assert model.windows[patch_zero[2].position][0][0] >> 8 & 0xFFFF == 2
    assert model.read(0x0004) == 1 and model.read(0x0002) & 0x2
    assert model.read(0x0006) == 25


def wrap_rounds(start, rounds):
    """Run a quiet stream with one data error a round from the given round number and return the windows."""
    model = running_model()
    model.set_round_numbers(start)
    for round_number in range(rounds):
        for patch in range(12):
            syndrome = 0
            if round_number % 3 == patch % 3:
                qubit = (7 * round_number + patch) % DATA_QUBITS
                syndrome = syndrome_of(checks_of(qubit, x_type=round_number % 2 == 0))
            for beat in beats_of(patch, syndrome):
                model.beat(*beat)
    return model


@pytest.mark.parametrize("start", [65520, 65528])
def test_windows_cross_the_round_wrap(start):
    rounds = 40
    plain = wrap_rounds(0, rounds)
    wrapped = wrap_rounds(start, rounds)

    # Expect a window every eight rounds of each patch, the first one after eight closes
    for patch in range(12):
        records = [r for r in wrapped.window_log if r.patch == patch]
        closes = [(r.round - start) & 0xFFFF for r in records]
        assert closes[0] >= 8 and closes[0] - 8 < 8
        assert all(later - earlier == 8 for earlier, later in zip(closes, closes[1:]))
        assert [r.seq for r in records] == list(range(len(records)))
        assert [r.early_rows for r in records] == [15 - closes[0]] + [0] * (len(records) - 1)
        assert any(r.round < 16 for r in records)

    # Expect the windows of a run from round 0, apart from the first committed round
    assert len(plain.windows) == len(wrapped.windows)
    for ours, theirs in zip(plain.windows, wrapped.windows):
        assert ours[1:] == theirs[1:]
        assert ours[0][0] & ~(0xFFFF << 24) == theirs[0][0] & ~(0xFFFF << 24)
        assert (ours[0][0] >> 24) + start & 0xFFFF == theirs[0][0] >> 24 & 0xFFFF
    assert any(w[1][0] or w[2][0] for w in wrapped.windows)
