#!/usr/bin/env python3
"""Standard-cell leakage at TT before and after recovery"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def say(message):
    print(f"leakage: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Read each cell's leakage from Liberty
# A cell's leakage is its leakage_power group without a when condition, summed over its supply pins, or else the mean
# of its state groups. Cells without a group, such as taps, fillers and decaps, have no Liberty cell at all.
def read_leakage(paths):
    leakage = {}
    unit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not match:
            raise ValueError(f"{path} gives no leakage unit")
        if unit not in (None, match.group(1)):
            raise ValueError(f"{path} gives leakage in {match.group(1)}, the others in {unit}")
        unit = match.group(1)
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            plain = 0.0
            states = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", cell, re.S):
                value = float(re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1)).group(1))
                if "when" in group.group(1):
                    states.append(value)
                else:
                    plain += value
            leakage[name] = plain if plain or not states else sum(states) / len(states)
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}
    if unit not in scale:
        raise ValueError(f"unknown leakage unit 1{unit}")
    return {name: value * scale[unit] for name, value in leakage.items()}


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("- "):
                components.append(stripped.split()[2])
    return components


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
    return VT_NAMES[match.group(1)] if match else None


def tally(path, leakage):
    counts = Counter()
    power = Counter()
    physical = 0
    for master in read_components(path):
        if master.startswith("fakeram"):
            continue
        if master not in leakage:
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                physical += 1
                continue
            raise ValueError(f"{path}: {master} has no leakage in the TT Liberty")
        vt = vt_of(master)
        if vt is None:
            raise ValueError(f"{path}: {master} is of no known Vt")
        counts[vt] += 1
        power[vt] += leakage[master]
    return counts, power, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--closed", required=True, help="DEF of the closed layout")
    parser.add_argument("--recovered", required=True, help="DEF of the recovered layout")
    parser.add_argument("--lib", nargs="+", required=True, help="TT Liberty of every flavour")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--run", default="", help="layout run that the table names")
    arguments = parser.parse_args()

    for path in [arguments.closed, arguments.recovered] + arguments.lib:
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    say(f"reading {len(arguments.lib)} TT Liberty files")
    try:
        leakage = read_leakage(arguments.lib)
        results = {}
        for label, path in (("closed", arguments.closed), ("recovered", arguments.recovered)):
            say(f"reading {path}")
            results[label] = tally(path, leakage)
    except (ValueError, AttributeError) as error:
        fail(str(error))

    # Report each flavour's cells and leakage, both estimates
    rows = []
    for vt in VT_NAMES.values():
        if any(results[label][0][vt] for label in results):
            rows.append((vt,) + tuple(value for label in results for value in (results[label][0][vt], results[label][1][vt])))
    totals = {label: (sum(results[label][0].values()), sum(results[label][1].values())) for label in results}
    rows.append(("All",) + tuple(value for label in results for value in totals[label]))
    for row in rows:
        say(f"{row[0]}: closed {row[1]} cells, {row[2]:.3f} uW; recovered {row[3]} cells, {row[4]:.3f} uW (TT estimates)")
    change = 100 * (totals["recovered"][1] / totals["closed"][1] - 1)
    say(f"figure: leakage at TT {totals['closed'][1]:.3f} uW closed, {totals['recovered'][1]:.3f} uW recovered, "
        f"{change:+.1f}% (estimates); {results['recovered'][2]} taps, fillers and decaps carry no Liberty leakage")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            run = f", layout run {arguments.run}" if arguments.run else ""
            handle.write(f".. Written by make leakage-report from {arguments.closed} and {arguments.recovered}{run}.\n\n")
            handle.write("======  =============  ==================  =============  ==================\n")
            handle.write("Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW\n")
            handle.write("======  =============  ==================  =============  ==================\n")
            for row in rows:
                handle.write(f"{row[0]:<6}  {row[1]:<13}  {row[2]:<18.2f}  {row[3]:<13}  {row[4]:.2f}\n")
            handle.write("======  =============  ==================  =============  ==================\n")
        say(f"wrote {arguments.table}")
    if totals["recovered"][1] > totals["closed"][1]:
        fail(f"recovery raised the leakage at TT from {totals['closed'][1]:.3f} to {totals['recovered'][1]:.3f} uW")
    say("PASS: the recovered layout leaks less at TT than the closed one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
