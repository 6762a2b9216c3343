#!/usr/bin/env python3
"""Size and Vt targets"""

import argparse
import os
import re
import sys
import tomllib
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def say(message):
    print(f"targets: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Read each master's class and size, and the sites' sizes
def read_lefs(paths):
    masters = {}
    sites = {}
    current = None
    kind = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind = words[0]
                current = {"class": "", "size": None}
                (masters if kind == "MACRO" else sites)[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS":
                current["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1:
                current = None
    return masters, sites


# Read the rows and the components of a DEF
def read_def(path):
    units = 1000
    die = None
    rows = []
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append({"site": words[2], "x": int(words[3]) / units, "y": int(words[4]) / units,
                             "count": int(words[7]), "step": int(words[11]) / units})
            elif stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("- "):
                words = stripped.split()
                components.append((netlist.plain(words[1]), words[2]))
    return die, rows, components


def core_box(rows, sites):
    if not rows:
        raise ValueError("the DEF has no rows")
    x0 = min(row["x"] for row in rows)
    y0 = min(row["y"] for row in rows)
    x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
    y1 = max(row["y"] + sites[row["site"]]["size"][1] for row in rows)
    return x0, y0, x1, y1


def kind_of(master, masters):
    """Tell a macro, a tap, a filler or decap, and a logic cell apart"""
    lef = masters.get(master)
    if lef is not None:
        if lef["class"].startswith("BLOCK"):
            return "macro"
        if "WELLTAP" in lef["class"]:
            return "tap"
        if "SPACER" in lef["class"] or "ENDCAP" in lef["class"]:
            return "filler"
        return "cell"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "filler"
    return "cell"


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", master)
    return VT_NAMES[match.group(1)] if match else None


# Read the project's own rows of a pending list, the keys without a colon that begin with this stage
def read_pending(path, stage):
    if not os.path.isfile(path):
        fail(f"no file at {path}")
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if words[0].startswith(stage + "_"):
            if len(words) < 2 or not words[1].strip():
                fail(f"{path}: row {words[0]} gives no figure or cause")
            rows[words[0]] = words[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed or later DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the starting utilization")
    parser.add_argument("--netlist", help="netlist whose cells are counted in place of the DEF's")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/halley_dec.limits.toml", help="locked limits, for the cell ceiling")
    parser.add_argument("--start-utilization", type=float, default=56.0, help="percent")
    parser.add_argument("--die-step", type=float, default=2.16, help="um of die height between two outlines on the grid")
    parser.add_argument("--die-aspect", type=float, default=1.5, help="die width over height")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--rvt-min", type=float, default=30.0, help="percent of cells")
    parser.add_argument("--pending", help="pending list whose own rows (keys without a colon) name listed misses")
    parser.add_argument("--stage", default="placed", help="prefix of this run's keys in the pending list")
    arguments = parser.parse_args()

    for path in [arguments.placed, arguments.floorplan, arguments.limits] + arguments.lef + ([arguments.netlist] if arguments.netlist else []):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    limits = tomllib.load(open(arguments.limits, "rb"))
    if "cells" not in limits:
        fail(f"{arguments.limits} sets no cell ceiling")
    ceiling = int(limits["cells"])
    say(f"reading {len(arguments.lef)} LEF files")
    masters, sites = read_lefs(arguments.lef)
    results = []
    listed = read_pending(arguments.pending, arguments.stage) if arguments.pending else {}
    opened = []

    # A listed miss is open, and a listed target that is met fails, so that its row is removed
    def judge(name, ok, detail):
        key = f"{arguments.stage}_{name.replace(' ', '_').lower()}"
        if key in listed:
            state = "FAIL" if ok else "open"
            detail += f" (listed in {arguments.pending} as {key}" + (", but met: remove the row)" if ok else ")")
            ok = not ok
            if ok:
                opened.append(key)
        else:
            state = "pass" if ok else "FAIL"
        say(f"{state}: {name}: {detail}")
        results.append(ok)

    # Measure the utilization of the floorplan and of the given stage
    utilizations = {}
    for label, path in (("starting", arguments.floorplan), ("placed", arguments.placed)):
        say(f"reading {path}")
        die, rows, components = read_def(path)
        try:
            x0, y0, x1, y1 = core_box(rows, sites)
        except (ValueError, KeyError) as error:
            fail(f"{path}: no core: {error}")
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            fail(f"{path}: no LEF for {', '.join(unknown[:5])}")
        area = Counter()
        for _, master in components:
            width, height = masters[master]["size"]
            area[kind_of(master, masters)] += width * height
        core = (x1 - x0) * (y1 - y0)
        say(f"{label}: core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {area['cell']:.0f} um2, taps {area['tap']:.0f} um2, "
            f"SRAMs {area['macro']:.0f} um2")
        utilizations[label] = (area, core)
        if label == "starting":
            if die is None:
                fail(f"{path}: no DIEAREA")
            margins = ((die[0] - (x1 - x0)) / 2, (die[1] - (y1 - y0)) / 2)
        if label == "placed":
            placed_components = components

    # Judge the starting utilization against the outlines one grid step smaller and larger
    # The die is held at the size on the grid nearest the planned utilization, so no neighbour within the die area goal
    # may come nearer to it.
    area_goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not area_goals:
        fail(f"{arguments.limits} sets no die area goal")
    area_limit = min(area_goals)
    area, core = utilizations["starting"]
    logic = area["cell"] + area["macro"]
    start = 100 * logic / core
    nearer = []
    for steps in (-1, 1):
        height = die[1] + steps * arguments.die_step
        width = die[0] + steps * arguments.die_step * arguments.die_aspect
        core_width = width - 2 * margins[0]
        core_height = height - 2 * margins[1]
        if core_width <= 0 or core_height <= 0 or width * height > area_limit:
            continue
        other = 100 * logic / core_width / core_height
        say(f"outline {width:.2f} x {height:.2f} um would start at {other:.2f}%")
        if abs(other - arguments.start_utilization) < abs(start - arguments.start_utilization):
            nearer.append(f"{width:.2f} x {height:.2f} um ({other:.2f}%)")
    die_area = die[0] * die[1]
    judge("starting utilization", not nearer and die_area <= area_limit,
          f"{start:.2f}% of the core in cells and SRAMs after the scan swap, in a die of {die[0]:.2f} x {die[1]:.2f} um "
          f"({die_area:.0f} um2, at most {area_limit:.0f}), "
          + (f"but {nearer[0]} comes nearer {arguments.start_utilization:.0f}%" if nearer else
             f"the nearest to {arguments.start_utilization:.0f}% of the outlines one step either side"))
    area, core = utilizations["placed"]
    placed = 100 * (area["cell"] + area["tap"] + area["macro"]) / core
    say(f"figure: utilization {placed:.2f}% of the core in cells, taps and SRAMs in {arguments.placed}")

    # Count the cells by Vt
    if arguments.netlist:
        say(f"reading {arguments.netlist}")
        design = netlist.read_netlist(arguments.netlist)
        instances = [(name, master) for name, (master, _) in design["instances"].items()]
        source = arguments.netlist
    else:
        instances = placed_components
        source = arguments.placed
    cells = [master for _, master in instances if kind_of(master, masters) == "cell"]
    if not cells:
        fail(f"{source} holds no standard cell")
    counts = Counter(vt_of(master) for master in cells)
    if counts[None]:
        other = sorted({master for master in cells if vt_of(master) is None})
        fail(f"{counts[None]} cells of no known Vt, such as {other[0]}")
    shares = {vt: 100 * counts[vt] / len(cells) for vt in VT_NAMES.values()}
    say(f"{len(cells)} standard cells in {source}: " + ", ".join(f"{vt} {counts[vt]} ({shares[vt]:.1f}%)" for vt in VT_NAMES.values() if counts[vt]))
    judge("cell count", len(cells) <= ceiling, f"{len(cells)} standard cells, taps, fillers and SRAMs aside, against the ceiling of {ceiling}")
    judge("SLVT share", shares["SLVT"] <= arguments.slvt_max, f"{shares['SLVT']:.1f}% of cells, at most {arguments.slvt_max:.0f}%")
    judge("RVT share", shares["RVT"] >= arguments.rvt_min, f"{shares['RVT']:.1f}% of cells, at least {arguments.rvt_min:.0f}%")

    missed = results.count(False)
    if missed:
        fail(f"{missed} of {len(results)} targets missed or listed but met")
    if opened:
        say(f"OPEN: {len(results) - len(opened)} of {len(results)} targets met, listed misses: {' '.join(opened)}")
    else:
        say(f"PASS: {len(results)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
