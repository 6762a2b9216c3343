#!/usr/bin/env python3
"""Four-state simulation from an unknown start"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time


def say(message):
    print(f"xprop: {message}", flush=True)


# Run one testbench run and judge what it printed
def run_test(arguments, test, files):
    command = shlex.split(arguments.simulator) + files + [f"+test={test}", f"+cases={arguments.cases}",
                                                          f"+period_ns={arguments.period_ns}"]
    log_path = os.path.join(arguments.work, f"{test}.log")
    say(f"{test}: running from an unknown start, log in {log_path}")
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return [f"cannot start {command[0]}: {error}"]
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.search(r"reset|initialization|register 0x0002|BENCH", line):
                say(f"{test}: {line.strip()}")
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        return [f"the run took over {arguments.timeout} s"]

    # Judge the run
    faults = []
    if status != 0:
        faults.append(f"the simulator ended with exit {status}")
    bench_lines = [line for line in lines if line.strip()]
    failures = [line for line in bench_lines if "BENCH FAIL" in line]
    faults += failures
    if not any("reset released" in line for line in bench_lines):
        faults.append("no reset was released")
    if not any("initialization done" in line for line in bench_lines):
        faults.append("the initialization never finished")
    status_reads = [line for line in bench_lines if re.search(r"register 0x0002 = 0x", line)]
    unknown_reads = [line for line in status_reads if re.search(r"= 0x\S*[xXzZ]", line)]
    if not status_reads:
        faults.append("STATUS was never read")
    faults += [f"STATUS read with unknown bits: {line.strip()}" for line in unknown_reads]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        faults.append(f"the run did not end with BENCH PASS (last line: {bench_lines[-1].strip() if bench_lines else 'none'})")
    if not faults:
        say(f"{test}: pass: no unknown control output after the resets, {len(status_reads)} STATUS reads known "
            f"({time.time() - start:.0f} s)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, with the bench's top")
    parser.add_argument("--tests", nargs="+", default=["power_up"], help="runs of the top testbench")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("files", nargs="+", help="RTL, models and the testbench")
    arguments = parser.parse_args()

    missing = [path for path in arguments.files if not os.path.isfile(path)]
    if missing:
        say(f"FAIL: no file at {missing[0]}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    failed = []
    for test in arguments.tests:
        for fault in run_test(arguments, test, arguments.files):
            say(f"FAIL: {test}: {fault}")
            failed.append(test)
    if failed:
        say(f"FAIL: {len(set(failed))} of {len(arguments.tests)} runs showed unknown values or did not finish")
        return 1
    say(f"PASS: {len(arguments.tests)} runs with no unknown ro_ready, corr_valid, corr_last, cfg_ack or STATUS after the resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
