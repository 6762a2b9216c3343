"""Cell models from Liberty"""

import gzip
import re


class UnsupportedCell(Exception):
    pass


# Parse a Liberty function into a tree
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise UnsupportedCell(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise UnsupportedCell(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise UnsupportedCell(f"cannot read function '{text}'")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Read the cells of Liberty files
# Only the groups and attributes that give a cell's logic are kept: pins with their direction and function, ff and latch groups, statetables and the clock-gate attributes.
def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_groups(handle, cells, wanted)
    return cells


def read_groups(handle, cells, wanted):
    stack = []
    cell = None
    group = None
    pending = ""
    for raw in handle:
        if not pending and "{" not in raw and "}" not in raw and (cell is None or len(stack) not in (2, 3)):
            continue
        line = pending + raw.split("//")[0]
        if line.rstrip().endswith("\\"):
            pending = line.rstrip()[:-1] + " "
            continue
        pending = ""
        text = re.sub(r"/\*.*?\*/", "", line).strip()
        if not text:
            continue
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if header:
            kind, argument = header.group(1), header.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = None
                if wanted is None or argument in wanted:
                    cell = {"name": argument, "pins": {}, "state": [], "gating": None}
                    cells[argument] = cell
            elif cell is not None and len(stack) == 3:
                if kind in ("pin", "bus", "bundle"):
                    group = {"kind": kind, "name": argument, "attributes": {}}
                    if kind == "pin":
                        cell["pins"][argument] = group
                    else:
                        cell["state"].append(group)
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    group = {"kind": kind, "name": argument, "attributes": {}}
                    cell["state"].append(group)
                else:
                    group = None
            if text.endswith("}"):
                stack.pop()
            continue
        if text.startswith("}"):
            if stack:
                stack.pop()
            if len(stack) < 3:
                group = None
            if len(stack) < 2:
                cell = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", text)
        if not attribute or cell is None:
            continue
        name, value = attribute.group(1), attribute.group(2).strip().strip('"')
        if len(stack) == 2 and name == "clock_gating_integrated_cell":
            cell["gating"] = value
        elif len(stack) == 3 and group is not None:
            group["attributes"][name] = value


# Describe a cell's signal pins and logic
def describe(cell):
    inputs = []
    outputs = []
    functions = {}
    for name, pin in cell["pins"].items():
        direction = pin["attributes"].get("direction")
        if direction == "input":
            inputs.append(name)
        elif direction == "output":
            outputs.append(name)
            text = pin["attributes"].get("function") or pin["attributes"].get("state_function")
            if text:
                functions[name] = parse_function(text)
    return inputs, outputs, functions


def pin_role(cell, attribute):
    for name, pin in cell["pins"].items():
        if pin["attributes"].get(attribute) == "true":
            return name
    raise UnsupportedCell(f"{cell['name']} has no pin marked {attribute}")


# Write one cell as a Verilog module
def write_model(cell):
    name = cell["name"]
    inputs, outputs, functions = describe(cell)
    if any(group["kind"] in ("bus", "bundle") for group in cell["state"]):
        raise UnsupportedCell(f"{name} has buses")
    for output in outputs:
        if output not in functions:
            raise UnsupportedCell(f"{name} output {output} has no function")
    lines = [f"module {name} ("]
    ports = [f"  input logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Latch a clock gate's enable while the clock is low
    if cell["gating"]:
        if not cell["gating"].startswith("latch_posedge"):
            raise UnsupportedCell(f"{name} is a {cell['gating']} clock gate")
        clock = pin_role(cell, "clock_gate_clock_pin")
        enable = pin_role(cell, "clock_gate_enable_pin")
        output = pin_role(cell, "clock_gate_out_pin")
        test = None
        if any("clock_gate_test_pin" in pin["attributes"] for pin in cell["pins"].values()):
            test = pin_role(cell, "clock_gate_test_pin")
        latched = f"{enable} | {test}" if test and cell["gating"].endswith("precontrol") else enable
        opened = f"{output}_enable"
        lines.append(f"  logic {opened};")
        lines.append(f"  always_latch if (!{clock}) {opened} = {latched};")
        if test and cell["gating"].endswith("postcontrol"):
            lines.append(f"  assign {output} = {clock} & ({opened} | {test});")
        else:
            lines.append(f"  assign {output} = {clock} & {opened};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    # Write the flops and latches
    for group in cell["state"]:
        attributes = group["attributes"]
        variables = [word.strip() for word in group["name"].split(",")]
        if group["kind"] == "ff":
            if "clear" in attributes or "preset" in attributes:
                raise UnsupportedCell(f"{name} has an asynchronous clear or preset")
            clock = parse_function(attributes["clocked_on"])
            edge = "negedge" if clock[0] == "not" else "posedge"
            clock_pin = to_verilog(clock[1] if clock[0] == "not" else clock)
            lines.append(f"  logic {variables[0]};")
            lines.append(f"  always_ff @({edge} {clock_pin}) {variables[0]} <= {to_verilog(parse_function(attributes['next_state']))};")
        elif group["kind"] == "latch":
            if "clear" in attributes or "preset" in attributes:
                raise UnsupportedCell(f"{name} has an asynchronous clear or preset")
            enable = to_verilog(parse_function(attributes["enable"]))
            data = to_verilog(parse_function(attributes["data_in"]))
            lines.append(f"  logic {variables[0]};")
            lines.append(f"  always_latch if ({enable}) {variables[0]} = {data};")
        else:
            raise UnsupportedCell(f"{name} has a {group['kind']} group")
        if len(variables) > 1:
            lines.append(f"  logic {variables[1]};")
            lines.append(f"  assign {variables[1]} = ~{variables[0]};")

    # Write the outputs
    for output in outputs:
        lines.append(f"  assign {output} = {to_verilog(functions[output])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Tell how a cell passes a signal on a scan path
# Gives ("repeater", inverted, output, input) for a buffer or an inverter, ("scan", inverted, output) for a scan flop whose output follows SI with the scan enable high, or None.
def scan_role(cell):
    try:
        inputs, outputs, functions = describe(cell)
    except UnsupportedCell:
        return None
    if cell["gating"]:
        return None
    if len(inputs) == 1 and len(outputs) == 1 and not cell["state"]:
        tree = functions.get(outputs[0])
        if tree == ("name", inputs[0]):
            return ("repeater", 0, outputs[0], inputs[0])
        if tree == ("not", ("name", inputs[0])):
            return ("repeater", 1, outputs[0], inputs[0])
        return None
    flops = [group for group in cell["state"] if group["kind"] == "ff"]
    if len(flops) != 1 or "SI" not in inputs or "SE" not in inputs:
        return None
    variables = [word.strip() for word in flops[0]["name"].split(",")]
    next_state = parse_function(flops[0]["attributes"]["next_state"])
    for output in outputs:
        tree = functions[output]
        seen = []
        for bit in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update(SE=1, SI=bit)
            state = evaluate(next_state, values)
            values[variables[0]] = state
            if len(variables) > 1:
                values[variables[1]] = 1 - state
            seen.append(evaluate(tree, values))
        if seen == [0, 1]:
            return ("scan", 0, output)
        if seen == [1, 0]:
            return ("scan", 1, output)
    return None
