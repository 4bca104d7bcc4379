import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("quad in", ("quad_in_",)),
    ("texels out", ("texel_out_",)),
    ("line request", ("line_req_",)),
    ("fill", ("fill_",)),
    ("APB", ("apb_",)),
    ("scan", ("scan_",)),
    ("clocks", ("clk", "pclk")),
    ("resets", ("rst_n", "presetn")),
]
EDGE_ORDER = ["west", "north", "east", "south"]


def interface_of(name):
    for label, prefixes in INTERFACES:
        for prefix in prefixes:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return label
    return "other"


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    return macro.group(1), width, height, pins, obstructed


def edge_of(shape, width, height, tolerance=0.01):
    layer, x1, y1, x2, y2 = shape
    touches = []
    if x1 <= tolerance:
        touches.append(("west", (y1 + y2) / 2))
    if x2 >= width - tolerance:
        touches.append(("east", (y1 + y2) / 2))
    if y1 <= tolerance:
        touches.append(("south", (x1 + x2) / 2))
    if y2 >= height - tolerance:
        touches.append(("north", (x1 + x2) / 2))
    return touches


def interleaved(names):
    """A whole bus laid out as groups of g bits a stride apart (i, i+s, i+2s...), or None."""
    bits = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if not match or (bits and match.group(1) != bits[0][0]):
            return None
        bits.append((match.group(1), int(match.group(2))))
    values = [bit for _, bit in bits]
    if len(values) < 8 or values[1] == values[0] + 1:
        return None
    group = next((index for index, value in enumerate(values) if value == values[0] + 1), None)
    if not group or len(values) % group:
        return None
    stride = values[1] - values[0]
    expected = [values[0] + (index % group) * stride + index // group for index in range(len(values))]
    if values != expected:
        return None
    return f"{bits[0][0]}[i + {stride}k] for i = {values[0]} to {values[-1] - (group - 1) * stride}, k = 0 to {group - 1}"


def bus_runs(names):
    """Collapse names in edge order into runs of one bus with consecutive bits."""
    runs = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if runs and runs[-1][0] == base and bit is not None and runs[-1][2] is not None \
                and abs(bit - runs[-1][2]) == 1 and (runs[-1][3] in (0, bit - runs[-1][2])):
            runs[-1] = (base, runs[-1][1], bit, bit - runs[-1][2])
        else:
            runs.append((base, bit, bit, 0))
    text = []
    for base, first, last, _ in runs:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return text


def describe(path, show_order):
    macro, width, height, pins, obstructed = read_lef(path)
    print(f"{path}: macro {macro}, {width} x {height} um")
    groups = defaultdict(list)
    supplies = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            supplies[name] = shapes
            continue
        touches = [(edge, position, shape[0]) for shape in shapes for edge, position in edge_of(shape, width, height)]
        if not touches:
            groups[(interface_of(name), "inside")].append((0.0, name, sorted({shape[0] for shape in shapes})))
            continue
        edge, position, layer = touches[0]
        groups[(interface_of(name), edge)].append((position, name, sorted({t[2] for t in touches})))

    print(f"{'interface':<14}{'edge':<8}{'pins':>6}  {'from (um)':>10}{'to (um)':>10}  layers")
    labels = [label for label, _ in INTERFACES] + ["other"]
    for (label, edge) in sorted(groups, key=lambda key: (labels.index(key[0]), EDGE_ORDER.index(key[1])
                                                           if key[1] in EDGE_ORDER else 9)):
        entries = sorted(groups[(label, edge)])
        layers = sorted({layer for _, _, pin_layers in entries for layer in pin_layers})
        print(f"{label:<14}{edge:<8}{len(entries):>6}  {entries[0][0]:>10.3f}{entries[-1][0]:>10.3f}  {' '.join(layers)}")
        if show_order:
            along = "south to north" if edge in ("west", "east") else "west to east"
            segments = []
            for _, name, _ in entries:
                base = name.split("[")[0]
                if segments and segments[-1][0] == base:
                    segments[-1][1].append(name)
                else:
                    segments.append((base, [name]))
            order = []
            for _, names in segments:
                runs = bus_runs(names)
                pattern = interleaved(names) if len(runs) > 8 else None
                order += [pattern] if pattern else runs
            print(f"    order, {along}: {', '.join(order)}")

    for name, shapes in sorted(supplies.items()):
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in shapes:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, rects in sorted(by_layer.items()):
            widths = sorted({round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in rects})
            print(f"supply {name:<6} {layer:<4} {len(rects):>4} shapes, widths {' '.join(map(str, widths))} um")
    print(f"obstructions on {' '.join(obstructed)}")


def main():
    parser = argparse.ArgumentParser(description="edges, layers, spans and order of a macro's pins, from its LEF")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--order", action="store_true", help="list each edge's pins in order, buses collapsed")
    args = parser.parse_args()
    for path in args.lef:
        describe(path, args.order)
        print()


if __name__ == "__main__":
    main()
