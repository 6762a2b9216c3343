#!/usr/bin/env python3
# Cell profile of a netlist

import argparse
import collections
import re
import sys

UNITS = [
    ("u_match_engine.u_sequencer.u_members.", "member table"),
    ("u_match_engine.u_sequencer.u_edges.", "edge list and table"),
    ("u_match_engine.u_sequencer.", "sequencer"),
    ("u_match_engine.u_loader.", "loader and qubit table"),
    ("u_match_engine.u_queue.", "window queue"),
    ("u_match_engine.gen_carry", "carried rounds"),
    ("u_match_engine.", "engine control and banks"),
    ("gen_lane", "filter lanes"),
    ("u_update_scheduler.", "update scheduler"),
    ("u_erasure_unit.", "erasure unit"),
    ("u_history_control.", "history"),
    ("u_readout_ingress.", "ingress"),
    ("u_correction_egress.", "egress"),
    ("u_config_", "configuration and resets"),
    ("u_core_reset_sync.", "configuration and resets"),
    ("u_cfg_reset_sync.", "configuration and resets"),
]

PORT_UNITS = [("ro_", "ingress"), ("corr_", "egress"), ("cfg_", "configuration and resets"),
              ("scan_", "configuration and resets")]

# Routed cells by the name that each step gives them
STEPS = [
    (r"rebuffer\d+$", "setup repair buffers"),
    (r"remap\d+$", "logic rebuilt by repair"),
    (r"hold\d+$", "hold repair"),
    (r"clkbuf_", "clock trees"),
    (r"(scan_enable|core_reset|core_reset_inverse)_(leaf|upper)_", "scan enable and reset trees"),
    (r"(input|output|load_slew)\d+$", "port and limit buffers"),
    (r"scan_out_buffer_", "port and limit buffers"),
]

CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def read_lef_directions(paths):
    """Return {cell: {pin: direction}} from LEF files."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return cells


def read_netlist(path):
    """Return the top's output ports and its instances as (cell, name, {pin: net})."""
    instances = []
    outputs = []
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "wire"):
            continue
        if words[0] == "output":
            outputs.extend(word for word in words[1:] if not word.startswith("["))
            continue
        if words[0] == "assign" or len(words) < 2 or "(" not in statement:
            sys.exit(f"cell_profile: FAIL: unread statement: {statement.strip()[:120]}")
        cell = words[0]
        name = words[1].lstrip("\\")
        pins = {}
        for pin, expression in CONNECTION.findall(statement):
            if expression.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in expression[1:-1].split(",")]
                for offset, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = net
            elif expression:
                pins[pin] = expression.lstrip("\\").strip()
        if not pins:
            sys.exit(f"cell_profile: FAIL: no connection read in {name}")
        instances.append((cell, name, pins))
    return outputs, instances


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith(("DFF", "SDF")):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith(("AO", "OA")):
        return "AND-OR and OR-AND gates"
    if base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "adders and XOR"
    if base.startswith("TIE"):
        return "tie cells"
    return "other logic"


def attribute(instances, directions, outputs):
    """Give each cell the unit of its own name, or else of the nearest registers, macros and ports that it feeds."""
    driver = {}
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            sys.exit(f"cell_profile: FAIL: no LEF view of {cell}")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"cell_profile: FAIL: {cell} has no pin {pin}")
            if direction == "output":
                driver[net] = index
            else:
                loads[net].append(index)

    unit = [None] * len(instances)
    for index, (cell, name, pins) in enumerate(instances):
        kind = kind_of(cell)
        if kind in ("registers", "clock gates") or cell.startswith("fakeram"):
            unit[index] = unit_of(name) or "other"

    # Walk back from the named cells and the output ports, one level of logic at a time
    frontier = collections.defaultdict(collections.Counter)
    def vote(net, label):
        source = driver.get(net)
        if source is not None and unit[source] is None:
            frontier[source][label] += 1
    for index, (cell, name, pins) in enumerate(instances):
        if unit[index] is not None:
            for pin, net in pins.items():
                if directions[cell][pin] != "output":
                    vote(net, unit[index])
    for port in outputs:
        label = next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), "other")
        vote(port, label)
        for bit in range(256):
            vote(f"{port}[{bit}]", label)
    while frontier:
        level = frontier
        frontier = collections.defaultdict(collections.Counter)
        for index, votes in level.items():
            unit[index] = votes.most_common(1)[0][0]
        for index in level:
            cell, name, pins = instances[index]
            for pin, net in pins.items():
                if directions[cell][pin] != "output":
                    vote(net, unit[index])
    return unit, driver


