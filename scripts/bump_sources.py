import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_DIR = ROOT / "flow"


def make_value(path, name):
    value = None
    for line in path.read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            value = match[1]
    if value is None:
        sys.exit(f"{path}: {name} is not set")
    return [float(word) for word in value.split()]


# BUMP MAP
# Each rail's bumps stand on a square grid, and the VSS grid is the VDD grid moved by half a
# pitch in both directions. Only bumps whose pad lies wholly on the die feed it.
def bumps(vdd, pitch, pad, die):
    found = []
    for rail, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        x_first = (vdd[0] + shift - pad / 2) % pitch + pad / 2
        y_first = (vdd[1] + shift - pad / 2) % pitch + pad / 2
        y = y_first
        while y + pad / 2 <= die[1]:
            x = x_first
            while x + pad / 2 <= die[0]:
                found.append((rail, round(x, 3), round(y, 3)))
                x += pitch
            y += pitch
    return found


# FEED POINTS
# A bump feeds each strap of its own net that runs wholly under its pad, at points a step apart
# along the strap. The straps are read from the layout, since the grid script draws them from a
# table of slots.
def points(bump_list, wires, layer_vertical, pad, step):
    feed = {"VDD": [], "VSS": []}
    bare = []
    for rail, x, y in bump_list:
        low_x, high_x, low_y, high_y = x - pad / 2, x + pad / 2, y - pad / 2, y + pad / 2
        under = set()
        for box in wires.get(rail, []):
            if layer_vertical and low_x <= box[0] and box[2] <= high_x and box[1] <= low_y and high_y <= box[3]:
                under.add(round((box[0] + box[2]) / 2, 3))
            if not layer_vertical and low_y <= box[1] and box[3] <= high_y and box[0] <= low_x and high_x <= box[2]:
                under.add(round((box[1] + box[3]) / 2, 3))
        if not under:
            bare.append((rail, x, y))
            continue
        along = int(pad // step)
        first = (y if layer_vertical else x) - (along - 1) * step / 2
        for centre in sorted(under):
            for index in range(along):
                spot = round(first + index * step, 3)
                feed[rail].append((centre, spot) if layer_vertical else (spot, centre))
    return feed, bare


# LAYOUT
def def_wires(path, layer):
    text = path.read_text()
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    wires = {}
    for statement in section[0].split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        for width, path_points in re.findall(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+\s*\S*\s*\)\s*)+)",
                                             statement):
            corners = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path_points):
                last = corners[-1] if corners else (0, 0)
                corners.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = int(width) / 2
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                       max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                wires.setdefault(net[1], []).append(tuple(value / scale for value in box))
    return wires


def main():
    parser = argparse.ArgumentParser(description="Feed points of the top's supply nets under the chip's power bumps.")
    parser.add_argument("--vdd", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="centre of one VDD bump in the die's frame, um")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each rail's bumps, um")
    parser.add_argument("--pad", type=float, required=True, help="side of a bump's square pad, um")
    parser.add_argument("--step", type=float, required=True, help="distance between feed points along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--vertical", action="store_true", help="the layer's straps run north to south")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the top's layout with its grid")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    die = make_value(FLOW_DIR / "geometry.mk", "TOP_WIDTH") + make_value(FLOW_DIR / "geometry.mk", "TOP_HEIGHT")
    wires = def_wires(args.layout, args.layer)
    if not wires:
        sys.exit(f"{args.layout}: no supply wires on {args.layer}")
    bump_list = bumps(args.vdd, args.pitch, args.pad, die)
    feed, bare = points(bump_list, wires, args.vertical, args.pad, args.step)

    for rail, x, y in bare:
        print(f"error: the {rail} bump at ({x:g}, {y:g}) has no {rail} strap on {args.layer} under its pad", file=sys.stderr)
    if bare:
        sys.exit(f"{len(bare)} of {len(bump_list)} bumps feed nothing; draw the {args.layer} straps from the bump map")

    command = " ".join(["python3", "scripts/bump_sources.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    lines = [f"# Generated by {command}, from the bump map and the straps of the top's layout. Do not edit.", "[power]"]
    for rail, spots in feed.items():
        count = sum(1 for bump in bump_list if bump[0] == rail)
        lines.append(f"# {count} {rail} bumps, {len(spots)} points")
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in spots]
        lines.append("]")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: " + ", ".join(f"{rail} {len(spots)} points" for rail, spots in feed.items()))


if __name__ == "__main__":
    main()
