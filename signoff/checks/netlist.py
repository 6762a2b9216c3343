"""Netlist reading"""

import re
from collections import defaultdict


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Read the ports and instances of a flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    aliases = []
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            module = re.match(r"module\s+(\S+)", statement).group(1)
        elif keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read the statement '{statement[:80]}'")
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = net.strip()
                if net and not net.startswith("{"):
                    pins[pin] = plain(net)
            instances[plain(name)] = (master, pins)
    return {"module": module, "ports": ports, "instances": instances, "aliases": aliases}


# Give each net the name of the net that an assign joins it to
def joined_nets(design):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in design["aliases"]:
        parent[root(left)] = root(right)
    return root


# Map each net to the instance pins and ports on it
def net_pins(design):
    root = joined_nets(design)
    pins_on = defaultdict(list)
    for name, (master, pins) in design["instances"].items():
        for pin, net in pins.items():
            pins_on[root(net)].append((name, pin))
    for port in design["ports"]:
        pins_on[root(port)].append(("PORT", port))
    return root, pins_on
