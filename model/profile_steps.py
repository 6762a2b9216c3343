#!/usr/bin/env python3
# Step profile of the matching engine

import argparse
import pathlib
import random
import statistics
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.engine import DEFECT_LIMIT, ERASURE_LIMIT, MEMBER_LIMIT, MatchingEngine, load_window  # noqa: E402
from model.revised_engine import RevisedEngine  # noqa: E402
from model.halley_model import CTRL, WEIGHT_BASE, HalleyModel  # noqa: E402
from model.workload import Workload  # noqa: E402

UNCAPPED = 20000
PHASES = {
    "first": ("start", "erase", "grow_find", "grow_even", "grow_odd", "join", "peel", "output"),
    "revised": ("start", "erase", "iterate", "check", "visit", "append", "walk", "peel", "output"),
}
ENGINES = {"first": MatchingEngine, "revised": RevisedEngine}
# The testbench's workload run decodes the first 48 windows of seed 11
WORKLOAD_WINDOWS = 48
SIZE_BUCKETS = ((0, 0), (1, 2), (3, 8), (9, 16), (17, 32), (33, 64), (65, 128))


def workload_weights(model, seed):
    """Program the workload run's weights: 1 to 5 at random on patches 0 and 6, 2 elsewhere."""
    rng = random.Random(seed)
    for patch in (0, 6):
        for word in range(16):
            value = sum(rng.randint(1, 5) << (4 * i) for i in range(16))
            address = WEIGHT_BASE + 2 * (16 * patch + word)
            model.write(address, value & 0xFFFFFFFF)
            model.write(address + 1, value >> 32)


def collect_windows(windows, seed, leakage):
    """Run the model on workload rounds until it has closed the given number of windows."""
    model = HalleyModel()
    workload_weights(model, 5)
    model.write(CTRL, 1)
    workload = Workload(seed=seed, leakage=leakage)
    while len(model.window_log) < windows:
        for patch, data, last in workload.round():
            model.beat(patch, data, last)
    return model.window_log[:windows]


def profile_window(record, step_limit, engine_class=MatchingEngine):
    """Decode a window with every list and table limit lifted, and the given step limit."""
    unique = engine_class is RevisedEngine
    defects, edges, load_overrun = load_window(record.words, record.carry_in, UNCAPPED, UNCAPPED, unique)
    engine = engine_class(record.early_rows, record.weights, step_limit, record.peel_reserve)
    engine.member_limit = UNCAPPED
    engine.profile = {}
    engine.overrun = load_overrun
    engine.run(defects, edges)
    largest = max(engine.clusters().values(), default=0)
    return engine, len(defects), len(edges), load_overrun, largest


def bucket_of(size):
    for low, high in SIZE_BUCKETS:
        if low <= size <= high:
            return f"{low}-{high}"
    return "over"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def report(title, records, step_limit, engine_name):
    engine_class = ENGINES[engine_name]
    print(f"== {title}, {engine_name} engine: {len(records)} windows, step limit {step_limit}", flush=True)
    totals = {}
    steps = []
    members = []
    capped = []
    by_size = {}
    limit_marks = {"defects": 0, "edges": 0, "members": 0, "steps": 0}
    for record in records:
        engine, defects, edges, load_overrun, largest = profile_window(record, UNCAPPED, engine_class)
        steps.append(engine.steps)
        members.append(engine.member_count())
        for (phase, _), count in engine.profile.items():
            totals[phase] = totals.get(phase, 0) + count
        bucket = by_size.setdefault(bucket_of(largest), [])
        bucket.append(engine.steps)
        if defects > DEFECT_LIMIT:
            limit_marks["defects"] += 1
        if edges > ERASURE_LIMIT:
            limit_marks["edges"] += 1
        if engine.member_count() > MEMBER_LIMIT:
            limit_marks["members"] += 1
        listed = load_window(record.words, record.carry_in, unique_edges=engine_class is RevisedEngine)
        listed_defects, listed_edges, listed_overrun = listed
        limited = engine_class(record.early_rows, record.weights, step_limit, record.peel_reserve)
        limited.overrun = listed_overrun
        limited.run(listed_defects, listed_edges)
        capped.append(limited.overrun)
        if engine.steps > step_limit:
            limit_marks["steps"] += 1

    count = len(records)
    print(f"windows that overrun at the real limits: {sum(capped)} ({100.0 * sum(capped) / count:.2f}%)")
    print(f"W with every limit lifted: mean {statistics.mean(steps):.0f}, median {percentile(steps, 0.5)}, "
          f"p90 {percentile(steps, 0.9)}, p99 {percentile(steps, 0.99)}, max {max(steps)}")
    print(f"members needed: median {percentile(members, 0.5)}, p90 {percentile(members, 0.9)}, "
          f"p99 {percentile(members, 0.99)}, max {max(members)}")
    print("windows past a limit with the others lifted: " + ", ".join(f"{k} {v}" for k, v in limit_marks.items()))
    total = sum(totals.values())
    print("phase        steps/window  share")
    for phase in PHASES[engine_name]:
        value = totals.get(phase, 0)
        print(f"{phase:<12} {value / count:12.1f}  {100.0 * value / total:5.1f}%")
    print("largest cluster  windows  mean W  max W")
    for low, high in SIZE_BUCKETS:
        values = by_size.get(f"{low}-{high}", [])
        if values:
            print(f"{low:>3} to {high:<3}       {len(values):6d}  {statistics.mean(values):6.0f}  {max(values):5d}")
    print(flush=True)
    return steps, capped


