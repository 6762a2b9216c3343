# Leakage filter arithmetic

COST_MAX = 4095
CORRECTION = (147, 99, 64, 41, 26, 16, 10, 6)

PRIOR_L0 = 0
PRIOR_L1 = 640


def madd(a, b):
    low = min(a, b)
    index = abs(a - b) >> 5
    correction = CORRECTION[index] if index < len(CORRECTION) else 0
    scaled = max(4 * low - correction, 0)
    return min((scaled + 2) >> 2, COST_MAX)


def transition(l0, l1, trans):
    t00, t01, t10, t11 = trans
    return madd(l0 + t00, l1 + t10), madd(l0 + t01, l1 + t11)


def ancilla_evidence(p0, p1, leakage_llr):
    if leakage_llr >= 0:
        return p0, min(p1 + 4 * leakage_llr, COST_MAX)
    return min(p0 - 4 * leakage_llr, COST_MAX), p1


def data_evidence(p0, p1, pair):
    a0, a1 = pair
    return min(p0 + a0, COST_MAX), min(p1 + a1, COST_MAX)


def normalize(e0, e1, threshold):
    low = min(e0, e1)
    l0 = e0 - low
    l1 = e1 - low
    return l0, l1, int(l1 < threshold)


def update_ancilla(l0, l1, leakage_llr, trans, threshold):
    p0, p1 = transition(l0, l1, trans)
    e0, e1 = ancilla_evidence(p0, p1, leakage_llr)
    return normalize(e0, e1, threshold)


def update_data(l0, l1, flips, trans, evidence, threshold):
    p0, p1 = transition(l0, l1, trans)
    e0, e1 = data_evidence(p0, p1, evidence[flips])
    return normalize(e0, e1, threshold)


def result_word(l0, l1, flag):
    return flag << 24 | l1 << 12 | l0


def signed_byte(value):
    return value - 256 if value & 0x80 else value
