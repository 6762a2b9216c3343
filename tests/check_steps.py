#!/usr/bin/env python3
"""Engine step counts against the model"""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import replay_model  # noqa: E402
from model.engine import OUTPUT_BEATS  # noqa: E402

# Cycles that the engine takes besides its steps when its output is never stalled
SERVICE_CYCLES = 4

MONITOR = "step-monitor:"
WINDOW_LINE = re.compile(r"step-monitor: window patch (\d+) sequence (\d+) steps (\d+) overrun ([01]) dropped ([01]) "
                         r"service (\d+) stalled ([01])$")
LOST_LINE = re.compile(r"step-monitor: lost patch (\d+) sequence (\d+)$")
RESET_LINE = "step-monitor: reset"
EXPECTED_LINE = re.compile(r"(\d+) (\d+) (\d+) (\d+) ([01])$")

print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"steps: {message}", flush=True)


class Window:
    def __init__(self, patch, sequence, steps=None, overrun=False, dropped=False, lost=False, service=None,
                 stalled=False):
        self.patch = patch
        self.sequence = sequence
        self.steps = steps
        self.overrun = overrun
        self.dropped = dropped
        self.lost = lost
        self.service = service
        self.stalled = stalled

    def name(self):
        return f"patch {self.patch}, sequence {self.sequence}"


# Read the monitor's lines of one run into segments, one a core reset
def parse_log(lines):
    segments = []
    faults = []
    for line in lines:
        text = line.strip()
        if MONITOR not in text:
            continue
        text = text[text.index(MONITOR):]
        if text == RESET_LINE:
            segments.append([])
            continue
        window = WINDOW_LINE.match(text)
        lost = LOST_LINE.match(text)
        if not window and not lost:
            faults.append(f"unparsed monitor line: {text}")
            continue
        if not segments:
            faults.append(f"monitor line before the first reset: {text}")
            continue
        if window:
            patch, sequence, steps, overrun, dropped, service, stalled = (int(field) for field in window.groups())
            segments[-1].append(Window(patch, sequence, steps, bool(overrun), bool(dropped), False, service,
                                       bool(stalled)))
        else:
            segments[-1].append(Window(int(lost.group(1)), int(lost.group(2)), lost=True))
    return segments, faults


# Decode the run in the model, with the windows that the simulation dropped or lost marked as such
def model_segments(folder, simulated):
    faults = []
    position = [0]

    def apply_drops(model):
        segment = simulated[position[0]] if position[0] < len(simulated) else []
        for window in segment:
            if window.dropped or window.lost:
                try:
                    model.drop_window(window.patch, window.sequence, lost=window.lost)
                except KeyError:
                    faults.append(f"segment {position[0]}: the simulation {'lost' if window.lost else 'dropped'} "
                                  f"window {window.name()}, which the model never closed")
        position[0] += 1

    model, _, starts = replay_model(folder, before_reset=apply_drops)
    apply_drops(model)
    ends = starts[1:] + [len(model.window_log)]
    segments = []
    for start, end in zip(starts, ends):
        segment = []
        for record in model.window_log[start:end]:
            if record.dropped:
                segment.append(Window(record.patch, record.seq, OUTPUT_BEATS, False, True, record.lost))
            else:
                segment.append(Window(record.patch, record.seq, record.result.steps, record.result.overrun))
        segments.append(segment)
    return segments, faults


def expected_lines(segments):
    lines = []
    for index, segment in enumerate(segments):
        for window in segment:
            lines.append(f"{index} {window.patch} {window.sequence} {window.steps} {int(window.overrun)}")
    return lines


def read_expected(path):
    segments = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = EXPECTED_LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        index, patch, sequence, steps, overrun = (int(field) for field in match.groups())
        while len(segments) <= index:
            segments.append([])
        segments[index].append(Window(patch, sequence, steps, bool(overrun)))
    return segments


# Hold the simulation's windows to the expected ones, segment by segment and in order
# A run that stopped early is compared as far as it went
def compare(simulated, expected, finished=True):
    faults = []
    counts = {"windows": 0, "overrun": 0, "dropped": 0, "lost": 0, "cut": 0, "service": 0}
    if len(simulated) > len(expected) or (finished and len(simulated) < len(expected)):
        faults.append(f"{len(simulated)} core resets in the simulation, {len(expected)} in the case")
        return faults, counts
    for index, (seen, wanted) in enumerate(zip(simulated, expected)):
        ended = [window for window in seen if not window.lost]
        decoded = [window for window in wanted if not window.lost]
        counts["lost"] += sum(window.lost for window in seen)
        aligned = True
        for order, window in enumerate(ended):
            if order >= len(decoded):
                faults.append(f"segment {index}: window {window.name()} finished in the simulation after the last "
                              f"expected one")
                aligned = False
                break
            model = decoded[order]
            if (window.patch, window.sequence) != (model.patch, model.sequence):
                faults.append(f"segment {index}, window {order}: the simulation finished {window.name()} where "
                              f"{model.name()} was expected")
                aligned = False
                break
            counts["windows"] += 1
            counts["overrun"] += window.overrun
            counts["dropped"] += window.dropped
            if window.steps != model.steps:
                faults.append(f"segment {index}, window {order} ({window.name()}): {window.steps} steps in the "
                              f"simulation, {model.steps} expected")
            if window.overrun != model.overrun:
                faults.append(f"segment {index}, window {order} ({window.name()}): overrun mark {int(window.overrun)} "
                              f"in the simulation, {int(model.overrun)} expected")
            if not window.dropped and not window.stalled:
                counts["service"] += 1
                if window.service != window.steps + SERVICE_CYCLES:
                    faults.append(f"segment {index}, window {order} ({window.name()}): {window.service} cycles from "
                                  f"the take to the last beat without a stall, not W + {SERVICE_CYCLES} = "
                                  f"{window.steps + SERVICE_CYCLES}")

        # A core reset cuts off the windows that had not finished, which can only be the last ones of a segment
        missing = decoded[len(ended):]
        if index < len(expected) - 1:
            counts["cut"] += len(missing)
        elif finished and aligned:
            for window in missing:
                faults.append(f"segment {index}: expected window {window.name()} never finished in the simulation")
    return faults, counts


