# Matching engine with overlapped visits and an occupancy map

from .engine import WindowResult, correction_beats, load_window, window_start
from .layout import BOUNDARY, CHECKS, EDGE_BY_CODE, NODE_EDGES, WEIGHTS, weight_of
from .revised_engine import ALL_CODES, LIST_WORD, NONE, RADIUS_MAX, RevisedEngine

READ_LATENCY = 2


class Judgement:
    def __init__(self):
        self.event = False
        self.settled = {}


class ThirdEngine(RevisedEngine):
    def __init__(self, early_rows, weights, step_limit, peel_reserve, trace=None, weight_floor=None):
        super().__init__(early_rows, weights, step_limit, peel_reserve, trace)
        self.overlap_visits = True
        self.occupancy_skip = True
        self.skip_iterations = False
        if weight_floor is None:
            weight_floor = min(weight_of(weights, index) for index in range(WEIGHTS))
        self.weight_floor = weight_floor

        # Read slots of the last two issue steps, None for a step without a read
        self.unseen = []
        self.judgement = None

        self.iteration_event = False
        self.smallest_deficit = None
        self.growth_steps = 0
        names = ("iterations", "quiet", "deep", "jumps", "visits", "empty", "overlapped", "cancelled", "reads", "skipped")
        self.counts = dict.fromkeys(names, 0)

    def count(self, name, value=1):
        self.counts[name] += value

    # Record what each judgement changes, for the choice made before it
    def settle(self, member, code):
        if self.judgement is not None and not self.settled[member] >> code & 1:
            touched = self.judgement.settled
            touched[member] = touched.get(member, 0) | 1 << code
        super().settle(member, code)

    def mark_event(self):
        if self.judgement is not None:
            self.judgement.event = True
            self.iteration_event = True

    def join(self, member, far, edge):
        self.mark_event()
        super().join(member, far, edge)

    def join_boundary(self, member, code):
        self.mark_event()
        super().join_boundary(member, code)

    def append(self, node, parent, code, defect, cluster):
        self.mark_event()
        return super().append(node, parent, code, defect, cluster)

    # Read the defect list a row a word, so that each word also loads one row of the occupancy map
    def start(self, defects, edges):
        if not self.occupancy_skip:
            super().start(defects, edges)
            return
        rows = {}
        for node in defects:
            rows[node // CHECKS] = rows.get(node // CHECKS, 0) + 1
        words = sum(-(-count // LIST_WORD) for count in rows.values()) + -(-len(edges) // LIST_WORD)
        self.phase = "start"
        for word in range(words):
            self.step("list", word)
        if words:
            self.step("list", "latency")
            self.step("list", "latency")
        for node in defects:
            self.append(node, NONE, 0, True, None)

    def occupied(self, node):
        return node != BOUNDARY and self.member_of(node) >= 0

    # An edge to the boundary or to a free node cannot grow below the patch's smallest weight
    def read_needed(self, member, code):
        if not self.occupancy_skip:
            return True
        edge = EDGE_BY_CODE[self.node[member]][code]
        return self.occupied(edge.far) or self.radius[member] >= self.weight_floor

    # Iterations until an edge could grow, with each growing end one radius step further each time
    def deficit(self, member, code, weight):
        edge = EDGE_BY_CODE[self.node[member]][code]
        missing = weight - self.radius[member]
        if not self.occupied(edge.far):
            return missing
        far = self.member_of(edge.far)
        if self.cluster[far] == self.cluster[member]:
            return None
        missing -= self.radius[far]
        if self.active(far):
            return -(-missing // 2)
        return missing

    def keep_deficit(self, deficit):
        if deficit is not None and (self.smallest_deficit is None or deficit < self.smallest_deficit):
            self.smallest_deficit = deficit

    def check(self, member, code, weight):
        if self.phase != "visit":
            super().check(member, code, weight)
            return
        deficit = self.deficit(member, code, weight)
        self.judgement = Judgement()
        super().check(member, code, weight)
        judgement, self.judgement = self.judgement, None
        self.unseen = (self.unseen + [judgement])[-READ_LATENCY:]
        if self.stopped or judgement.event or self.settled[member] >> code & 1:
            return
        assert deficit >= 1
        self.keep_deficit(deficit)

    def visit(self, member):
        self.phase = "visit"
        self.count("visits")
        pending = [edge.code for edge in NODE_EDGES[self.node[member]] if not self.settled[member] >> edge.code & 1]
        reads = [code for code in pending if self.read_needed(member, code)]
        self.count("skipped", len(pending) - len(reads))

        # Keep a lower bound for the deficit of each edge passed over
        for code in pending:
            if code not in reads:
                self.keep_deficit(self.weight_floor - self.radius[member])

        # Spend the choice step alone when nothing is left to read
        if not reads:
            self.count("empty")
            self.unseen = (self.unseen + [None])[-READ_LATENCY:]
            self.phase = "empty"
            self.step("empty", member)
            self.phase = "visit"
            return

        judged = 0
        for code in reads:
            judged += 1
            weight = weight_of(self.weights, EDGE_BY_CODE[self.node[member]][code].weight_index)
            self.check(member, code, weight)
            if self.stopped or not self.active(member):
                break
        self.count("reads", judged)

        # Count one read a step; the two steps of latency are counted where the pipeline drains
        self.phase = "check"
        for group in range(judged):
            self.step("check", self.node[member], group)
        self.phase = "visit"

    def drain(self):
        self.phase = "visit"
        for _ in range(READ_LATENCY):
            self.step("visit", "latency")
        self.unseen = []

    # A choice made before the last two judgements stands when they had no event and left its member alone
    def choice_holds(self, previous, member, count):
        if any(judgement is not None and judgement.event for judgement in self.unseen):
            return False
        undone = {}
        for judgement in self.unseen:
            if judgement is not None:
                for touched, bits in judgement.settled.items():
                    undone[touched] = undone.get(touched, 0) | bits
        for early in range(previous + 1, count):
            if self.active(early) and self.settled[early] & ~undone.get(early, 0) != ALL_CODES:
                return early == member and member not in undone
        return False

    def grow(self):
        size = 1
        while True:
            self.phase = "iterate"
            if not any(self.active(member) for member in range(len(self.node))):
                return
            if not self.growth_room():
                self.overrun = True
                return

            # Step every active radius, by the smallest deficit after an iteration without an event
            self.count("iterations")
            if size > 1:
                self.count("jumps")
            growing = [member for member in range(len(self.node)) if self.active(member)]
            for member in growing:
                self.radius[member] = min(self.radius[member] + size, RADIUS_MAX)
            self.step("iterate", len(growing), size)
            self.iteration_event = False
            self.smallest_deficit = None
            self.unseen = []

            previous = None
            count = len(self.node)
            for member in range(count):
                if not self.active(member) or self.settled[member] == ALL_CODES:
                    continue

                # Take the member chosen early, or drain and choose again
                overlapped = False
                if previous is not None:
                    overlapped = self.overlap_visits and self.choice_holds(previous, member, count)
                    if overlapped:
                        self.count("overlapped")
                    else:
                        self.count("cancelled")
                        self.drain()

                if not self.growth_room():
                    if overlapped:
                        self.drain()
                    self.overrun = True
                    return
                self.visit(member)
                previous = member
                if self.stopped:
                    self.drain()
                    return
            if previous is not None:
                self.drain()

            size = 1
            if not self.iteration_event:
                self.count("quiet")
                if self.smallest_deficit > 1:
                    self.count("deep")
                if self.skip_iterations:
                    size = self.smallest_deficit

    def run(self, defects, edges):
        self.start(defects, edges)
        if self.erase(edges):
            self.grow()
        self.growth_steps = self.steps
        self.peel()
        self.output()


def decode_window_third(patch, seq, R, history_words, weights, carry, step_limit, peel_reserve, trace=None,
                        early_rows=0, weight_floor=None):
    """Decode one window with the third engine; arguments and result as decode_window."""
    engine = ThirdEngine(early_rows, weights, step_limit, peel_reserve, trace, weight_floor)
    defects, edges, load_overrun = load_window(history_words, carry, unique_edges=True)
    engine.overrun = load_overrun
    engine.run(defects, edges)
    beats = correction_beats(patch, seq, window_start(R), engine.overrun, False, engine.x_flips, engine.z_flips)
    return WindowResult(beats, engine.next_carry, engine.steps, engine.overrun, len(engine.node))