# Revised engine variants: reads a step, member table entries, defect and edge list lengths
ALTERNATIVES = (
    ("one read a step, 128 members, lists of 64 and 32", 1, 128, 64, 32),
    ("two reads a step, 128 members, lists of 64 and 32", 2, 128, 64, 32),
    ("two reads a step, 256 members, lists of 128 and 64", 2, 256, 128, 64),
)


def compare_alternatives(title, records, step_limit):
    for name, reads, members, defect_limit, erasure_limit in ALTERNATIVES:
        overrun = []
        for record in records:
            defects, edges, load_overrun = load_window(record.words, record.carry_in, defect_limit, erasure_limit, True)
            engine = RevisedEngine(record.early_rows, record.weights, step_limit, record.peel_reserve)
            engine.read_width = reads
            engine.member_limit = members
            engine.overrun = load_overrun
            engine.run(defects, edges)
            overrun.append(engine.overrun)
        print(f"{title}, {name}: {sum(overrun)} of {len(records)} windows overrun "
              f"({100.0 * sum(overrun) / len(records):.2f}%), {sum(overrun[:WORKLOAD_WINDOWS])} in the workload run",
              flush=True)


def main():
    parser = argparse.ArgumentParser(description="Profile the matching engine's step count W on workload windows")
    parser.add_argument("--windows", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--step-limit", type=int, default=600)
    parser.add_argument("--old-steps", type=int, default=1300, help="W on the first engine to follow up")
    parser.add_argument("--alternatives", action="store_true", help="compare variants of the revised engine only")
    args = parser.parse_args()

    for title, leakage in (("workload rates", 0.001), ("without leakage", 0.0)):
        began = time.time()
        records = collect_windows(args.windows, args.seed, leakage)
        print(f"collected {len(records)} windows in {time.time() - began:.0f} s", flush=True)
        if args.alternatives:
            compare_alternatives(title, records, args.step_limit)
            continue
        first_steps, first_overrun = report(title, records, args.step_limit, "first")
        _, revised_overrun = report(title, records, args.step_limit, "revised")

        # Compare the engines on the same windows
        followed = [i for i, steps in enumerate(first_steps) if steps <= args.old_steps]
        missed = sum(revised_overrun[i] for i in followed)
        print(f"{title}: {len(followed)} windows needed at most {args.old_steps} steps on the first engine, "
              f"and {missed} of them overrun on the revised engine")
        print(f"{title}: the workload run's {WORKLOAD_WINDOWS} windows overrun {sum(first_overrun[:WORKLOAD_WINDOWS])} "
              f"times on the first engine and {sum(revised_overrun[:WORKLOAD_WINDOWS])} on the revised engine")
        print(flush=True)


if __name__ == "__main__":
    main()
