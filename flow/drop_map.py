#!/usr/bin/env python3
"""Drop map of the static IR analysis"""

import argparse
import csv
import re
import struct
import tomllib
import zlib

import numpy

SCALE = 1.5
GAP = 6
BAR = 8
RAILS = ("VDD", "VSS")
RAMP = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (164, 252, 60), (251, 185, 56), (228, 70, 10), (122, 4, 3)]
STEPS = 240
M9_COLOR = STEPS
M8_COLOR = STEPS + 1
FEED_COLOR = STEPS + 2
BACK_COLOR = STEPS + 3
EXTRA = [(255, 255, 255), (150, 150, 150), (0, 0, 0), (255, 255, 255)]


def read_def(path):
    """Return the die size, the SRAM boxes and each rail's M8 and M9 strap centres, all in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M).groups()]
    macros = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (fakeram\S*) \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        macros[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {(rail, layer): set() for rail in RAILS for layer in ("M8", "M9")}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        shape = re.search(r"\b(M8|M9) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if shape and net in RAILS:
            layer = shape.group(1)
            x0, y0, x1, y1 = (int(value) / units for value in shape.groups()[1:])
            straps[(net, layer)].add(y0 if layer == "M8" else x0)
    return die, macros, straps


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_drops(path, volts):
    """Return the pin drops in mV, with the SRAMs' apart."""
    points, macros = [], {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            value = float(row["Voltage"])
            drop = 1000.0 * (volts - value if row["Terminal"] == "VDD" else value)
            name = row["Instance"].replace("\\", "")
            macros[name] = max(drop, macros.get(name, 0.0))
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    return numpy.array(points), macros


def panel(die, macros, sizes, straps, drops, macro_drops, feeds, rail, top):
    """Return one rail's map as drop values in mV, with overlays as negative colour codes."""
    width, height = (int(round(side * SCALE)) for side in die)
    image = numpy.full((height, width), numpy.nan)
    columns = numpy.clip((drops[:, 0] * SCALE).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (drops[:, 1] * SCALE).astype(int), 0, height - 1)
    numpy.fmax.at(image, (rows, columns), drops[:, 2])

    # Paint each SRAM at its own pin drop
    for name, (master, x, y) in macros.items():
        macro_width, macro_height = sizes[master]
        x0, x1 = int(x * SCALE), int((x + macro_width) * SCALE)
        y0, y1 = height - int((y + macro_height) * SCALE), height - int(y * SCALE)
        image[y0:y1, x0:x1] = macro_drops.get(name, numpy.nan)

    # Fill the gaps between pins from their neighbours
    while numpy.isnan(image).any():
        padded = numpy.pad(image, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))])
        fill = numpy.nanmax(numpy.where(numpy.isnan(around), -numpy.inf, around), axis=0)
        gaps = numpy.isnan(image) & numpy.isfinite(fill)
        image[gaps] = fill[gaps]

    # Scale to the colour ramp and draw the straps and feed points
    codes = numpy.clip(image / top * (STEPS - 1), 0, STEPS - 1).astype(numpy.int32)
    for y in straps[(rail, "M8")]:
        codes[height - 1 - int(y * SCALE), :] = M8_COLOR
    for x in straps[(rail, "M9")]:
        codes[:, int(x * SCALE)] = M9_COLOR
    for x, y in feeds:
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        codes[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = FEED_COLOR
    return codes


def palette():
    colors = []
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        part = position - low
        colors.append(tuple(int(round(a + (b - a) * part)) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colors + EXTRA


def write_png(path, codes, comment):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    height, width = codes.shape
    raw = b"".join(b"\0" + bytes(row) for row in codes.astype(numpy.uint8))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode()))
        handle.write(chunk(b"PLTE", b"".join(bytes(color) for color in palette())))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="IR_DIR:DEF:SOURCES",
                        help="a sign-off ir folder, the DEF that it analysed and its feed points; one row each")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--top-mv", type=float)
    parser.add_argument("--comment", default="Generated by flow/drop_map.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    # Read every run first, so that all panels share one scale
    runs = []
    for spec in args.run:
        ir_dir, def_path, sources = spec.split(":")
        print(f"drop-map: reading {def_path}")
        die, macros, straps = read_def(def_path)
        feeds = tomllib.load(open(sources, "rb"))["power"]["sources"]
        rails = {}
        for rail in RAILS:
            drops, macro_drops = read_drops(f"{ir_dir}/{rail}.voltage.csv", args.volts)
            rails[rail] = (drops, macro_drops, [(x, y) for _, x, y in feeds[rail]])
            print(f"drop-map: {ir_dir} {rail} worst {drops[:, 2].max():.2f} mV over {len(drops)} pins")
        runs.append((die, macros, straps, rails))
    top = args.top_mv or max(rail[0][:, 2].max() for run in runs for rail in run[3].values())

    # Lay the panels out, a run to a row and VDD left of VSS, with the colour ramp below
    rows = []
    for die, macros, straps, rails in runs:
        left, right = (panel(die, macros, sizes, straps, *rails[rail][:2], rails[rail][2], rail, top) for rail in RAILS)
        gap = numpy.full((left.shape[0], GAP), BACK_COLOR)
        rows.append(numpy.hstack([left, gap, right]))
        rows.append(numpy.full((GAP, rows[-1].shape[1]), BACK_COLOR))
    width = rows[0].shape[1]
    ramp = numpy.tile((numpy.arange(width) * STEPS // width).astype(numpy.int32), (BAR, 1))
    picture = numpy.vstack(rows + [ramp])
    write_png(args.out, picture, args.comment)
    print(f"drop-map: {width} x {picture.shape[0]}, 0 to {top:.1f} mV, written to {args.out}")


if __name__ == "__main__":
    main()
