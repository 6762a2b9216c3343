# Matching engine with cluster state in the member table

from .engine import OUTPUT_BEATS, WindowResult, correction_beats, load_window, window_start
from .layout import (
    BOUNDARY,
    CHECK_QUBITS,
    COMMIT_ROWS,
    CHECKS,
    EDGE_BY_CODE,
    NODE_EDGES,
    TIME_BACK,
    TIME_FORWARD,
    is_x_check,
    weight_of,
)

MEMBER_LIMIT = 128
RADIUS_MAX = 15
LIST_WORD = 8
WALK_WIDTH = 2

NONE = -1
BOUND = -2

ALL_CODES = 0x3F
MISSING_CODES = tuple(ALL_CODES & ~sum(1 << edge.code for edge in edges) for edges in NODE_EDGES)


class RevisedEngine:
    def __init__(self, early_rows, weights, step_limit, peel_reserve, trace=None):
        self.early_rows = early_rows
        self.weights = weights
        self.step_limit = step_limit
        self.peel_reserve = peel_reserve
        self.trace = trace
        self.member_limit = MEMBER_LIMIT
        self.read_width = 1
        self.profile = None
        self.phase = "start"
        self.steps = 0
        self.overrun = False
        self.stopped = False

        # Node bank records, member index + 1 or 0 for a free node
        self.record = {}

        # Member table
        self.node = []
        self.parent = []
        self.code = []
        self.defect = []
        self.cluster = []
        self.radius = []
        self.settled = []

        # Cluster state, kept at the entry of the cluster's number
        self.odd = []
        self.bound = []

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

    def member_of(self, node):
        return self.record.get(node, 0) - 1

    def active(self, member):
        cluster = self.cluster[member]
        return self.odd[cluster] == 1 and self.bound[cluster] == 0

    def table_full(self):
        return len(self.node) >= self.member_limit

    def growth_room(self):
        return self.steps + self.peel_reserve + OUTPUT_BEATS <= self.step_limit

    def append(self, node, parent, code, defect, cluster):
        index = len(self.node)
        self.record[node] = index + 1
        self.node.append(node)
        self.parent.append(parent)
        self.code.append(code)
        self.defect.append(defect)
        self.cluster.append(index if cluster is None else cluster)
        self.radius.append(0)
        self.settled.append(MISSING_CODES[node])
        self.odd.append(int(defect))
        self.bound.append(0)
        return index

    def settle(self, member, code):
        self.settled[member] |= 1 << code

    # Turn a tree so that it hangs from start, and hang start from parent
    def reroot(self, start, parent, code):
        path = [start]
        while self.parent[path[-1]] >= 0:
            path.append(self.parent[path[-1]])
        outer = self.phase
        self.phase = "walk"
        for first in range(0, len(path), WALK_WIDTH):
            self.step("walk", path[first])
        self.phase = outer

        # Reverse the tree edges from the old root down
        for i in range(len(path) - 1, 0, -1):
            child = path[i - 1]
            self.parent[path[i]] = child
            child_edge = EDGE_BY_CODE[self.node[child]][self.code[child]]
            self.code[path[i]] = child_edge.reverse

        self.parent[start] = parent
        self.code[start] = code

    def relabel(self, keep, gone):
        self.odd[keep] ^= self.odd[gone]
        self.bound[keep] |= self.bound[gone]
        for member in range(len(self.node)):
            if self.cluster[member] == gone:
                self.cluster[member] = keep

    def join_boundary(self, member, code):
        self.reroot(member, BOUND, code)
        self.bound[self.cluster[member]] = 1

    def join(self, member, far, edge):
        if self.bound[self.cluster[far]]:
            self.reroot(member, far, edge.code)
        else:
            self.reroot(far, member, edge.reverse)
        first = min(self.cluster[member], self.cluster[far])
        second = max(self.cluster[member], self.cluster[far])
        self.relabel(first, second)

    # Judge one edge of a member and take its outcome
    def check(self, member, code, weight):
        edge = EDGE_BY_CODE[self.node[member]][code]
        radius = self.radius[member]

        # Edge to the boundary
        if edge.far == BOUNDARY:
            if self.bound[self.cluster[member]]:
                self.settle(member, code)
            elif radius >= weight:
                self.settle(member, code)
                self.join_boundary(member, code)
            return

        # Free node at the far end
        far = self.member_of(edge.far)
        if far < 0:
            if radius < weight:
                return
            if self.table_full():
                self.overrun = True
                self.stopped = True
                return
            far = self.append(edge.far, member, edge.reverse, False, self.cluster[member])
            outer = self.phase
            self.phase = "append"
            self.step("write", edge.far, far + 1)
            self.phase = outer
            self.settle(member, code)
            self.settle(far, edge.reverse)
            return

        # Member at the far end
        if self.cluster[far] == self.cluster[member]:
            self.settle(member, code)
            self.settle(far, edge.reverse)
            return
        if radius + self.radius[far] >= weight:
            self.settle(member, code)
            self.settle(far, edge.reverse)
            self.join(member, far, edge)

    # Read both lists a word a step; the last word's entries arrive two steps after its read
    def start(self, defects, edges):
        words = -(-len(defects) // LIST_WORD) + -(-len(edges) // LIST_WORD)
        for word in range(words):
            self.step("list", word)
        if words:
            self.step("list", "latency")
            self.step("list", "latency")
        for node in defects:
            self.append(node, NONE, 0, True, None)

    def erase(self, edges):
        self.phase = "erase"
        for node, code in edges:
            if not self.growth_room():
                self.overrun = True
                return False

            # Read both ends, then judge them; the record of a new member is written beside the second judge
            self.step("read", node)
            self.step("read", node, code)
            self.step("judge", node)
            self.step("judge", node, code)

            # Open a cluster at a free node
            member = self.member_of(node)
            if member < 0:
                if self.table_full():
                    self.overrun = True
                    return False
                member = self.append(node, NONE, 0, False, None)
            self.check(member, code, 0)
            if self.stopped:
                return False
        return True

    # Visit a member: its unsettled edges are read one a step and judged two steps later
    def visit(self, member):
        self.phase = "visit"
        pending = [edge.code for edge in NODE_EDGES[self.node[member]] if not self.settled[member] >> edge.code & 1]
        judged = 0
        for code in pending:
            judged += 1
            weight = weight_of(self.weights, EDGE_BY_CODE[self.node[member]][code].weight_index)
            self.check(member, code, weight)

            # End the visit once the cluster stops growing; reads already issued are dropped
            if self.stopped or not self.active(member):
                break

        # Count the judged edges' reads and the two steps of read latency
        self.phase = "check"
        for group in range(-(-judged // self.read_width)):
            self.step("check", self.node[member], group)
        self.phase = "visit"
        self.step("visit", member)
        self.step("visit", member)

    def grow(self):
        while True:
            self.phase = "iterate"
            if not any(self.active(member) for member in range(len(self.node))):
                return
            if not self.growth_room():
                self.overrun = True
                return

            # Grow every member of every active cluster at once
            growing = [member for member in range(len(self.node)) if self.active(member)]
            for member in growing:
                self.radius[member] = min(self.radius[member] + 1, RADIUS_MAX)
            self.step("iterate", len(growing))

            count = len(self.node)
            for member in range(count):
                if not self.active(member):
                    continue
                if self.settled[member] == ALL_CODES:
                    continue
                if not self.growth_room():
                    self.overrun = True
                    return
                self.visit(member)
                if self.stopped:
                    return

    def toggle(self, node, code):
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
        for index in range(len(self.node)):
            if not self.defect[index]:
                continue
            edges = []
            member = index
            while self.parent[member] != NONE:
                edges.append((self.node[member], self.code[member]))
                if self.parent[member] == BOUND:
                    break
                member = self.parent[member]
            for first in range(0, len(edges), WALK_WIDTH):
                if self.steps + OUTPUT_BEATS > self.step_limit:
                    self.overrun = True
                    return
                chunk = edges[first:first + WALK_WIDTH]
                self.step("toggle", *[field for edge in chunk for field in edge])
                for node, code in chunk:
                    self.toggle(node, code)

    def output(self):
        self.phase = "output"
        for beat in range(OUTPUT_BEATS):
            self.step("beat", beat)

    def run(self, defects, edges):
        self.start(defects, edges)
        if self.erase(edges):
            self.grow()
        self.peel()
        self.output()

    def member_count(self):
        return len(self.node)

    def clusters(self):
        sizes = {}
        for cluster in self.cluster:
            sizes[cluster] = sizes.get(cluster, 0) + 1
        return sizes


def decode_window_revised(patch, seq, R, history_words, weights, carry, step_limit, peel_reserve, trace=None,
                          early_rows=0):
    """Decode one window with the revised engine; arguments and result as decode_window."""
    engine = RevisedEngine(early_rows, weights, step_limit, peel_reserve, trace)
    defects, edges, load_overrun = load_window(history_words, carry, unique_edges=True)
    engine.overrun = load_overrun
    engine.run(defects, edges)
    beats = correction_beats(patch, seq, window_start(R), engine.overrun, False, engine.x_flips, engine.z_flips)
    return WindowResult(beats, engine.next_carry, engine.steps, engine.overrun, len(engine.node))
