# Windowed union-find matching engine

from typing import NamedTuple

from .layout import (
    BOUNDARY,
    CHECKS,
    CHECK_QUBITS,
    COMMIT_ROWS,
    DATA_QUBITS,
    EDGE_BY_CODE,
    ERASED_DATA_EDGES,
    NODE_EDGES,
    NODES,
    TIME_BACK,
    TIME_FORWARD,
    WINDOW_ROWS,
    is_x_check,
    weight_of,
)

DEFECT_LIMIT = 64
ERASURE_LIMIT = 32
MEMBER_LIMIT = 128
RADIUS_MAX = 15
OUTPUT_BEATS = 3

NONE = -1
BOUND = -2

SYNDROME_MASK = (1 << CHECKS) - 1
DATA_FLAG_SHIFT = 80
ANCILLA_FLAG_SHIFT = 161
VALID_BIT = 241


class WindowResult(NamedTuple):
    beats: list
    carry: int
    steps: int
    overrun: bool
    members: int


def window_start(round_number):
    return round_number - (WINDOW_ROWS - 1)


def correction_beats(patch, seq, start, overrun, dropped, x_flips, z_flips):
    head = (patch & 0xF) | (seq & 0xFFFF) << 8 | (start & 0xFFFF) << 24
    head |= int(overrun) << 40 | int(dropped) << 41
    return [(head, False), (x_flips, False), (z_flips, True)]


def dropped_window(patch, seq, round_number):
    return correction_beats(patch, seq, window_start(round_number), False, True, 0, 0)


def pack_record(link, radius, odd):
    return link << 5 | radius << 1 | odd


def load_window(history_words, carry, defect_limit=DEFECT_LIMIT, erasure_limit=ERASURE_LIMIT, unique_edges=False):
    syndromes = [word & SYNDROME_MASK for word in history_words]

    # List defects in node order
    defects = []
    for row in range(WINDOW_ROWS):
        changed = syndromes[row + 1] ^ syndromes[row]
        if row == 0:
            changed ^= carry & SYNDROME_MASK
        while changed:
            low = changed & -changed
            defects.append(CHECKS * row + low.bit_length() - 1)
            changed ^= low

    # List zero-weight edges in row order, data qubits before ancillas
    edges = []
    previous_flags = 0
    for row in range(WINDOW_ROWS):
        word = history_words[row + 1]
        data_flags = (word >> DATA_FLAG_SHIFT) & ((1 << DATA_QUBITS) - 1)
        ancilla_flags = (word >> ANCILLA_FLAG_SHIFT) & SYNDROME_MASK
        for q in range(DATA_QUBITS):
            if data_flags >> q & 1:
                for check, code in ERASED_DATA_EDGES[q]:
                    edges.append((CHECKS * row + check, code))
        for c in range(CHECKS):
            if ancilla_flags >> c & 1:
                # A time edge flagged at both ends is listed once, under the lower row, when unique_edges is set
                if row > 0 and not (unique_edges and previous_flags >> c & 1):
                    edges.append((CHECKS * row + c, TIME_BACK))
                edges.append((CHECKS * row + c, TIME_FORWARD))
        previous_flags = ancilla_flags

    # Leave out what passes either limit and mark the window
    overrun = len(defects) > defect_limit or len(edges) > erasure_limit
    return defects[:defect_limit], edges[:erasure_limit], overrun


