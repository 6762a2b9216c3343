#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from fractions import Fraction

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Faults:
    def __init__(self):
        self.count = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}: {name}: {detail}")
        if not ok:
            self.count += 1


def read_settings(folder):
    """Read the plain 'set name value' lines of the stage settings"""
    settings = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".tcl"):
            continue
        for line in open(os.path.join(folder, file_name)):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Read each macro's size, class and pin directions"""
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(path, section):
    """Give the statements of one DEF section, each joined into one line"""
    inside = False
    text = ""
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the outline, components, pins, nets and blockages of a DEF"""
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = [value / design["units"] for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            break
    units = design["units"]
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units if x else None, "y": int(y) / units if y else None, "orient": orient}
    for text in statements(path, "PINS"):
        name = unescape(text.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "special": "+ SPECIAL" in text}
    for text in statements(path, "NETS"):
        name = unescape(text.split()[1])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
        design["nets"][name] = pins
    for text in statements(path, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|\+ SHAPE \S+) (M\d)", text))
    for text in statements(path, "BLOCKAGES"):
        numbers = [int(value) / units for value in re.findall(r"-?\d+", text)]
        if text.startswith("- PLACEMENT") and len(numbers) >= 4:
            design["blockages"].append({"soft": "+ SOFT" in text, "box": numbers[:4]})
    return design


def macro_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def cell_area(design, masters, include):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and include(master):
            total += master["size"][0] * master["size"][1]
    return total


def pin_index(design, masters):
    """Map each instance pin to its net, and each net to its driver and readers"""
    pin_net = {}
    drivers = {}
    readers = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    readers[net].append(("PIN", pin))
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    return pin_net, drivers, readers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="the placed design")
    parser.add_argument("--floorplan", help="the floorplan before placement, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    faults = Faults()
    lefs = arguments.lef or [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    print(f"reading {arguments.settings}, {len(lefs)} LEF files and {arguments.placed}")
    settings = read_settings(arguments.settings)
    masters = read_lefs(lefs)
    design = read_def(arguments.placed)
    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = float(settings["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"core {core_width:.2f} x {core_height:.2f} um, {len(components)} components, {len(design['nets'])} nets")

    # Check the outline
    # The die must be exactly 3:2 in database units and a whole number of die steps tall, which puts both sides on the grid.
    units = design["units"]
    die_width = round((die_x1 - die_x0) * units)
    die_height = round((die_y1 - die_y0) * units)
    aspect = Fraction(settings["die_aspect"])
    step = round(float(settings["die_step"]) * units)
    exact = die_width * aspect.denominator == die_height * aspect.numerator
    faults.check("die aspect", exact and die_height % step == 0,
                 f"die {die_width / units:.2f} x {die_height / units:.2f} um, {die_width / die_height:.4f} against exactly "
                 f"{aspect.numerator}:{aspect.denominator}, {die_height / step:g} steps of {step / units} um tall")

    # Check the utilization at sizing and after placement
    def is_logic(master):
        return master["class"].startswith("CORE") and "WELLTAP" not in master["class"] and "SPACER" not in master["class"]

    def is_block(master):
        return master["class"].startswith("BLOCK")

    wanted = float(settings["core_utilization"])
    start_utilization = wanted
    if arguments.floorplan:
        start = read_def(arguments.floorplan)
        start_area = cell_area(start, masters, is_logic) + cell_area(start, masters, is_block)
        start_utilization = start_area / core_width / core_height
        if settings.get("core_size"):
            held = [float(value) for value in settings["core_size"]]
            faults.check("held outline", abs(core_width - held[0]) < 1e-3 and abs(core_height - held[1]) < 1e-3,
                         f"core {core_width:.3f} x {core_height:.3f} um against {held[0]} x {held[1]}, utilization {100 * start_utilization:.2f}%")
        else:
            faults.check("starting utilization", abs(start_utilization - wanted) <= 0.005,
                         f"{100 * start_utilization:.2f}% against {100 * wanted:.0f}% (cells after the scan swap and SRAMs)")
    # Bound the growth in placement from the start, which is the netlist's own sizing once the outline is held
    placed_area = cell_area(design, masters, is_logic) + cell_area(design, masters, is_block)
    placed_utilization = placed_area / core_width / core_height
    faults.check("placed utilization", start_utilization - 0.005 <= placed_utilization <= start_utilization + 0.08,
                 f"{100 * placed_utilization:.2f}% against a start of {100 * start_utilization:.2f}%, at most 8 points over it")

    # Check that every instance is placed
    unplaced = [name for name, component in components.items() if component["status"] not in ("PLACED", "FIXED")]
    faults.check("placement", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Check the macros
    macros = {name: component for name, component in components.items() if is_block(masters[component["master"]])}
    faults.check("macro count", len(macros) == 8, f"{len(macros)} SRAMs")
    boxes = {name: macro_box(component, masters[component["master"]]) for name, component in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        on_track = abs(box[1] / 0.048 - round(box[1] / 0.048)) < 1e-6
        faults.check(f"macro {name}", component["status"] == "FIXED" and orient in ("R0", "MY") and on_track,
                     f"{component['status']}, {orient}, at ({box[0]:.3f}, {box[1]:.3f}), M4 pins {'on' if on_track else 'off'} track")
    roles = {}
    for name, component in macros.items():
        lane = re.search(r"gen_lane\[(\d+)\]\.u_post_bank", name)
        if component["master"] == "fakeram_256x64" and lane:
            roles[f"L{lane.group(1)}"] = name
        elif component["master"] == "fakeram_256x64" and "u_weight_bank" in name:
            roles["W"] = name
        elif component["master"] == "fakeram7_256x256":
            roles["H"] = name
        elif "u_node_bank0" in name:
            roles["N0"] = name
        elif "u_node_bank1" in name:
            roles["N1"] = name
    middle = (core[0] + core[2]) / 2
    south = lambda role: abs(boxes[roles[role]][1] - core[1]) < 1e-3
    north = lambda role: abs(boxes[roles[role]][3] - core[3]) < 1e-3
    pins_east = lambda role: ORIENT_NAMES[components[roles[role]]["orient"]] == "MY"
    for role in sorted(role for role in roles if role.startswith("L")):
        lane = int(role[1:])
        flush = north(role) if lane % 2 else south(role)
        faults.check(f"posterior bank {role}", flush and boxes[roles[role]][2] <= middle and pins_east(role),
                     f"flush {'north' if lane % 2 else 'south'}, west half, pins east")
    if "H" in roles:
        centre = (boxes[roles["H"]][0] + boxes[roles["H"]][2]) / 2
        faults.check("history bank", south("H") and abs(centre - middle) <= 0.1 * core_width and pins_east("H"),
                     f"flush south, centre {centre - core[0]:.1f} um of {core_width:.1f}, pins east")
    if "N0" in roles and "N1" in roles:
        gap = boxes[roles["N1"]][0] - boxes[roles["N0"]][2]
        facing = pins_east("N0") and not pins_east("N1")
        faults.check("node banks", north("N0") and north("N1") and boxes[roles["N0"]][0] >= middle and 18 <= gap <= 25 and facing,
                     f"flush north, east half, {gap:.2f} um apart, pins {'facing' if facing else 'not facing'}")
    if "W" in roles:
        faults.check("weight bank", south("W") and boxes[roles["W"]][0] >= middle and not pins_east("W"),
                     "flush south, east half, pins west")

    # Check the keep-outs
    halo = float(settings["macro_halo"])
    intruders = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or not is_logic(master) or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        for box in boxes.values():
            if x0 < box[2] + halo - 1e-3 and x1 > box[0] - halo + 1e-3 and y0 < box[3] + halo - 1e-3 and y1 > box[1] - halo + 1e-3:
                intruders += 1
                break
    faults.check("macro halos", intruders == 0, f"{intruders} cells within {halo} um of a macro")
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    keepout = float(settings["pin_keepout"])
    strips = 0
    for name, box in boxes.items():
        east = ORIENT_NAMES[components[name]["orient"]] == "MY"
        edge = box[2] if east else box[0]
        if any(abs((blockage[0] if east else blockage[2]) - edge) < 1e-3 and blockage[1] <= box[1] + 1e-3 and blockage[3] >= box[3] - 1e-3
               for blockage in soft):
            strips += 1
    faults.check("pin-side keep-outs", strips == len(boxes), f"{strips} of {len(boxes)} macros have a soft strip of {keepout} um on their pin side")
    if "H" in roles:
        history = boxes[roles["H"]]
        reach = float(settings["history_channel"])
        near = [blockage for blockage in soft
                if blockage[0] <= history[2] + reach and blockage[2] >= history[0] - reach and blockage[3] - blockage[1] <= reach + 1e-3]
        faults.check("history channel mouths", len(near) > 0, f"{len(near)} soft blockages at the channel mouths")

    # Check the pin sides
    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"], "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        return min(distances, key=distances.get)

    sides = [(r"ro_", "west"), (r"corr_", "east"), (r"cfg_|clk_cfg$|rst_cfg_n$", "north"),
             (r"scan_|test_mode$|clk_core$|rst_core_n$", "south")]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for pattern, wanted_side in sides:
        group = [name for name in signal_pins if re.match(pattern, name)]
        wrong = [name for name in group if side(signal_pins[name]) != wanted_side]
        faults.check(f"{wanted_side} pins", group and not wrong, f"{len(group)} pins" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    for name in ("clk_core", "rst_core_n"):
        pin = signal_pins.get(name)
        offset = abs(pin["x"] - (die_x0 + die_x1) / 2) if pin and pin["x"] is not None else math.inf
        faults.check(f"{name} at the south centre", offset <= 0.15 * (die_x1 - die_x0), f"{offset:.1f} um from the centre")

    # Check the layers
    top = settings["top_signal_layer"]
    high = [name for name, pin in signal_pins.items() if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    faults.check("signal pin layers", not high, f"{len(high)} signal pins above {top}")
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        faults.check(f"{key} setting", LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top), f"{settings[key]}")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    faults.check("supply pins", supply_layers == {"M9"}, f"on {', '.join(sorted(layer for layer in supply_layers if layer))}")
    faults.check("supply mesh", {"M8", "M9"} <= design["special_layers"], f"grid layers {', '.join(sorted(design['special_layers']))}")

    # Trace the scan chains
    pin_net, drivers, readers = pin_index(design, masters)

    def is_repeater(inst):
        """A buffer or an inverter: one input A and one output Y"""
        pins = masters.get(components[inst]["master"], {}).get("pins", {})
        return {pin: direction for pin, direction in pins.items() if pin not in ("VDD", "VSS")} == {"A": "INPUT", "Y": "OUTPUT"}

    def source(net):
        """The cell or port that drives a net, through buffers, inverters and clock gates"""
        seen = 0
        while net in drivers and seen < 100:
            inst, pin = drivers[net]
            if inst == "PIN":
                return inst, pin
            if is_repeater(inst):
                net = pin_net.get((inst, "A"))
            elif components[inst]["master"].startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            else:
                return inst, pin
            seen += 1
        return None, None

    def reach(net):
        """The pins and ports that a net reaches, through buffers and inverters"""
        found = []
        for inst, pin in readers.get(net, []):
            if inst != "PIN" and is_repeater(inst):
                found += reach(pin_net.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    def clock_of(inst):
        kind, port = source(pin_net.get((inst, "CLK")))
        return port if kind == "PIN" else None

    flops = {name: component["master"] for name, component in components.items() if re.match(r"(SDFH|DFFHQN)", component["master"])}
    scan_flops = {name for name, master in flops.items() if master.startswith("SDFH")}
    clocks = {name: clock_of(name) for name in flops}
    chain_count = int(settings["scan_chains"])
    chains = {}
    for index in range(chain_count):
        members = []
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        while net is not None and len(members) <= len(scan_flops):
            following = [(inst, pin) for inst, pin in reach(net) if pin == "SI"]
            if not following:
                break
            inst = following[0][0]
            members.append(inst)
            net = pin_net.get((inst, "QN"))
        ends = net is not None and ("PIN", f"scan_out[{index}]") in reach(net)
        chains[index] = (members, ends)
    linked = [index for index, (members, ends) in chains.items() if members and ends]
    faults.check("chain ends", len(linked) == chain_count, f"{len(linked)} of {chain_count} chains run from scan_in to scan_out")
    in_chains = [name for members, _ in chains.values() for name in members]
    faults.check("chain members", sorted(in_chains) == sorted(scan_flops),
                 f"{len(in_chains)} links for {len(scan_flops)} scan flops, each once")
    domains = defaultdict(list)
    mixed = []
    for index, (members, _) in chains.items():
        chain_clocks = {clocks.get(name) for name in members}
        if len(chain_clocks) != 1:
            mixed.append(index)
        else:
            domains[chain_clocks.pop()].append(len(members))
    faults.check("one clock a chain", not mixed, f"chains on {', '.join(f'{clock} ({len(lengths)})' for clock, lengths in sorted(domains.items(), key=str))}"
                 + (f", chain {mixed[0]} mixes clocks" if mixed else ""))
    cfg_chains = int(settings["scan_cfg_chains"])
    last_clocks = {clocks.get(name) for index in range(chain_count - cfg_chains, chain_count) for name in chains[index][0]}
    faults.check("chain order", last_clocks == {"clk_cfg"}, f"chains {chain_count - cfg_chains} to {chain_count - 1} on {', '.join(sorted(map(str, last_clocks)))}, as the constraints expect")
    uneven = {clock: lengths for clock, lengths in domains.items() if max(lengths) - min(lengths) > 1}
    faults.check("chain lengths", not uneven, ", ".join(f"{clock} {min(lengths)} to {max(lengths)}" for clock, lengths in sorted(domains.items(), key=str)))

    # Check that synchronizer stages stay plain, and nothing else does
    # A first stage takes a foreign register or an asynchronous input and feeds only the next stage.
    async_inputs = set(settings["async_inputs"])
    first_stages = []
    for name in flops:
        kind, origin = source(pin_net.get((name, "D")))
        if kind == "PIN":
            foreign = origin in async_inputs
        else:
            foreign = kind in flops and clocks.get(kind) != clocks.get(name)
        following = reach(pin_net.get((name, "QN")))
        if foreign and len(following) == 1 and following[0][1] == "D" and following[0][0] in flops:
            first_stages.append(name)
    scanned_first = [name for name in first_stages if name in scan_flops]
    faults.check("synchronizer first stages", first_stages and not scanned_first,
                 f"{len(first_stages)} first stages, {len(scanned_first)} in a chain" + (f" such as {scanned_first[0]}" if scanned_first else ""))
    plain = [name for name in flops if name not in scan_flops]
    chained_from_sync = set()
    for name in first_stages:
        stage = name
        while True:
            following = reach(pin_net.get((stage, "QN")))
            if len(following) != 1 or following[0][1] != "D" or following[0][0] not in flops:
                break
            chained_from_sync.add(stage)
            stage = following[0][0]
    stray = [name for name in plain if name not in chained_from_sync]
    faults.check("plain flops", not stray, f"{len(plain)} plain flops, {len(stray)} outside synchronizers" + (f" such as {stray[0]}" if stray else ""))

    # Check the scan enable tree
    enable_pins = [(name, "SE") for name in scan_flops]
    unbuffered = [name for name, pin in enable_pins if drivers.get(pin_net.get((name, pin))) == ("PIN", "scan_en")]
    rooted = [name for name, pin in enable_pins if source(pin_net.get((name, pin))) == ("PIN", "scan_en")]
    faults.check("scan enable tree", len(rooted) == len(enable_pins) and len(unbuffered) <= 50,
                 f"{len(rooted)} of {len(enable_pins)} enables reach scan_en through buffers, {len(unbuffered)} hang on the port itself")

    print(f"{faults.count} failed")
    return 1 if faults.count else 0


if __name__ == "__main__":
    sys.exit(main())
