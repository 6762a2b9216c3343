#!/usr/bin/env python3
"""Testbench runs on a netlist"""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist


def say(message):
    print(f"netlist-bench: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Run a command with a time limit, its output in a log
def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")


# Judge one run from its log, the simulator's closing report aside: the last line must be BENCH PASS
def judge(log_path, status):
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace") if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    if failures:
        return failures[0].strip()
    if status != 0:
        return f"the simulation ended with exit {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the run did not end with BENCH PASS"
    return None


# Build the testbench around a copy of the netlist, since the flow may rewrite it meanwhile
def build(arguments):
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    if not arguments.lib:
        fail("no Liberty files given")
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist_copy)
    say(f"reading {arguments.netlist}")
    try:
        design = netlist.read_netlist(netlist_copy)
    except ValueError as error:
        fail(str(error))
    masters = {master for master, _ in design["instances"].values()}
    say(f"{len(design['instances'])} instances of {len(masters)} cell types in {design['module']}")

    # Write models of the kit's cells from Liberty, and take the project's own for the SRAMs
    say(f"reading {len(arguments.lib)} Liberty files")
    cells = cell_models.read_liberty(arguments.lib, masters)
    own_models = {}
    for master in sorted(masters):
        path = os.path.join(arguments.models, master + ".sv")
        if os.path.isfile(path):
            own_models[master] = path
    missing = sorted(masters - set(cells) - set(own_models))
    if missing:
        fail(f"no Liberty cell or model for {', '.join(missing[:5])}")
    models_path = os.path.join(arguments.work, "cells.v")
    with open(models_path, "w") as handle:
        for master in sorted(masters - set(own_models)):
            try:
                handle.write(cell_models.write_model(cells[master]))
            except cell_models.UnsupportedCell as error:
                fail(f"no model: {error}")
    say(f"{len(masters) - len(own_models)} cell models written from Liberty, {len(own_models)} taken from {arguments.models}")

    # Build the testbench around the netlist
    build_folder = os.path.join(arguments.work, "obj")
    command = shlex.split(arguments.verilator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "halley_dec_tb",
        "-Mdir", build_folder, "--build-jobs", str(arguments.threads), "--x-assign", "unique", "--x-initial", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        models_path, *sorted(own_models.values()), netlist_copy, arguments.bench]
    say(f"building with {shlex.split(arguments.verilator)[0]} on {arguments.threads} threads")
    build_start = time.time()
    status = run(command, os.path.join(arguments.work, "build.log"), arguments.build_timeout)
    if status is None:
        fail(f"the build took over {arguments.build_timeout} s")
    if status != 0:
        fail(f"the build failed (exit {status}), see {arguments.work}/build.log")
    say(f"built in {time.time() - build_start:.0f} s")
    return os.path.join(build_folder, "Vhalley_dec_tb")


# Run each case from a random start
def run_tests(arguments, binary, start):
    faults = 0
    for test in arguments.tests:
        log_path = os.path.join(arguments.work, f"{test}.log")
        command = [binary, f"+test={test}", f"+period_ns={arguments.period_ns}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
        say(f"{test}: running, log in {log_path}")
        run_start = time.time()
        status = run(command, log_path, arguments.run_timeout)
        if status is None:
            fault = f"the run took over {arguments.run_timeout} s"
        else:
            fault = judge(log_path, status)
        if fault:
            faults += 1
            say(f"FAIL: {test}: {fault}")
        else:
            say(f"pass: {test}: BENCH PASS ({time.time() - run_start:.0f} s)")

    elapsed = time.time() - start
    if faults:
        fail(f"{faults} of {len(arguments.tests)} runs failed on {arguments.netlist} ({elapsed:.0f} s)")
    say(f"PASS: {len(arguments.tests)} runs on {arguments.netlist} ({elapsed:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", help="Liberty files of the cells")
    parser.add_argument("--prebuilt", help="work folder of an earlier build of the same netlist, whose simulation is run again")
    parser.add_argument("--models", default="tests/models", help="folder of the project's own cell and macro models")
    parser.add_argument("--bench", default="tb/halley_dec_tb.sv")
    parser.add_argument("--tests", nargs="+", required=True, help="case folders under tests/cases to run")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    for test in arguments.tests:
        if not os.path.isfile(os.path.join("tests", "cases", test, "program.hex")):
            fail(f"no case folder tests/cases/{test}")
    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    if arguments.prebuilt:
        binary = os.path.join(arguments.prebuilt, "obj", "Vhalley_dec_tb")
        if not os.path.isfile(binary):
            fail(f"no simulation built in {arguments.prebuilt}")
        say(f"running the simulation of {arguments.netlist} built in {arguments.prebuilt}")
    else:
        binary = build(arguments)
    run_tests(arguments, binary, start)
    return 0



if __name__ == "__main__":
    sys.exit(main())