def register_inverters(instances, directions, driver):
    """Mark the inverters whose input is a register's inverted output."""
    marked = set()
    for index, (cell, name, pins) in enumerate(instances):
        if kind_of(cell) != "inverters":
            continue
        source = driver.get(pins.get("A"))
        if source is not None and kind_of(instances[source][0]) == "registers":
            marked.add(index)
    return marked


def print_table(title, rows, columns):
    width = max(len(row) for row in rows) if rows else 10
    print(f"\n{title}")
    print(f"{'':{width}}  " + "  ".join(f"{column:>9}" for column in columns))
    for row, counts in rows.items():
        print(f"{row:{width}}  " + "  ".join(f"{counts.get(column, 0):>9,}" for column in columns))


def profile_units(instances, directions, outputs):
    print(f"profile: {len(instances):,} instances read")
    unit, driver = attribute(instances, directions, outputs)
    behind = register_inverters(instances, directions, driver)
    kinds = ["registers", "register inverters", "inverters", "buffers", "AND-OR and OR-AND gates",
             "adders and XOR", "clock gates", "tie cells", "other logic"]
    table = collections.defaultdict(collections.Counter)
    for index, (cell, name, pins) in enumerate(instances):
        if cell.startswith("fakeram"):
            continue
        kind = "register inverters" if index in behind else kind_of(cell)
        label = unit[index] or "unreached"
        table[label][kind] += 1
        table[label]["total"] += 1
        table["total"][kind] += 1
        table["total"]["total"] += 1
    order = sorted((label for label in table if label != "total"), key=lambda label: -table[label]["total"])
    rows = {label: table[label] for label in order + ["total"]}
    print_table("cells by unit and kind", rows, ["total"] + kinds)
    return unit


def step_of(name):
    if re.fullmatch(r"_\d+_", name) or unit_of(name):
        return "synthesis"
    for pattern, step in STEPS:
        if re.match(pattern, name):
            return step
    return "other"


def profile_steps(instances):
    table = collections.defaultdict(collections.Counter)
    for cell, name, pins in instances:
        if cell.startswith("fakeram"):
            continue
        step = step_of(name)
        table[step][kind_of(cell)] += 1
        table[step]["total"] += 1
        table["total"][kind_of(cell)] += 1
        table["total"]["total"] += 1
    if table["other"]["total"]:
        print(f"profile: {table['other']['total']} cells have a name of no known step")
    kinds = ["registers", "inverters", "buffers", "AND-OR and OR-AND gates", "adders and XOR", "clock gates", "other logic"]
    order = ["synthesis"] + [step for _, step in STEPS if step != "synthesis"] + ["other", "total"]
    rows = {step: table[step] for step in dict.fromkeys(order) if table[step]["total"] or step == "total"}
    print_table("routed cells by the step that added them", rows, ["total"] + kinds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to profile by unit and kind")
    parser.add_argument("--routed", help="routed netlist to profile by step")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"profile: {len(directions)} LEF cells read")
    outputs, instances = read_netlist(args.netlist)
    profile_units(instances, directions, outputs)
    if args.routed:
        outputs, routed = read_netlist(args.routed)
        print(f"profile: {len(routed):,} routed instances read")
        profile_units(routed, directions, outputs)
        profile_steps(routed)


if __name__ == "__main__":
    main()
