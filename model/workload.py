# Readout workload

import random

from .layout import CHECKS, CHECK_QUBITS, DATA_QUBITS, PATCHES, is_x_check

BEATS_PER_PATCH = 20
ANCILLAS_PER_BEAT = 4

# Readout confidence in 1/16 nat
SYNDROME_LLR_MEAN = 80
SYNDROME_LLR_WEAK = 12
LEAKAGE_LLR_MEAN = 72
LLR_SPREAD = 16


def llr_byte(value):
    return max(-128, min(127, round(value))) & 0xFF


class Workload:
    def __init__(
        self, seed=1, data_error=0.003, measurement_error=0.003, leakage=0.001, leak_return=0.25
    ):
        self.random = random.Random(seed)
        self.data_error = data_error
        self.measurement_error = measurement_error
        self.leakage = leakage
        self.leak_return = leak_return

        # Accumulated Pauli frame and leakage state of every patch
        self.x_errors = [0] * PATCHES
        self.z_errors = [0] * PATCHES
        self.data_leaked = [[False] * DATA_QUBITS for _ in range(PATCHES)]
        self.ancilla_leaked = [[False] * CHECKS for _ in range(PATCHES)]

    def step_data(self, patch):
        chance = self.random.random
        leaked = self.data_leaked[patch]
        for q in range(DATA_QUBITS):
            bit = 1 << q

            # Return a leaked qubit with a random Pauli error
            if leaked[q]:
                if chance() < self.leak_return:
                    leaked[q] = False
                    if chance() < 0.5:
                        self.x_errors[patch] ^= bit
                    if chance() < 0.5:
                        self.z_errors[patch] ^= bit
                continue

            if chance() < self.leakage:
                leaked[q] = True
                continue
            if chance() < self.data_error:
                self.x_errors[patch] ^= bit
            if chance() < self.data_error:
                self.z_errors[patch] ^= bit

    def check_parity(self, patch, check):
        errors = self.z_errors[patch] if is_x_check(check) else self.x_errors[patch]
        parity = 0
        for q in CHECK_QUBITS[check]:
            if self.data_leaked[patch][q]:
                parity ^= self.random.getrandbits(1)
            else:
                parity ^= errors >> q & 1
        return parity

    def readout(self, patch, check):
        chance = self.random.random
        gauss = self.random.gauss
        leaked = self.ancilla_leaked[patch]

        # Move the ancilla into or out of leakage
        if leaked[check]:
            if chance() < self.leak_return:
                leaked[check] = False
        elif chance() < self.leakage:
            leaked[check] = True

        parity = self.check_parity(patch, check)

        # Leaked ancillas read a random bit with a negative leakage LLR
        if leaked[check]:
            bit = self.random.getrandbits(1)
            strength = abs(gauss(SYNDROME_LLR_WEAK, LLR_SPREAD))
            leakage_llr = gauss(-LEAKAGE_LLR_MEAN, LLR_SPREAD)
        elif chance() < self.measurement_error:
            bit = parity ^ 1
            strength = abs(gauss(SYNDROME_LLR_WEAK, LLR_SPREAD))
            leakage_llr = gauss(LEAKAGE_LLR_MEAN, LLR_SPREAD)
        else:
            bit = parity
            strength = abs(gauss(SYNDROME_LLR_MEAN, LLR_SPREAD))
            leakage_llr = gauss(LEAKAGE_LLR_MEAN, LLR_SPREAD)

        # Give the syndrome LLR the sign of the bit, never zero for a 1
        syndrome_llr = -max(strength, 1) if bit else strength
        return llr_byte(leakage_llr) << 8 | llr_byte(syndrome_llr)

    def patch_beats(self, patch):
        self.step_data(patch)
        fields = [self.readout(patch, c) for c in range(CHECKS)]
        beats = []
        for k in range(BEATS_PER_PATCH):
            data = 0
            for m in range(ANCILLAS_PER_BEAT):
                data |= fields[ANCILLAS_PER_BEAT * k + m] << (16 * m)
            beats.append((patch, data, k == BEATS_PER_PATCH - 1))
        return beats

    def round(self):
        beats = []
        for patch in range(PATCHES):
            beats.extend(self.patch_beats(patch))
        return beats

    def rounds(self, count):
        beats = []
        for _ in range(count):
            beats.extend(self.round())
        return beats
