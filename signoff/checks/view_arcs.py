#!/usr/bin/env python3
"""Timing model arcs against the block"""

import argparse
import os
import re
import sys


def say(message):
    print(f"view-arcs: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Read Liberty into nested groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(values)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return node

    first = tokens.index("{")
    kind, arguments = tokens[0], [value.strip('"') for value in tokens[2:first - 1] if value != ","]
    position = first + 1
    return group(kind, arguments)


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def walk(node, kind):
    for child in node["groups"]:
        if child["kind"] == kind:
            yield child
        yield from walk(child, kind)


# Take each arc at zero transition and at the pin's own load
# Every table then starts at the wanted point, so its first value is read without interpolation.
def view_arcs(library):
    templates = {}
    for template in walk(library, "lu_table_template"):
        templates[template["args"][0]] = {key: [float(item) for item in template["attrs"][key][0].split(",")]
                                          for key in ("index_1", "index_2") if key in template["attrs"]}
    arcs = {}
    for pin in walk(library, "pin"):
        name = pin["args"][0]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", "")
            tables = {table["kind"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                keys = ("rise_constraint", "fall_constraint")
                arc = "setup" if kind == "setup_rising" else "hold"
                pick = max
            elif kind == "rising_edge":
                keys = ("cell_rise", "cell_fall")
                early = "sdf_cond" in timing["attrs"]
                arc = "clock_to_output_early" if early else "clock_to_output"
                pick = min if early else max
            else:
                continue
            values = []
            for key in keys:
                if key not in tables:
                    raise ValueError(f"{name}: {kind} arc has no {key}")
                table = tables[key]
                template = templates.get(table["args"][0], {})
                if template.get("index_1", [0.0])[0] != 0.0:
                    raise ValueError(f"{name}: {key} does not start at zero transition")
                values.append(numbers(table["attrs"]["values"])[0][0])
            arcs[(name, arc, clock)] = pick(values)
    return arcs


def read_block(path):
    rows = {}
    bounded = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, arc, clock, value = line.rstrip("\n").split("\t")
        if arc == "bounded":
            bounded.append(port)
        else:
            rows[(port, arc, clock)] = float(value)
    return rows, bounded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty timing model")
    parser.add_argument("--block", required=True, help="port timing of the routed block at the view's corner")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    for path in (arguments.view, arguments.block):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    say(f"reading {arguments.view}")
    try:
        arcs = view_arcs(parse_liberty(open(arguments.view).read()))
    except (ValueError, IndexError, KeyError) as error:
        fail(f"{arguments.view}: cannot read: {error}")
    block, bounded = read_block(arguments.block)
    say(f"{len(arcs)} arcs in the view, {len(block)} measured on the block; not compared, bounded by a maximum delay: "
        + (", ".join(bounded) or "none"))
    if not block:
        fail(f"{arguments.block} holds no measured arc")

    # Compare every arc that either side has
    faults = []
    worst = {}
    for key in sorted(set(arcs) | set(block)):
        port, arc, clock = key
        if port in bounded:
            continue
        if key not in arcs:
            faults.append(f"{port} {arc} to {clock}: in the block, not in the view")
            continue
        if key not in block:
            faults.append(f"{port} {arc} to {clock}: in the view, not in the block")
            continue
        difference = arcs[key] - block[key]
        allowed = max(arguments.tolerance_ps, arguments.tolerance_pct / 100 * abs(block[key]))
        if abs(difference) > allowed:
            faults.append(f"{port} {arc} to {clock}: view {arcs[key]:.2f} ps, block {block[key]:.2f} ps, "
                          f"off by {difference:+.2f} (allowed {allowed:.2f})")
        if arc not in worst or abs(difference) > abs(worst[arc][1]):
            worst[arc] = (port, difference)
    for arc, (port, difference) in sorted(worst.items()):
        say(f"{arc}: largest difference {difference:+.2f} ps at {port}")
    if faults:
        for fault in faults[:10]:
            say(f"FAIL: {fault}")
        fail(f"{len(faults)} arcs differ beyond {arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g}%")
    say(f"PASS: {len(block)} arcs within {arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
