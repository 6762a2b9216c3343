# Halley-DEC block model

from .engine import (
    ANCILLA_FLAG_SHIFT,
    DATA_FLAG_SHIFT,
    VALID_BIT,
    WindowResult,
    dropped_window,
    load_window,
)
from .filter_arithmetic import (
    PRIOR_L0,
    PRIOR_L1,
    result_word,
    signed_byte,
    update_ancilla,
    update_data,
)
from .layout import (
    CHECKS,
    DATA_QUBITS,
    PATCHES,
    QUBIT_CHECK_MASK,
    WEIGHT_WORDS,
)
from .revised_engine import decode_window_revised

# The block decodes its windows with the revised engine, and users of the block's decoder get the same one
decode_window = decode_window_revised

__all__ = [
    "HalleyModel",
    "WindowRecord",
    "WindowResult",
    "decode_window",
    "dropped_window",
    "load_window",
]

# Register addresses
ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
FRAMING_COUNT = 0x0003
DROP_COUNT = 0x0004
OVERRUN_COUNT = 0x0005
WINDOW_COUNT = 0x0006
UPDATE_SIGNATURE = 0x0007
ROUND_UPDATE_MAX = 0x0008
WINDOW_CYCLES_MAX = 0x0009
WINDOW_WAIT_MAX = 0x000A
ANCILLA_LATENCY_MAX = 0x000B
TRANS_00 = 0x0010
THRESHOLD_ANCILLA = 0x0014
THRESHOLD_DATA = 0x0015
STEP_LIMIT = 0x0016
PEEL_RESERVE = 0x0017
DATA_EVIDENCE = 0x0018
WEIGHT_BASE = 0x1000

PERFORMANCE_REGISTERS = range(ROUND_UPDATE_MAX, ANCILLA_LATENCY_MAX + 1)
ID_VALUE = 0x48440001

# Reset values
RESET_TRANS = (0, 442, 147, 7)
RESET_THRESHOLD = 64
RESET_STEP_LIMIT = 600
RESET_PEEL_RESERVE = 64
RESET_DATA_EVIDENCE = ((0, 192), (0, 64), (64, 0), (192, 0), (320, 0))
RESET_WEIGHT_WORD = 0x2222222222222222

COUNT_MAX = 0xFFFF
FIELD_12 = 0xFFF
FIELD_10 = 0x3FF

BEATS_PER_PATCH = 20
ANCILLAS_PER_BEAT = 4
HISTORY_SLOTS = 21
WINDOW_WORDS = 17
ROUND_MASK = 0xFFFF
SEQUENCE_MASK = 0xFFFF
WINDOW_ROUNDS = 8

# Round offset at which each patch closes its windows
WINDOW_OFFSET = (0, 2, 4, 6, 1, 3, 0, 2, 4, 6, 5, 7)

ANCILLAS = PATCHES * CHECKS
DATA_TOTAL = PATCHES * DATA_QUBITS
PRIOR_WORD = result_word(PRIOR_L0, PRIOR_L1, 0)

# Ingress states
SYNC = "sync"
ACCEPT = "accept"
DISCARD = "discard"


class WindowRecord:
    def __init__(self, patch, seq, round_number, early_rows, words, weights, step_limit, peel_reserve):
        self.patch = patch
        self.seq = seq
        self.round = round_number
        self.early_rows = early_rows
        self.words = words
        self.weights = weights
        self.step_limit = step_limit
        self.peel_reserve = peel_reserve
        self.carry_in = 0
        self.dropped = False
        self.lost = False
        self.result = None
        self.position = None

    @property
    def overrun(self):
        return self.result is not None and self.result.overrun

    @property
    def beats(self):
        if self.lost:
            return None
        if self.dropped:
            return dropped_window(self.patch, self.seq, self.round)
        return self.result.beats


