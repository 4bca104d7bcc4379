"""Draws where global routing overflowed, from the router's congestion report, on the outline
and macros of a DEF. Writes a PPM image and prints the overflow by direction and region."""

import argparse
import collections
import re
import sys

import numpy

SCALE = 0.1


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    width, height = (int(die.group(3)) / units, int(die.group(4)) / units)
    macros = []
    for master, x, y in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            macros.append((int(x) / units, int(y) / units) + sizes[master])
    return width, height, macros


def read_report(path):
    entries = []
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)"
        r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    text = open(path).read()
    for match in pattern.finditer(text):
        kind = match.group(1)
        overflow = int(match.group(4))
        box = tuple(float(value) for value in match.groups()[4:8])
        entries.append((kind, overflow, box))
    if text.count("violation type:") != len(entries):
        raise SystemExit(f"{path}: {text.count('violation type:') - len(entries)} entries not read")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--band", type=float, default=10.0, help="height of the bands in the summary (um)")
    parser.add_argument("--window", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="draw only this range of heights (um)")
    args = parser.parse_args()

    width, height, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    entries = read_report(args.report)

    columns = int(width / SCALE) + 1
    rows = int(height / SCALE) + 1
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    for x, y, w, h in macros:
        image[int(y / SCALE):int((y + h) / SCALE), int(x / SCALE):int((x + w) / SCALE)] = (150, 150, 150)
    heat = numpy.zeros((rows, columns))
    for kind, overflow, (x1, y1, x2, y2) in entries:
        heat[int(y1 / SCALE):int(y2 / SCALE), int(x1 / SCALE):int(x2 / SCALE)] += overflow
    level = numpy.clip(heat / 3.0, 0, 1)
    hot = heat > 0
    image[hot, 0] = 255
    image[hot, 1] = (200 * (1 - level[hot])).astype(numpy.uint8)
    image[hot, 2] = 0
    if args.window:
        image = image[int(args.window[0] / SCALE):int(args.window[1] / SCALE)]
    image = numpy.flipud(image)
    with open(args.image, "wb") as output:
        output.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        output.write(image.tobytes())

    # Summary by direction and band
    by_kind = collections.Counter()
    by_band = collections.Counter()
    for kind, overflow, (x1, y1, x2, y2) in entries:
        by_kind[kind] += overflow
        low = int(y1 // args.band * args.band)
        by_band[(kind, low)] += overflow
    print(f"overflow {sum(by_kind.values())} in {len(entries)} gcells: "
          + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(by_kind.items())))
    for (kind, low), count in sorted(by_band.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"  {kind.lower():10} y {low:6.1f} to {low + args.band:6.1f} um: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
