# Patch layout and decoding graph

from typing import NamedTuple

DISTANCE = 9
DATA_QUBITS = 81
CHECKS = 80
X_CHECKS = 40
PATCHES = 12

WINDOW_ROWS = 16
COMMIT_ROWS = 8
NODES = WINDOW_ROWS * CHECKS
BOUNDARY = NODES

SPACE_WEIGHTS = 2 * DATA_QUBITS
WEIGHTS = SPACE_WEIGHTS + CHECKS
WEIGHT_WORDS = 16

TIME_BACK = 4
TIME_FORWARD = 5


class Edge(NamedTuple):
    code: int
    far: int
    reverse: int
    weight_index: int


def _is_check(a, b):
    if 0 <= a <= 7 and 0 <= b <= 7:
        return True
    if 0 <= b <= 7 and ((a == -1 and b % 2 == 1) or (a == 8 and b % 2 == 0)):
        return True
    if 0 <= a <= 7 and ((b == -1 and a % 2 == 0) or (b == 8 and a % 2 == 1)):
        return True
    return False


def _build_checks():
    x_checks = []
    z_checks = []
    for a in range(-1, 9):
        for b in range(-1, 9):
            if not _is_check(a, b):
                continue
            qubits = []
            for i, j in ((a, b), (a, b + 1), (a + 1, b), (a + 1, b + 1)):
                if 0 <= i < DISTANCE and 0 <= j < DISTANCE:
                    qubits.append(DISTANCE * i + j)
            if (a + b) % 2 == 0:
                x_checks.append(((a, b), tuple(sorted(qubits))))
            else:
                z_checks.append(((a, b), tuple(sorted(qubits))))
    return x_checks + z_checks


_CHECKS = _build_checks()

# Check c: plaquette position and its data qubits in increasing order
CHECK_PLAQUETTE = tuple(position for position, _ in _CHECKS)
CHECK_QUBITS = tuple(qubits for _, qubits in _CHECKS)

# Space code of check c for data qubit q
SPACE_CODE = tuple({q: code for code, q in enumerate(qubits)} for qubits in CHECK_QUBITS)


def is_x_check(check):
    return check < X_CHECKS


# Checks on each data qubit, by type and together
QUBIT_X_CHECKS = tuple(
    tuple(c for c in range(X_CHECKS) if q in SPACE_CODE[c]) for q in range(DATA_QUBITS)
)
QUBIT_Z_CHECKS = tuple(
    tuple(c for c in range(X_CHECKS, CHECKS) if q in SPACE_CODE[c]) for q in range(DATA_QUBITS)
)
QUBIT_CHECKS = tuple(QUBIT_X_CHECKS[q] + QUBIT_Z_CHECKS[q] for q in range(DATA_QUBITS))
QUBIT_CHECK_MASK = tuple(sum(1 << c for c in QUBIT_CHECKS[q]) for q in range(DATA_QUBITS))


def space_weight_index(qubit, check):
    return 2 * qubit + (0 if is_x_check(check) else 1)


def time_weight_index(check):
    return SPACE_WEIGHTS + check


def _space_edges(check):
    edges = []
    for code, q in enumerate(CHECK_QUBITS[check]):
        same_type = QUBIT_X_CHECKS[q] if is_x_check(check) else QUBIT_Z_CHECKS[q]
        others = [c for c in same_type if c != check]
        if others:
            other = others[0]
            reverse = SPACE_CODE[other][q]
        else:
            other = None
            reverse = -1
        edges.append((code, other, reverse, space_weight_index(q, check)))
    return tuple(edges)


SPACE_EDGES = tuple(_space_edges(c) for c in range(CHECKS))


def _node_edges(node):
    row, check = divmod(node, CHECKS)
    edges = []

    # Add the space edges of this row
    for code, other, reverse, weight_index in SPACE_EDGES[check]:
        far = BOUNDARY if other is None else CHECKS * row + other
        edges.append(Edge(code, far, reverse, weight_index))

    # Add the time edges, the last row's forward edge ending at the boundary
    if row > 0:
        edges.append(Edge(TIME_BACK, node - CHECKS, TIME_FORWARD, time_weight_index(check)))
    if row == WINDOW_ROWS - 1:
        edges.append(Edge(TIME_FORWARD, BOUNDARY, -1, time_weight_index(check)))
    else:
        edges.append(Edge(TIME_FORWARD, node + CHECKS, TIME_BACK, time_weight_index(check)))
    return tuple(edges)


# Edges of every node in increasing code order, and the same keyed by code
NODE_EDGES = tuple(_node_edges(n) for n in range(NODES))
EDGE_BY_CODE = tuple({edge.code: edge for edge in edges} for edges in NODE_EDGES)


def node_of(row, check):
    return CHECKS * row + check


def reverse_code(node, code):
    return EDGE_BY_CODE[node][code].reverse


# Name a flagged data qubit's X and Z edges by the lower-numbered check of each type
def erased_data_edges(qubit):
    names = []
    for checks in (QUBIT_X_CHECKS[qubit], QUBIT_Z_CHECKS[qubit]):
        check = checks[0]
        names.append((check, SPACE_CODE[check][qubit]))
    return names


ERASED_DATA_EDGES = tuple(erased_data_edges(q) for q in range(DATA_QUBITS))


def weight_of(weights, index):
    return (weights[index >> 4] >> (4 * (index & 15))) & 15