class HalleyModel:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.windows = []
        self.window_log = []
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.run = 0
        self.running = False
        self.state = SYNC
        self.first_beat = False
        self.previous_last = False
        self.expected_patch = 0
        self.expected_beat = 0
        self.resume_patch = 0
        self.open_syndrome = 0
        self.open_ancilla_flags = 0

        self.trans = list(RESET_TRANS)
        self.threshold_ancilla = RESET_THRESHOLD
        self.threshold_data = RESET_THRESHOLD
        self.step_limit = RESET_STEP_LIMIT
        self.peel_reserve = RESET_PEEL_RESERVE
        self.data_evidence = [list(pair) for pair in RESET_DATA_EVIDENCE]
        self.weights = [RESET_WEIGHT_WORD] * (PATCHES * WEIGHT_WORDS)
        self.weight_holding = 0x22222222

        self.status_overrun = 0
        self.status_dropped = 0
        self.status_framing = 0
        self.framing_total = 0
        self.drop_total = 0
        self.overrun_total = 0
        self.window_total = 0
        self.signature = 0

        self.ancilla_posterior = [PRIOR_WORD] * ANCILLAS
        self.data_posterior = [PRIOR_WORD] * DATA_TOTAL
        self.history = [0] * 256
        self.round = [0] * PATCHES
        self.slot = [0] * PATCHES
        self.seq = [0] * PATCHES
        self.rounds_closed = [0] * PATCHES
        self.first_window = [True] * PATCHES
        self.carry = [0] * PATCHES
        self.last_syndrome = [0] * PATCHES
        self.epoch_records = []

    # Configuration reset, which leaves every core register as it is
    def reset_cfg(self):
        pass

    # Register port
    def write(self, addr, data):
        addr &= 0xFFFF
        data &= 0xFFFFFFFF

        if addr == CTRL:
            self.set_run(data & 1)
        elif addr == STATUS:
            if data & 1:
                self.status_overrun = 0
            if data & 2:
                self.status_dropped = 0
            if data & 4:
                self.status_framing = 0
        elif TRANS_00 <= addr < TRANS_00 + 4:
            self.trans[addr - TRANS_00] = data & FIELD_12
        elif addr == THRESHOLD_ANCILLA:
            self.threshold_ancilla = data & FIELD_12
        elif addr == THRESHOLD_DATA:
            self.threshold_data = data & FIELD_12
        elif addr == STEP_LIMIT:
            self.step_limit = data & FIELD_10
        elif addr == PEEL_RESERVE:
            self.peel_reserve = data & FIELD_10
        elif DATA_EVIDENCE <= addr < DATA_EVIDENCE + 5:
            self.data_evidence[addr - DATA_EVIDENCE] = [data & FIELD_12, (data >> 16) & FIELD_12]
        elif WEIGHT_BASE <= addr < WEIGHT_BASE + 2 * len(self.weights):
            index, half = divmod(addr - WEIGHT_BASE, 2)
            if half == 0:
                self.weight_holding = data
            else:
                self.weights[index] = data << 32 | self.weight_holding

    def read(self, addr):
        addr &= 0xFFFF

        if addr == ID:
            return ID_VALUE
        if addr == CTRL:
            return self.run
        if addr == STATUS:
            value = self.status_overrun | self.status_dropped << 1 | self.status_framing << 2
            return value | 1 << 8 | int(self.running) << 9
        if addr == FRAMING_COUNT:
            return min(self.framing_total, COUNT_MAX)
        if addr == DROP_COUNT:
            return min(self.drop_total, COUNT_MAX)
        if addr == OVERRUN_COUNT:
            return min(self.overrun_total, COUNT_MAX)
        if addr == WINDOW_COUNT:
            return min(self.window_total, COUNT_MAX)
        if addr == UPDATE_SIGNATURE:
            return self.signature
        if addr in PERFORMANCE_REGISTERS:
            return None
        if TRANS_00 <= addr < TRANS_00 + 4:
            return self.trans[addr - TRANS_00]
        if addr == THRESHOLD_ANCILLA:
            return self.threshold_ancilla
        if addr == THRESHOLD_DATA:
            return self.threshold_data
        if addr == STEP_LIMIT:
            return self.step_limit
        if addr == PEEL_RESERVE:
            return self.peel_reserve
        if DATA_EVIDENCE <= addr < DATA_EVIDENCE + 5:
            a0, a1 = self.data_evidence[addr - DATA_EVIDENCE]
            return a1 << 16 | a0
        if WEIGHT_BASE <= addr < WEIGHT_BASE + 2 * len(self.weights):
            index, half = divmod(addr - WEIGHT_BASE, 2)
            return (self.weights[index] >> (32 * half)) & 0xFFFFFFFF
        return 0

    def set_run(self, run):
        # Setting run while a stop is still pending cancels the stop, without a new synchronization
        if run and not self.running:
            self.running = True
            self.state = SYNC
            self.first_beat = True
            self.previous_last = False
        self.run = run

    # Readout port
    def beat(self, patch, data, last):
        if not self.running:
            raise RuntimeError("beat offered while the ingress is stopped")
        last = bool(last)
        self.ingress(patch & 0xF, data & 0xFFFFFFFFFFFFFFFF, last)

        # Stop after the first last beat once run is clear
        if last and not self.run:
            self.running = False

    def ingress(self, patch, data, last):
        # Wait for a patch 0 beat at a round boundary
        if self.state == SYNC:
            boundary = self.first_beat or self.previous_last
            self.first_beat = False
            self.previous_last = last
            if patch != 0 or not boundary:
                return
            self.expect(0)

        # Drop beats up to the next last beat
        if self.state == DISCARD:
            if last:
                self.expect(self.resume_patch)
            return

        expected = self.expected_patch
        if patch == expected and last == (self.expected_beat == BEATS_PER_PATCH - 1):
            self.accept(data)
            return

        # Recover from a framing error
        self.framing_total += 1
        self.status_framing = 1
        if patch == (expected - 1) % PATCHES:
            return
        if patch == expected or patch >= PATCHES:
            final = expected
        else:
            final = patch
        closing = expected
        while True:
            self.close(closing, False)
            if closing == final:
                break
            closing = (closing + 1) % PATCHES
        following = (final + 1) % PATCHES
        if last:
            self.expect(following)
        else:
            self.state = DISCARD
            self.resume_patch = following

    def expect(self, patch):
        self.state = ACCEPT
        self.expected_patch = patch
        self.expected_beat = 0
        self.open_syndrome = 0
        self.open_ancilla_flags = 0

    def accept(self, data):
        patch = self.expected_patch
        beat = self.expected_beat

        # Update the beat's four ancillas
        for m in range(ANCILLAS_PER_BEAT):
            check = ANCILLAS_PER_BEAT * beat + m
            field = (data >> (16 * m)) & 0xFFFF
            syndrome_llr = signed_byte(field & 0xFF)
            leakage_llr = signed_byte(field >> 8)
            qubit = CHECKS * patch + check
            word = self.ancilla_posterior[qubit]
            l0, l1, flag = update_ancilla(
                word & 0xFFF, (word >> 12) & 0xFFF, leakage_llr, self.trans, self.threshold_ancilla
            )
            word = result_word(l0, l1, flag)
            self.ancilla_posterior[qubit] = word
            self.signature = (self.signature + word) & 0xFFFFFFFF
            self.open_syndrome |= int(syndrome_llr < 0) << check
            self.open_ancilla_flags |= flag << check

        self.expected_beat += 1
        if self.expected_beat == BEATS_PER_PATCH:
            self.close(patch, True)
            self.expect((patch + 1) % PATCHES)

    def close(self, patch, valid):
        slot = self.slot[patch]
        round_number = self.round[patch]

        # Update the data qubits and build the history word
        if valid:
            syndrome = self.open_syndrome
            changed = syndrome ^ self.last_syndrome[patch]
            data_flags = 0
            for q in range(DATA_QUBITS):
                flips = (changed & QUBIT_CHECK_MASK[q]).bit_count()
                qubit = DATA_QUBITS * patch + q
                word = self.data_posterior[qubit]
                l0, l1, flag = update_data(
                    word & 0xFFF,
                    (word >> 12) & 0xFFF,
                    flips,
                    self.trans,
                    self.data_evidence,
                    self.threshold_data,
                )
                word = result_word(l0, l1, flag)
                self.data_posterior[qubit] = word
                self.signature = (self.signature + word) & 0xFFFFFFFF
                data_flags |= flag << q
            history_word = syndrome | data_flags << DATA_FLAG_SHIFT
            history_word |= self.open_ancilla_flags << ANCILLA_FLAG_SHIFT | 1 << VALID_BIT
            self.last_syndrome[patch] = syndrome
        else:
            history_word = self.last_syndrome[patch]

        # Write the history slot and advance the round
        self.history[HISTORY_SLOTS * patch + slot] = history_word
        self.round[patch] = (round_number + 1) & ROUND_MASK
        self.slot[patch] = (slot + 1) % HISTORY_SLOTS

        # Close a window once the patch has eight rounds behind this one, whatever the round number
        ready = self.rounds_closed[patch] >= WINDOW_ROUNDS
        self.rounds_closed[patch] = min(self.rounds_closed[patch] + 1, WINDOW_ROUNDS)
        if ready and round_number % WINDOW_ROUNDS == WINDOW_OFFSET[patch]:
            self.close_window(patch, round_number, slot)

    def close_window(self, patch, round_number, slot):
        base = HISTORY_SLOTS * patch
        words = [self.history[base + (slot - 16 + j) % HISTORY_SLOTS] for j in range(WINDOW_WORDS)]
        weights = tuple(self.weights[WEIGHT_WORDS * patch:WEIGHT_WORDS * (patch + 1)])

        # Give only the patch's first window rows before its first round
        early_rows = WINDOW_ROUNDS - 1 - WINDOW_OFFSET[patch] if self.first_window[patch] else 0
        self.first_window[patch] = False

        record = WindowRecord(
            patch, self.seq[patch], round_number, early_rows, words, weights, self.step_limit, self.peel_reserve
        )
        self.seq[patch] = (self.seq[patch] + 1) & SEQUENCE_MASK

        record.position = len(self.windows)
        self.windows.append(None)
        self.window_log.append(record)
        self.epoch_records.append(record)
        self.window_total += 1
        self.decode(record)

    def decode(self, record):
        record.carry_in = self.carry[record.patch]
        if record.dropped:
            record.result = None
            self.carry[record.patch] = 0
            self.drop_total += 1
            self.status_dropped = 1
        else:
            record.result = decode_window(
                record.patch,
                record.seq,
                record.round,
                record.words,
                record.weights,
                record.carry_in,
                record.step_limit,
                record.peel_reserve,
                early_rows=record.early_rows,
            )
            self.carry[record.patch] = record.result.carry
            if record.result.overrun:
                self.overrun_total += 1
                self.status_overrun = 1
        self.windows[record.position] = record.beats

    # Mark a window dropped, or lost when it found the queue full, and decode its patch's later windows again
    def drop_window(self, patch, seq, lost=False):
        records = [r for r in self.epoch_records if r.patch == patch]
        index = next((i for i, r in enumerate(records) if r.seq == seq), None)
        if index is None:
            raise KeyError(f"no window {seq} of patch {patch} since the last core reset")
        if records[index].dropped:
            return

        # Take back the counts of the windows decoded again
        for record in records[index:]:
            if record.dropped:
                self.drop_total -= 1
            elif record.result.overrun:
                self.overrun_total -= 1

        # Leave a lost window's place empty, since it is never emitted
        records[index].dropped = True
        records[index].lost = lost
        if lost:
            self.window_total -= 1
        self.carry[patch] = records[index].carry_in
        for record in records[index:]:
            self.decode(record)

    # Posterior bank contents of one lane, keyed by word address
    def posterior_bank(self, lane):
        bank = {}
        for base, posteriors in ((0, self.ancilla_posterior), (128, self.data_posterior)):
            for qubit in range(lane, len(posteriors), self.lanes):
                word, half = divmod(qubit // self.lanes, 2)
                bank[base + word] = bank.get(base + word, 0) | posteriors[qubit] << (32 * half)
        return bank

    # Start every patch's round number at a given value, so that a test can cross the wrap
    def set_round_numbers(self, round_number):
        if round_number % WINDOW_ROUNDS:
            raise ValueError("start the round numbers at a multiple of 8, as a core reset does, so that the offsets hold")
        self.round = [round_number & ROUND_MASK] * PATCHES

    def history_word(self, patch, slot):
        return self.history[HISTORY_SLOTS * patch + slot]
