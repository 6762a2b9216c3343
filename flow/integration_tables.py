#!/usr/bin/env python3
"""Tables of the integration notes"""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict


def say(message):
    print(f"integration-tables: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def latest_run(path):
    runs = re.findall(r"^(\d+L?)\s{2,}", open(path).read(), re.M)
    if not runs:
        raise ValueError(f"{path} lists no layout run")
    return runs[-1]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Read the die and every pin's shapes and place from a DEF
def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        use = re.search(r"USE (\w+)", entry).group(1)
        shapes = [(layer, *(int(value) / units for value in box))
                  for layer, *box in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        x, y = (int(value) / units for value in place.groups())
        pins.append({"name": name.group(1), "direction": direction.lower(), "use": use, "x": x, "y": y, "shapes": shapes})
    return die, pins


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_rows(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups[re.sub(r"\[\d+\]$", "", pin["name"])].append(pin)
    rows = []
    for base, members in groups.items():
        sides = {side_of(pin["x"], pin["y"], die) for pin in members}
        layers = {shape[0] for pin in members for shape in pin["shapes"]}
        if len(sides) != 1:
            raise ValueError(f"{base} has pins on the {', '.join(sorted(sides))} edges")
        side = sides.pop()
        along = [pin["y"] if side in ("west", "east") else pin["x"] for pin in members]
        bits = [int(match.group(1)) for pin in members for match in [re.search(r"\[(\d+)\]$", pin["name"])] if match]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        span = f"{min(along):.3f}" if len(along) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        rows.append((min(along), side, f"``{name}``", members[0]["direction"], side, "/".join(sorted(layers)), span))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[1]], row[0]))
    return [row[2:] for row in rows]


def power_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            xs = sorted(pin["x"] + (shape[1] + shape[3]) / 2 for shape in pin["shapes"] if shape[0] == layer)
            widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"] if shape[0] == layer}
            pitch = (xs[-1] - xs[0]) / (len(xs) - 1) if len(xs) > 1 else 0
            rows.append((f"``{pin['name']}``", layer, len(xs), "/".join(f"{width:.2f}" for width in sorted(widths)),
                         f"{xs[0]:.2f}", f"{pitch:.2f}"))
    return rows


# Gather the feed points under each bump pad
def bump_rows(path):
    power = tomllib.load(open(path, "rb")).get("power", {}).get("sources", {})
    if not power:
        raise ValueError(f"{path} gives no feed points")
    rows = []
    for net, points in sorted(power.items()):
        pads = defaultdict(list)
        for layer, x, y in points:
            pads[(layer, x, round(y / 25))].append(y)
        columns = sorted({x for _, x, _ in pads})
        rows_y = sorted({sum(ys) / len(ys) for ys in pads.values()})
        rows.append((f"``{net}``", len(pads), len(points), ", ".join(f"{x:.2f}" for x in columns),
                     ", ".join(f"{y:.2f}" for y in rows_y)))
    return rows


def latency_rows(paths):
    rows = []
    for corner, path in paths:
        text = open(path).read()
        for clock, body in re.findall(r"Clock (\S+)\n(.*?)(?=\nClock |\Z)", text, re.S):
            rise = body.split("fall -> fall")[0]
            latency = re.search(r"^\s*([-\d.]+)\s+([-\d.]+) latency", rise, re.M)
            skew = re.search(r"^\s*([-\d.]+) skew", rise, re.M)
            if not latency:
                raise ValueError(f"{path}: no latency of {clock}")
            rows.append((f"``{clock}``", corner, latency.group(1), latency.group(2), skew.group(1) if skew else "-"))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="recovered DEF")
    parser.add_argument("--power-sources", required=True)
    parser.add_argument("--latency", nargs="+", required=True, help="CORNER=report of report_clock_latency")
    parser.add_argument("--runs", default="runs/README.rst")
    parser.add_argument("--run", help="layout run, by default the last one in --runs")
    parser.add_argument("--out", required=True, help="folder of the tables")
    arguments = parser.parse_args()

    try:
        run = arguments.run or latest_run(arguments.runs)
        for path in [arguments.layout, arguments.power_sources] + [item.split("=", 1)[1] for item in arguments.latency]:
            if not os.path.isfile(path):
                raise ValueError(f"no file at {path}")
        say(f"reading {arguments.layout} of layout run {run}")
        die, pins = read_pins(arguments.layout)
        tables = {
            "pins": (("Port", "Dir", "Edge", "Layer", "Position along the edge (um)"), pin_rows(die, pins),
                     arguments.layout),
            "power_pins": (("Net", "Layer", "Straps", "Width (um)", "First strap x (um)", "Pitch (um)"), power_rows(pins),
                           arguments.layout),
            "bumps": (("Net", "Bump pads", "Feed points", "Pad columns x (um)", "Pad rows y (um)"),
                      bump_rows(arguments.power_sources), arguments.power_sources),
            "clock_latency": (("Clock", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"),
                              latency_rows([item.split("=", 1) for item in arguments.latency]),
                              " and ".join(item.split("=", 1)[1] for item in arguments.latency)),
        }
    except (ValueError, AttributeError, KeyError) as error:
        fail(str(error))

    os.makedirs(arguments.out, exist_ok=True)
    for name, (header, rows, source) in tables.items():
        if not rows:
            fail(f"no rows for the {name} table")
        path = os.path.join(arguments.out, f"{name}.rst")
        with open(path, "w") as handle:
            handle.write(f".. Written by make integration-tables from {source}, layout run {run}.\n\n")
            handle.write(rst_table(header, rows) + "\n")
        say(f"wrote {path}, {len(rows)} rows")
    say(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
