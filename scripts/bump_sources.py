import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_DIR = ROOT / "flow"
RAILS = {"POWER": "VDD", "GROUND": "VSS"}


def make_value(path, name):
    value = None
    for line in path.read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            value = match[1]
    if value is None:
        sys.exit(f"{path}: {name} is not set")
    return [float(word) for word in value.split()]


def stripe_options(path, layer):
    for line in path.read_text().splitlines():
        words = shlex.split(line, comments=True)
        if words[:1] != ["add_pdn_stripe"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if options.get("-grid") == "core" and options.get("-layer") == layer:
            return options
    sys.exit(f"{path}: the core grid has no straps on {layer}")


# STRAPS
# pdngen puts the centre of the first strap at the core's edge plus the offset, the strap of
# the other rail after it, and repeats the pair at the pitch while it fits in the core.
def straps(options, low, high):
    for key in ("-width", "-spacing", "-pitch", "-offset", "-starts_with"):
        if key not in options:
            sys.exit(f"the straps of the top's feed layer need {key}")
    width, spacing, pitch, offset = (float(options[key]) for key in ("-width", "-spacing", "-pitch", "-offset"))
    first = RAILS[options["-starts_with"]]
    second = next(rail for rail in RAILS.values() if rail != first)
    found = []
    centre = low + offset
    while centre + width / 2 <= high:
        found.append((first, centre))
        if centre + width + spacing + width / 2 <= high:
            found.append((second, centre + width + spacing))
        centre += pitch
    return width, found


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


def points(bump_list, strap_list, width, pad, step, core):
    feed = {"VDD": [], "VSS": []}
    bare = []
    along = int((pad - width) // step) + 1
    for rail, x, y in bump_list:
        under = [centre for own, centre in strap_list
                 if own == rail and x - pad / 2 <= centre - width / 2 and centre + width / 2 <= x + pad / 2]
        if not under or y - pad / 2 < core[1] or y + pad / 2 > core[3]:
            bare.append((rail, x, y))
            continue
        for centre in under:
            for index in range(along):
                feed[rail].append((round(centre, 3), round(y - (along - 1) * step / 2 + index * step, 3)))
    return feed, bare


# LAYOUT CHECK
# Each feed point must lie on a strap of its own net in the given DEF, as sign-off requires.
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
    parser.add_argument("--grid", type=Path, default=FLOW_DIR / "tl1_top" / "pdn.tcl", help="the top's grid script")
    parser.add_argument("--def", dest="layout", type=Path, help="also check the points against this layout")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    die = make_value(FLOW_DIR / "geometry.mk", "TOP_WIDTH") + make_value(FLOW_DIR / "geometry.mk", "TOP_HEIGHT")
    core = make_value(FLOW_DIR / "tl1_top" / "config.mk", "CORE_AREA")
    options = stripe_options(args.grid, args.layer)
    width, strap_list = straps(options, core[0], core[2])
    bump_list = bumps(args.vdd, args.pitch, args.pad, die)
    feed, bare = points(bump_list, strap_list, width, args.pad, args.step, core)

    for rail, x, y in bare:
        print(f"error: the {rail} bump at ({x:g}, {y:g}) has no {rail} strap on {args.layer} under its pad", file=sys.stderr)
    if bare:
        sys.exit(f"{len(bare)} of {len(bump_list)} bumps feed nothing; set the {args.layer} pitch and offset from the bump map")

    if args.layout:
        wires = def_wires(args.layout, args.layer)
        off = [(rail, x, y) for rail, spots in feed.items() for x, y in spots
               if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in wires.get(rail, []))]
        for rail, x, y in off[:20]:
            print(f"error: the {rail} point ({x:g}, {y:g}) lies on no {rail} wire on {args.layer} in {args.layout}",
                  file=sys.stderr)
        if off:
            sys.exit(f"{len(off)} feed points lie off the layout's straps")

    command = " ".join(["python3", "scripts/bump_sources.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    lines = [f"# Generated by {command}, from the bump map and the top's grid. Do not edit.", "[power]"]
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
