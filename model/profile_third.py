#!/usr/bin/env python3
# Step profile of the third matching engine

import argparse
import multiprocessing
import pathlib
import statistics
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.engine import DEFECT_LIMIT, ERASURE_LIMIT, MEMBER_LIMIT, load_window  # noqa: E402
from model.layout import EDGE_BY_CODE, NODE_EDGES, weight_of  # noqa: E402
from model.profile_steps import UNCAPPED, WORKLOAD_WINDOWS, collect_windows, percentile  # noqa: E402
from model.revised_engine import RevisedEngine  # noqa: E402
from model.third_engine import ThirdEngine  # noqa: E402

WORKERS = 4
PHASES = ("start", "erase", "iterate", "check", "visit", "empty", "append", "walk", "peel", "output")
CAUSES = ("defect list", "edge list", "member table", "step limit")


class CheckFloorEngine(ThirdEngine):
    """Third engine with a floor for each check instead of each patch."""

    def read_needed(self, member, code):
        node = self.node[member]
        edge = EDGE_BY_CODE[node][code]
        floor = min(weight_of(self.weights, other.weight_index) for other in NODE_EDGES[node])
        return self.occupied(edge.far) or self.radius[member] >= floor


# Variant name, engine class and options; the first row is the design
VARIANTS = (
    ("third engine: overlapped visits and occupancy map", ThirdEngine, {}),
    ("overlapped visits alone", ThirdEngine, {"occupancy_skip": False}),
    ("occupancy map alone", ThirdEngine, {"overlap_visits": False}),
    ("third engine with event-driven radius steps", ThirdEngine, {"skip_iterations": True}),
    ("revised engine with event-driven radius steps", ThirdEngine,
     {"skip_iterations": True, "overlap_visits": False, "occupancy_skip": False}),
    ("third engine, floor for each check (weight pass not counted)", CheckFloorEngine, {}),
)


def decode(engine_class, window, step_limit, lifted, options=None):
    early_rows, words, weights, carry, peel_reserve = window
    if lifted:
        defects, edges, load_overrun = load_window(words, carry, UNCAPPED, UNCAPPED, True)
    else:
        defects, edges, load_overrun = load_window(words, carry, unique_edges=True)
    engine = engine_class(early_rows, weights, step_limit, peel_reserve)
    for name, value in (options or {}).items():
        setattr(engine, name, value)
    if lifted:
        engine.member_limit = UNCAPPED
    engine.profile = {}
    engine.overrun = load_overrun
    engine.run(defects, edges)
    return engine, len(defects), len(edges)


def corrections(engine):
    return engine.x_flips, engine.z_flips, engine.next_carry


def measure(job):
    window, step_limit = job
    result = {}

    # Decode with every limit lifted
    revised, defects, edges = decode(RevisedEngine, window, UNCAPPED, True)
    third, _, _ = decode(ThirdEngine, window, UNCAPPED, True)
    result["defects"] = defects
    result["edges"] = edges
    result["members"] = third.member_count()
    result["revised_steps"] = revised.steps
    result["third_steps"] = third.steps
    result["profile"] = {}
    for (phase, _), count in third.profile.items():
        result["profile"][phase] = result["profile"].get(phase, 0) + count
    result["counts"] = dict(third.counts)
    result["lifted_agree"] = (corrections(revised) == corrections(third)
                              and revised.member_count() == third.member_count())

    # Decode at the real limits
    revised, _, _ = decode(RevisedEngine, window, step_limit, False)
    result["revised_overrun"] = revised.overrun
    result["revised_limited_steps"] = revised.steps
    overruns = []
    variant_steps = []
    for index, (_, engine_class, options) in enumerate(VARIANTS):
        variant_steps.append(decode(engine_class, window, UNCAPPED, True, options)[0].steps)
        engine, _, _ = decode(engine_class, window, step_limit, False, options)
        overruns.append(engine.overrun)
        if index == 0:
            guard = step_limit - window[4] - 3
            result["limited_steps"] = engine.steps
            result["growth_past_guard"] = engine.growth_steps - guard
            result["limited_agree"] = revised.overrun or engine.overrun or corrections(revised) == corrections(engine)
            result["worse"] = engine.overrun and not revised.overrun
    result["overruns"] = overruns
    result["variant_steps"] = variant_steps
    return result


def cause_of(result):
    if result["defects"] > DEFECT_LIMIT:
        return "defect list"
    if result["edges"] > ERASURE_LIMIT:
        return "edge list"
    if result["members"] > MEMBER_LIMIT:
        return "member table"
    return "step limit"