class MatchingEngine:
    def __init__(self, early_rows, weights, step_limit, peel_reserve, trace=None):
        self.early_rows = early_rows
        self.weights = weights
        self.step_limit = step_limit
        self.peel_reserve = peel_reserve
        self.trace = trace
        self.member_limit = MEMBER_LIMIT
        self.profile = None
        self.phase = "start"
        self.steps = 0
        self.overrun = False

        # Node bank records
        self.link = [0] * NODES
        self.radius = [0] * NODES
        self.odd = [0] * NODES

        # Member table
        self.member_node = []
        self.member_parent = []
        self.member_code = []
        self.member_defect = []
        self.member_index = {}

        self.x_flips = 0
        self.z_flips = 0
        self.next_carry = 0

    # Count one step
    def step(self, *event):
        self.steps += 1
        if self.profile is not None:
            key = (self.phase, event[0])
            self.profile[key] = self.profile.get(key, 0) + 1
        if self.trace is not None:
            self.trace.append(event)

    def read(self, node):
        self.step("read", node)

    def write(self, node, link, radius, odd):
        self.link[node] = link
        self.radius[node] = radius
        self.odd[node] = odd
        self.step("write", node, pack_record(link, radius, odd))

    def append(self, node, parent, code, defect):
        self.member_index[node] = len(self.member_node)
        self.member_node.append(node)
        self.member_parent.append(parent)
        self.member_code.append(code)
        self.member_defect.append(defect)

    def table_full(self):
        return len(self.member_node) >= self.member_limit

    def growth_room(self):
        return self.steps + self.peel_reserve + OUTPUT_BEATS <= self.step_limit

    def find(self, node, already_read=False):
        if node == BOUNDARY:
            return BOUNDARY
        if not already_read:
            self.read(node)
        while self.link[node] - 1 != node:
            parent = self.link[node] - 1
            if parent == BOUNDARY:
                return BOUNDARY
            node = parent
            self.read(node)
        return node

    def check_edge(self, node, edge, weight):
        self.step("check", node, edge.code)
        far_radius = 0 if edge.far == BOUNDARY else self.radius[edge.far]
        return self.radius[node] + far_radius >= weight

    def reroot(self, start, parent, code):
        path = [start]
        while self.member_parent[path[-1]] >= 0:
            path.append(self.member_parent[path[-1]])
        for index in path:
            self.step("tree", index)

        # Reverse the tree edges from the old root down
        for i in range(len(path) - 1, 0, -1):
            child = path[i - 1]
            self.member_parent[path[i]] = child
            child_edge = EDGE_BY_CODE[self.member_node[child]][self.member_code[child]]
            self.member_code[path[i]] = child_edge.reverse

        self.member_parent[start] = parent
        self.member_code[start] = code

    def join(self, node, root, edge):
        outer = self.phase
        self.phase = "join"
        result = self.join_edge(node, root, edge)
        self.phase = outer
        return result

    def join_edge(self, node, root, edge):
        far = edge.far

        # Take in a node outside every cluster
        if far != BOUNDARY and self.link[far] == 0:
            if self.table_full():
                self.overrun = True
                return root
            self.write(far, root + 1, 0, 0)
            self.append(far, self.member_index[node], edge.reverse, False)
            return root

        far_root = self.find(far, already_read=True)
        if far_root == root:
            return root

        # Join the trees
        if far_root == BOUNDARY:
            parent = BOUND if far == BOUNDARY else self.member_index[far]
            self.reroot(self.member_index[node], parent, edge.code)
        else:
            self.reroot(self.member_index[far], self.member_index[node], edge.reverse)

        # Join the union-find roots
        if root == BOUNDARY or far_root == BOUNDARY:
            other = far_root if root == BOUNDARY else root
            self.write(other, BOUNDARY + 1, self.radius[other], self.odd[other])
            return BOUNDARY
        low = min(root, far_root)
        high = max(root, far_root)
        parity = self.odd[root] ^ self.odd[far_root]
        self.write(high, low + 1, self.radius[high], self.odd[high])
        self.write(low, self.link[low], self.radius[low], parity)
        return low

    def place_defects(self, defects):
        for node in defects:
            self.link[node] = node + 1
            self.odd[node] = 1
        for node in defects:
            self.append(node, NONE, 0, True)
            self.step("append", node)

    def erase(self, edges):
        self.phase = "erase"
        for node, code in edges:
            if not self.growth_room():
                self.overrun = True
                return False
            self.read(node)

            # Open a cluster at a node outside every cluster
            if self.link[node] == 0:
                if self.table_full():
                    self.overrun = True
                    continue
                self.write(node, node + 1, 0, 0)
                self.append(node, NONE, 0, False)

            root = self.find(node, already_read=True)
            edge = EDGE_BY_CODE[node][code]
            if self.check_edge(node, edge, 0):
                self.join(node, root, edge)
        return True

    def grow(self):
        while True:
            found_odd = False
            count = len(self.member_node)
            for index in range(count):
                if not self.growth_room():
                    self.overrun = True
                    return
                node = self.member_node[index]
                self.phase = "grow_find"
                root = self.find(node)

                # Compress an even or bounded cluster's member
                if root == BOUNDARY or self.odd[root] == 0:
                    link = self.link[node]
                    self.phase = "grow_even"
                    if link != node + 1 and link != root + 1:
                        self.write(node, root + 1, self.radius[node], self.odd[node])
                    continue

                found_odd = True
                self.phase = "grow_odd"
                radius = min(self.radius[node] + 1, RADIUS_MAX)
                self.write(node, root + 1, radius, self.odd[node])

                # Check every edge and join the grown ones
                for edge in NODE_EDGES[node]:
                    weight = weight_of(self.weights, edge.weight_index)
                    if self.check_edge(node, edge, weight):
                        root = self.join(node, root, edge)
            if not found_odd:
                return

    def toggle(self, node, code):
        self.step("toggle", node, code)
        row, check = divmod(node, CHECKS)

        # Flip a data qubit in a committed row
        if code < TIME_BACK:
            if self.early_rows <= row < COMMIT_ROWS:
                q = CHECK_QUBITS[check][code]
                if is_x_check(check):
                    self.z_flips ^= 1 << q
                else:
                    self.x_flips ^= 1 << q
            return

        # Carry a time edge across the commit boundary
        if (code == TIME_FORWARD and row == COMMIT_ROWS - 1) or (code == TIME_BACK and row == COMMIT_ROWS):
            self.next_carry ^= 1 << check

    def peel(self):
        self.phase = "peel"
        for index in range(len(self.member_node)):
            if not self.member_defect[index]:
                continue
            member = index
            while self.member_parent[member] != NONE:
                if self.steps + OUTPUT_BEATS > self.step_limit:
                    self.overrun = True
                    return
                self.toggle(self.member_node[member], self.member_code[member])
                if self.member_parent[member] == BOUND:
                    break
                member = self.member_parent[member]

    def run(self, defects, edges):
        self.place_defects(defects)
        if self.erase(edges):
            self.grow()
        self.peel()
        self.output()

    def member_count(self):
        return len(self.member_node)

    def clusters(self):
        sizes = {}
        for node in self.member_node:
            root = node
            while root != BOUNDARY and self.link[root] - 1 != root:
                root = self.link[root] - 1
            sizes[root] = sizes.get(root, 0) + 1
        return sizes

    def output(self):
        self.phase = "output"
        for beat in range(OUTPUT_BEATS):
            self.step("beat", beat)


def decode_window(patch, seq, R, history_words, weights, carry, step_limit, peel_reserve, trace=None, early_rows=0):
    """Decode one window from the 17 history words of rounds R-16 to R.

    Rows below early_rows lie before the patch's first round and commit no
    flips. Returns the three correction beats, the next carry bits, the step
    count W, the overrun mark and the member count. A list given as trace
    receives one event per step.
    """
    start = window_start(R)
    engine = MatchingEngine(early_rows, weights, step_limit, peel_reserve, trace)

    # Load the window
    defects, edges, load_overrun = load_window(history_words, carry)
    engine.overrun = load_overrun

    engine.run(defects, edges)

    beats = correction_beats(patch, seq, start, engine.overrun, False, engine.x_flips, engine.z_flips)
    return WindowResult(beats, engine.next_carry, engine.steps, engine.overrun, len(engine.member_node))
