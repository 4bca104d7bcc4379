import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_def, read_lef_masters  # noqa: E402

PARTITIONS = ("tl1_addr_tag", "tl1_quadrant")
# Flops, latches and clock gates. Repair may put buffers into a channel, but registers stand
# only where the top keeps its own logic.
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def outline(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = (value / dbu for value in component["location"])
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return (box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6
            and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6)


def core_outline(design):
    dbu = design["dbu"]
    rows = design["rows"]
    heights = sorted({row[2] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    return (min(row[1] for row in rows) / dbu, heights[0] / dbu,
            max(row[1] + row[3] * row[5] for row in rows) / dbu, (heights[-1] + row_height) / dbu)


def gaps(partitions, core):
    """Rectangles between two facing outlines, and between an outline and the core edge it faces,
    with no partition between them. Each is (box, width, first, second)."""
    found = []
    names = sorted(partitions)
    for first in names:
        box = partitions[first]
        others = {name: other for name, other in partitions.items() if name != first}
        for second, other in others.items():
            # East of the first: facing west faces that share some height.
            low, high = max(box[1], other[1]), min(box[3], other[3])
            if other[0] >= box[2] and high > low:
                gap = (box[2], low, other[0], high)
                if not any(overlaps(gap, third) for name, third in others.items() if name != second):
                    found.append((gap, other[0] - box[2], first, second))
            # North of the first: facing south faces that share some width.
            low, high = max(box[0], other[0]), min(box[2], other[2])
            if other[1] >= box[3] and high > low:
                gap = (low, box[3], high, other[1])
                if not any(overlaps(gap, third) for name, third in others.items() if name != second):
                    found.append((gap, other[1] - box[3], first, second))

        # Only a face that sees the core edge over its whole length makes a gap to the edge.
        edges = {
            "west core edge": (core[0], box[1], box[0], box[3]),
            "east core edge": (box[2], box[1], core[2], box[3]),
            "south core edge": (box[0], core[1], box[2], box[1]),
            "north core edge": (box[0], box[3], box[2], core[3]),
        }
        for edge, gap in edges.items():
            width = gap[2] - gap[0] if "west" in edge or "east" in edge else gap[3] - gap[1]
            if width > 1e-6 and not any(overlaps(gap, other) for other in others.values()):
                found.append((gap, width, first, edge))
    return found


def register_share(gap, cells):
    area = (gap[2] - gap[0]) * (gap[3] - gap[1])
    covered = 0.0
    for box in cells:
        width = min(gap[2], box[2]) - max(gap[0], box[0])
        height = min(gap[3], box[3]) - max(gap[1], box[1])
        if width > 0 and height > 0:
            covered += width * height
    return 100.0 * covered / area if area > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description="Widths of the top's plain channels between and beside the partitions.")
    parser.add_argument("--limit", type=float, required=True, help="widest plain channel in um")
    parser.add_argument("--strip", type=float, required=True,
                        help="share of a gap in percent that top registers must cover to make it a logic strip")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="cell and partition LEF files")
    arguments = parser.parse_args()

    faults = []
    try:
        masters = read_lef_masters(arguments.lef_files)
        design = read_def(arguments.def_file)
        if not design["rows"] or "dbu" not in design:
            raise ValueError("no rows or units")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAULT {arguments.def_file} cannot be read: {error}")
        print("channels: no layout read: FAIL")
        return 1

    dbu = design["dbu"]
    core = core_outline(design)
    partitions = {}
    registers = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name} has master {component['master']}, which no LEF given holds")
            continue
        if component["location"] is None:
            faults.append(f"{name} is not placed")
            continue
        if component["master"] in PARTITIONS:
            partitions[name] = outline(component, master, dbu)
        elif REGISTER.match(component["master"]):
            registers.append(outline(component, master, dbu))
    if len(partitions) != 5:
        faults.append(f"{len(partitions)} partitions placed, not five")

    widest = None
    print(f"core {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um, "
          f"{len(partitions)} partitions, {len(registers)} top registers")
    for gap, width, first, second in sorted(gaps(partitions, core), key=lambda item: (item[2], item[3])):
        share = register_share(gap, registers)
        plain = share < arguments.strip
        kind = "plain channel" if plain else "logic strip"
        print(f"{first} to {second}: {width:.3f} um wide, x {gap[0]:.3f} to {gap[2]:.3f}, "
              f"y {gap[1]:.3f} to {gap[3]:.3f}, top registers {share:.2f}%: {kind}")
        if plain:
            if widest is None or width > widest[0]:
                widest = (width, first, second)
            if width > arguments.limit + 1e-6:
                faults.append(f"plain channel from {first} to {second} is {width:.3f} um, over {arguments.limit:g} um")

    if widest is None:
        faults.append("no plain channel found")
    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    figure = f"widest plain channel {widest[0]:.3f} um ({widest[1]} to {widest[2]})" if widest else "no plain channel"
    print(f"channels: {figure}, limit {arguments.limit:g} um: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
