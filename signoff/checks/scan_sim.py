#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist


def say(message):
    print(f"scan-sim: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Follow a net through buffers and inverters to scan inputs and ports
def reach(net, inverted, pins_on, design, roles, seen):
    found = []
    for name, pin in pins_on.get(net, []):
        if name == "PORT":
            if design["ports"][pin] == "output":
                found.append(("port", pin, inverted))
            continue
        master = design["instances"][name][0]
        role = roles.get(master)
        if role is None:
            continue
        if role[0] == "repeater" and pin == role[3] and name not in seen:
            seen.add(name)
            output = design["instances"][name][1].get(role[2])
            if output is not None:
                found += reach(output, inverted ^ role[1], pins_on, design, roles, seen)
        elif role[0] == "scan" and pin == "SI":
            found.append(("flop", name, inverted))
    return found


# Trace one chain from scan_in to scan_out
def trace_chain(index, design, root, pins_on, roles):
    net = root(f"scan_in[{index}]")
    inverted = 0
    members = []
    seen = set()
    while True:
        found = reach(net, inverted, pins_on, design, roles, seen)
        flops = [entry for entry in found if entry[0] == "flop"]
        if len(flops) > 1:
            raise ValueError(f"net {net} reaches {len(flops)} scan inputs")
        if flops:
            _, name, inverted = flops[0]
            if name in seen:
                raise ValueError(f"the chain loops back to {name}")
            seen.add(name)
            members.append(name)
            master, pins = design["instances"][name]
            role = roles[master]
            inverted ^= role[1]
            net = pins.get(role[2])
            if net is None:
                raise ValueError(f"{name} leaves its scan output {role[2]} open")
            net = root(net)
            continue
        ports = [entry for entry in found if entry[0] == "port" and entry[1] == f"scan_out[{index}]"]
        if not ports:
            raise ValueError(f"the chain stops at net {net} after {len(members)} flops without reaching scan_out[{index}]")
        return members, ports[0][2]


def read_flow_log(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"scan: chain (\d+) holds (\d+) flops on (\S+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_hex(path, count):
    values = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line or line.startswith("@"):
            continue
        values += [int(word, 16) for word in line.split()]
    if len(values) != count:
        raise ValueError(f"{path} holds {len(values)} words, not {count}")
    return values


# Run a command into a log, saying every half minute that it still runs
def run(command, log_path, timeout, label):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
        while True:
            try:
                return process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                elapsed = time.time() - start
                if elapsed > timeout:
                    process.kill()
                    process.wait()
                    return None
                say(f"{label} for {elapsed:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", default="tests/models", help="folder of the project's own cell and macro models")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--flow-log", help="log of the stage that stitched the chains")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pattern-bits", type=int, default=320)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=300)
    arguments = parser.parse_args()
    start = time.time()

    # Take a copy of the netlist, since the flow may rewrite it meanwhile
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist_copy)
    say(f"reading {arguments.netlist}")
    try:
        design = netlist.read_netlist(netlist_copy)
    except ValueError as error:
        fail(str(error))
    masters = {master for master, _ in design["instances"].values()}
    say(f"{len(design['instances'])} instances of {len(masters)} cell types in {design['module']}")

    # Read the kit's cells that the netlist uses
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
    roles = {master: cell_models.scan_role(cells[master]) for master in masters if master in cells}

    # Trace the chains
    root, pins_on = netlist.net_pins(design)
    chains = {}
    for index in range(arguments.chains):
        if f"scan_in[{index}]" not in design["ports"] or f"scan_out[{index}]" not in design["ports"]:
            fail(f"the netlist has no scan_in[{index}] or scan_out[{index}]")
        try:
            chains[index] = trace_chain(index, design, root, pins_on, roles)
        except ValueError as error:
            fail(f"chain {index}: {error}")
    lengths = {index: len(members) for index, (members, _) in chains.items()}
    say(f"{arguments.chains} chains of {min(lengths.values())} to {max(lengths.values())} flops traced in the netlist")
    scan_flops = {name for name, (master, _) in design["instances"].items() if (roles.get(master) or ("",))[0] == "scan"}
    chained = {name for members, _ in chains.values() for name in members}
    if chained != scan_flops:
        fail(f"{len(scan_flops - chained)} scan flops lie on no chain")
    if min(lengths.values()) == 0:
        fail("a chain holds no flop")

    # Compare with the stitching log
    if arguments.flow_log:
        if not os.path.isfile(arguments.flow_log):
            fail(f"no flow log at {arguments.flow_log}")
        logged = read_flow_log(arguments.flow_log)
        if sorted(logged) != list(range(arguments.chains)):
            fail(f"the flow log lists chains {sorted(logged)}")
        differ = [index for index in lengths if logged[index] != lengths[index]]
        if differ:
            index = differ[0]
            fail(f"chain {index} holds {lengths[index]} flops in the netlist and {logged[index]} in the flow log")
        say("chain lengths agree with the flow log")

    # Write the stimulus: zeros through the longest chain, the pattern, then zeros again
    longest = max(lengths.values())
    flush = longest + 1
    cycles = 2 * flush + arguments.pattern_bits
    patterns = {}
    for index in range(arguments.chains):
        generator = random.Random(arguments.seed * 1000 + index)
        patterns[index] = [generator.randint(0, 1) for _ in range(arguments.pattern_bits)]
    stimulus = []
    for cycle in range(cycles):
        word = 0
        offset = cycle - flush
        for index in range(arguments.chains):
            if 0 <= offset < arguments.pattern_bits:
                word |= patterns[index][offset] << index
        stimulus.append(word)
    stimulus_path = os.path.join(arguments.work, "stimulus.hex")
    response_path = os.path.join(arguments.work, "response.hex")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in stimulus) + "\n")
    say(f"stimulus of {cycles} cycles: {flush} zeros, a {arguments.pattern_bits}-bit pattern per chain, {flush} zeros")

    # Write the cell models
    models_path = os.path.join(arguments.work, "cells.v")
    with open(models_path, "w") as handle:
        for master in sorted(masters):
            if master in own_models:
                continue
            try:
                handle.write(cell_models.write_model(cells[master]))
            except cell_models.UnsupportedCell as error:
                fail(f"no model: {error}")
    say(f"{len(masters) - len(own_models)} cell models written from Liberty, {len(own_models)} taken from {arguments.models}")

    # Build the simulation
    build_folder = os.path.join(arguments.work, "obj")
    command = shlex.split(arguments.verilator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
        "-Mdir", build_folder, "--build-jobs", str(arguments.threads), "--x-assign", "unique", "--x-initial", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        models_path, *own_models.values(), netlist_copy, arguments.bench]
    say(f"building with {shlex.split(arguments.verilator)[0]} on {arguments.threads} threads")
    build_start = time.time()
    status = run(command, os.path.join(arguments.work, "build.log"), arguments.build_timeout, "building")
    if status is None:
        fail(f"the build took over {arguments.build_timeout} s")
    if status != 0:
        fail(f"the build failed (exit {status}), see {arguments.work}/build.log")
    say(f"built in {time.time() - build_start:.0f} s")

    # Shift the chains
    binary = os.path.join(build_folder, "Vscan_shift_tb")
    command = [binary, f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    run_log = os.path.join(arguments.work, "run.log")
    status = run(command, run_log, arguments.run_timeout, "shifting")
    for line in open(run_log):
        if line.startswith("scan:"):
            say(line[len("scan:"):].strip())
    if status is None:
        fail(f"the simulation took over {arguments.run_timeout} s")
    if status != 0:
        fail(f"the simulation failed (exit {status}), see {run_log}")
    if not os.path.isfile(response_path):
        fail("the simulation wrote no responses")
    try:
        response = read_hex(response_path, cycles)
    except ValueError as error:
        fail(str(error))

    # Compare each chain's output with its input, delayed by its length
    faults = 0
    for index in range(arguments.chains):
        members, inverted = chains[index]
        length = len(members)
        bit = lambda words, cycle: words[cycle] >> index & 1
        wrong = [cycle for cycle in range(length - 1, cycles) if bit(response, cycle) != bit(stimulus, cycle - length + 1) ^ inverted]
        polarity = "inverted" if inverted else "true"
        if not wrong:
            say(f"pass: chain {index}: {length} flops, the pattern returned {polarity} after {length} cycles")
            continue
        faults += 1
        seen_after = None
        pattern = patterns[index]
        for delay in range(1, cycles - flush - len(pattern) + 2):
            window = [bit(response, flush + delay - 1 + offset) for offset in range(len(pattern))]
            if window == pattern or window == [1 - value for value in pattern]:
                seen_after = delay
                break
        found = f"the pattern returned after {seen_after} cycles" if seen_after else "the pattern never returned"
        say(f"FAIL: chain {index}: {length} flops, {len(wrong)} of {cycles - length + 1} cycles wrong from cycle {wrong[0]}, {found}")

    elapsed = time.time() - start
    if faults:
        fail(f"{faults} of {arguments.chains} chains did not shift ({elapsed:.0f} s)")
    say(f"PASS: {arguments.chains} chains, {len(chained)} flops, {arguments.pattern_bits}-bit patterns at 10 ns ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