# Simulate one run and judge its lines
def run_test(arguments, test):
    folder = arguments.cases / test
    log_path = arguments.work / f"{test}.log"
    command = shlex.split(arguments.simulator) + arguments.files + [f"+test={test}", f"+cases={arguments.cases}",
                                                                     f"+period_ns={arguments.period_ns}"]
    say(f"{test}: simulating, log in {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return [f"the simulation took over {arguments.timeout} s"], None
    except OSError as error:
        return [f"cannot start the simulator: {error}"], None
    lines = log_path.read_text(errors="replace").splitlines()
    say(f"{test}: simulation ended with exit {status} after {time.time() - start:.0f} s")

    # A run must reach the testbench's own end
    faults = []
    bench = [line.strip() for line in lines if line.strip().startswith("BENCH ")]
    if status != 0:
        faults.append(f"the simulator ended with exit {status}")
    faults += [line for line in bench if line.startswith("BENCH FAIL")]
    if not bench or bench[-1] != "BENCH PASS":
        faults.append("the simulation did not finish with BENCH PASS")
    finished = not faults
    simulated, parse_faults = parse_log(lines)
    faults += parse_faults
    if not simulated:
        return faults + ["the step monitor printed nothing"], None

    # Take the expected windows from the model, or from a given file
    if arguments.expected:
        if any(window.dropped or window.lost for segment in simulated for window in segment):
            return faults + ["windows were dropped or lost, which a file of expected steps cannot follow"], None
        expected = read_expected(arguments.expected)
        say(f"{test}: expected steps from {arguments.expected}")
    else:
        expected, model_faults = model_segments(folder, simulated)
        if model_faults:
            return faults + model_faults, None
    compare_faults, counts = compare(simulated, expected, finished)
    return faults + compare_faults, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, with the testbench's top")
    parser.add_argument("--tests", nargs="+", required=True, help="runs of the top testbench")
    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--expected", type=pathlib.Path, help="expected steps of a single run, in place of the model")
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("files", nargs="+", help="RTL, models, the testbench and the step monitor")
    arguments = parser.parse_args()

    missing = [path for path in arguments.files if not pathlib.Path(path).is_file()]
    missing += [str(arguments.cases / test / "program.hex") for test in arguments.tests
                if not (arguments.cases / test / "program.hex").is_file()]
    if arguments.expected and not arguments.expected.is_file():
        missing.append(str(arguments.expected))
    if missing:
        say(f"FAIL: no file at {missing[0]}")
        return 1
    if arguments.expected and len(arguments.tests) != 1:
        say("FAIL: a file of expected steps serves one run only")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Simulate the runs side by side and judge each as it ends
    start = time.time()
    failed = []
    totals = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_test, arguments, test): test for test in arguments.tests}
        for future in concurrent.futures.as_completed(futures):
            test = futures[future]
            try:
                faults, counts = future.result()
            except Exception as error:
                faults, counts = [f"the check crashed: {error!r}"], None
            for fault in faults:
                say(f"FAIL: {test}: {fault}")
            if faults:
                failed.append(test)
            if counts:
                for key, value in counts.items():
                    totals[key] = totals.get(key, 0) + value
                state = "fail" if faults else "pass"
                say(f"{test}: {state}: {counts['windows']} windows compared ({counts['overrun']} overrun, "
                    f"{counts['dropped']} dropped), {counts['lost']} lost, {counts['cut']} cut off by a core reset, "
                    f"{counts['service']} services timed")

    elapsed = time.time() - start
    if failed:
        say(f"FAIL: {len(failed)} of {len(arguments.tests)} runs: {' '.join(sorted(failed))} ({elapsed:.0f} s)")
        return 1
    source = arguments.expected or "the model"
    say(f"PASS: {totals.get('windows', 0)} windows of {len(arguments.tests)} runs agree with {source} in steps and "
        f"overrun mark ({totals.get('overrun', 0)} overrun, {totals.get('dropped', 0)} dropped, "
        f"{totals.get('lost', 0)} lost, {totals.get('cut', 0)} cut off by a core reset), and "
        f"{totals.get('service', 0)} windows took W + {SERVICE_CYCLES} cycles ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