def share(count, total):
    return f"{count} ({100.0 * count / total:.2f}%)"


def report(title, results):
    count = len(results)
    workload = results[:WORKLOAD_WINDOWS]
    print(f"== {title}: {count} windows")

    # Check the corrections against the revised engine
    lifted = sum(not r["lifted_agree"] for r in results)
    limited = sum(not r["limited_agree"] for r in results)
    worse = sum(r["worse"] for r in results)
    print(f"corrections unlike the revised engine: {lifted} with the limits lifted, {limited} at the real limits "
          f"where neither overruns; windows that overrun only on the third engine: {worse}")

    revised = [r["revised_overrun"] for r in results]
    print(f"revised engine overruns: {share(sum(revised), count)}, {sum(revised[:WORKLOAD_WINDOWS])} of the "
          f"workload run's {len(workload)}")
    for index, (name, _, _) in enumerate(VARIANTS):
        marks = [r["overruns"][index] for r in results]
        steps = [r["variant_steps"][index] for r in results]
        print(f"{name}: {share(sum(marks), count)}, {sum(marks[:WORKLOAD_WINDOWS])} of the workload run's "
              f"{len(workload)}; W lifted mean {statistics.mean(steps):.0f}, p99 {percentile(steps, 0.99)}")

    # Steps with every limit lifted
    for key, name in (("revised_steps", "revised"), ("third_steps", "third")):
        steps = [r[key] for r in results]
        print(f"W of the {name} engine with every limit lifted: mean {statistics.mean(steps):.0f}, "
              f"median {percentile(steps, 0.5)}, p90 {percentile(steps, 0.9)}, p99 {percentile(steps, 0.99)}, "
              f"max {max(steps)}")

    # Attribute every overrun of the design to the first limit that it passes
    for label, group in (("all windows", results), ("workload run", workload)):
        causes = dict.fromkeys(CAUSES, 0)
        floor = dict.fromkeys(CAUSES, 0)
        for r in group:
            if r["overruns"][0]:
                causes[cause_of(r)] += 1
            floor[cause_of(r)] += 1
        print(f"{label}, overruns of the third engine by limit: "
              + ", ".join(f"{cause} {causes[cause]}" for cause in CAUSES))
        listed = floor["defect list"] + floor["edge list"] + floor["member table"]
        print(f"{label}, windows past a list or the table whatever the engine: {share(listed, len(group))} "
              f"(defect list {floor['defect list']}, edge list {floor['edge list']}, "
              f"member table {floor['member table']})")

    # Step profile of the design with the limits lifted
    totals = {}
    for r in results:
        for phase, value in r["profile"].items():
            totals[phase] = totals.get(phase, 0) + value
    total = sum(totals.values())
    print("phase        steps/window  share")
    for phase in PHASES:
        value = totals.get(phase, 0)
        print(f"{phase:<12} {value / count:12.1f}  {100.0 * value / total:5.1f}%")
    counts = {}
    for r in results:
        for name, value in r["counts"].items():
            counts[name] = counts.get(name, 0) + value
    print("per window: " + ", ".join(f"{name} {value / count:.1f}" for name, value in counts.items()))

    # Bound of the growth guard at the real limits
    past = max(r["growth_past_guard"] for r in results)
    print(f"growth past its guard by at most {past} steps; largest W at the real limits "
          f"{max(r['limited_steps'] for r in results)} (revised {max(r['revised_limited_steps'] for r in results)})")
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description="Profile the third matching engine against the revised one")
    parser.add_argument("--windows", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--step-limit", type=int, default=600)
    parser.add_argument("--workers", type=int, default=WORKERS)
    args = parser.parse_args()
    workers = max(1, min(args.workers, WORKERS))

    for title, leakage in (("workload rates", 0.001), ("without leakage", 0.0)):
        began = time.time()
        records = collect_windows(args.windows, args.seed, leakage)
        print(f"collected {len(records)} windows in {time.time() - began:.0f} s", flush=True)
        jobs = [((r.early_rows, r.words, r.weights, r.carry_in, r.peel_reserve), args.step_limit) for r in records]
        began = time.time()
        with multiprocessing.Pool(workers) as pool:
            results = []
            for result in pool.imap(measure, jobs, chunksize=50):
                results.append(result)
                if len(results) % 2000 == 0:
                    print(f"decoded {len(results)} windows", flush=True)
        print(f"decoded in {time.time() - began:.0f} s on {workers} workers", flush=True)
        report(title, results)


if __name__ == "__main__":
    main()
