import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent.parent / "flow"

# TARGETS
# Utilization counts cells, taps and macros over the core, in percent, with the band that a
# placed level may stray from it.
UTILIZATION = {"tl1_quadrant": 53.0, "tl1_addr_tag": 52.0}
UTILIZATION_BAND = 3.0

# Each port lies on the named edge. The first pattern that matches decides.
PIN_SIDES = {
    "tl1_quadrant": [
        ("req_*", "west"), ("clk", "west"), ("rst", "west"), ("scan_*", "west"),
        ("gather_*", "east"), ("clear_*", "east"), ("advance*", "east"),
        ("fill_*", "south"),
    ],
    "tl1_addr_tag": [
        ("req_*", "east"), ("done_*", "east"), ("collected", "east"),
        ("quad_*", "north"), ("invalidate", "north"), ("init_busy", "north"), ("busy", "north"),
        ("miss_outstanding", "north"), ("ev_*", "north"),
        ("clk", "west"), ("rst", "west"), ("scan_*", "west"),
        ("line_*", "south"), ("fill_*", "south"),
    ],
    "tl1_top": [
        ("quad_in_*", "west"), ("apb_*", "west"), ("clk", "west"), ("rst_n", "west"),
        ("pclk", "west"), ("presetn", "west"), ("scan_*", "west"),
        ("texel_out_*", "east"),
        ("fill_*", "south"), ("line_req_*", "south"),
    ],
}

TOP_LAYER = {"tl1_quadrant": "M6", "tl1_addr_tag": "M6", "tl1_top": "M7"}
SUPPLY_PIN_LAYER = {"tl1_quadrant": "M6", "tl1_addr_tag": "M6"}

# DEF orientations that put a left-edge pin row on the east side.
PINS_EAST = {"FN", "S"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))


# SETTINGS
def read_make_settings(paths):
    """Plain assignments of the flow's make files, with $(NAME) references resolved."""
    raw = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)$", line)
            if match:
                raw[match.group(1)] = match.group(2).strip()

    def resolve(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)",
                      lambda m: resolve(raw.get(m.group(1), ""), depth + 1), value)

    return {name: resolve(value) for name, value in raw.items()}


# LEF
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "supply_layers": set()}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       int(words[7]), int(words[9]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
            name, master = text.split()[1:3]
            design["components"][name] = {
                "master": master,
                "location": (float(match.group(3)), float(match.group(4))) if match else None,
                "orient": match.group(5) if match else None,
            }
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            net = re.search(r"\+ NET (\S+)", text)
            entry = design["pins"].setdefault(name, {"shapes": []})
            entry["net"] = net.group(1) if net else name
            entry["use"] = use.group(1) if use else "SIGNAL"
            if layer and placed:
                x, y = float(placed.group(1)), float(placed.group(2))
                box = [float(layer.group(i)) for i in range(2, 6)]
                entry["shapes"].append((layer.group(1), x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2))
        elif section == "NETS":
            name = text.split()[1]
            for component, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                design["nets"][name].append((component, pin))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                design["supply_layers"].add(layer)
    return design


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


# CHECKS
def check_outline(level, design, settings, failures):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    expected = {
        "tl1_quadrant": ("QUADRANT_WIDTH", "QUADRANT_HEIGHT"),
        "tl1_addr_tag": ("ADDR_TAG_WIDTH", "ADDR_TAG_HEIGHT"),
        "tl1_top": ("TOP_WIDTH", "TOP_HEIGHT"),
    }[level]
    width, height = (float(settings[name]) for name in expected)
    if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
        failures.add("outline", f"die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                                f"the top's slot {width} x {height}")


def core_box(design):
    xs, ys, xe, ye = [], [], [], []
    for _, x, y, count, _, step in design["rows"]:
        xs.append(x)
        ys.append(y)
        xe.append(x + count * step)
    return min(xs), min(ys), max(xe), max(ys)


def check_utilization(level, design, masters, failures):
    if level not in UTILIZATION:
        return None
    dbu = design["dbu"]
    site_height = min(masters[c["master"]]["size"][1] for c in design["components"].values()
                      if masters.get(c["master"], {}).get("class", "").startswith("CORE"))
    xmin, ymin, xmax, ymax = core_box(design)
    core_area = (xmax - xmin) / dbu * ((ymax - ymin) / dbu + site_height)
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.add("utilization", f"{name} has master {component['master']}, which no LEF given holds")
            continue
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    percent = 100.0 * used / core_area
    target = UTILIZATION[level]
    if abs(percent - target) > UTILIZATION_BAND:
        failures.add("utilization", f"{percent:.1f}% against a target of {target}% "
                                    f"(band {UTILIZATION_BAND} points)")
    return percent


def macro_boxes(design, masters):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK") and component["location"]:
            width, height = master["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = (v / dbu for v in component["location"])
            boxes[name] = (x, y, x + width, y + height, component["orient"], component["master"])
    return boxes


def check_macros(level, design, masters, settings, failures):
    dbu = design["dbu"]
    boxes = macro_boxes(design, masters)
    core = [v / dbu for v in core_box(design)]
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        for other in names[index + 1:]:
            o = boxes[other]
            if box[0] < o[2] and o[0] < box[2] and box[1] < o[3] and o[1] < box[3]:
                failures.add("macros", f"{name} overlaps {other}")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None:
            continue
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE"):
            continue
        x, y = (v / dbu for v in component["location"])
        width, height = master["size"]
        for macro, box in boxes.items():
            if (x < box[2] + halo_x - 0.001 and box[0] - halo_x + 0.001 < x + width
                    and y < box[3] + halo_y - 0.001 and box[1] - halo_y + 0.001 < y + height):
                failures.add("keep-out", f"{name} ({component['master']}) lies within the keep-out of {macro}")
                break

    if level == "tl1_quadrant":
        row = sorted(boxes.values())
        gap = float(settings["SRAM_PAIR_GAP"])
        if len(row) != 8:
            failures.add("macros", f"{len(row)} SRAMs, not eight")
        for first, second in zip(row[0::2], row[1::2]):
            if first[4] not in PINS_EAST or second[4] in PINS_EAST:
                failures.add("orientation", f"SRAMs at x {first[0]:.2f} and {second[0]:.2f} "
                                            f"are {first[4]} and {second[4]}: their pin edges do not face")
            elif abs(second[0] - first[2] - gap) > 0.06:
                failures.add("macros", f"pair at x {first[0]:.2f} has a gap of {second[0] - first[2]:.2f} um, "
                                       f"not {gap}")
        if row and max(b[3] for b in row) < core[3] - 0.3:
            failures.add("macros", "the SRAM row does not stand on the north edge")
    elif level == "tl1_addr_tag":
        for name, box in boxes.items():
            if box[4] in PINS_EAST:
                failures.add("orientation", f"{name} is {box[4]}: its pins face east, away from the logic")
    elif level == "tl1_top":
        for name, box in boxes.items():
            if box[4] != "N":
                failures.add("orientation", f"{name} is {box[4]}, not R0")


def pin_side(design, x, y):
    xmin, ymin, xmax, ymax = design["die"]
    distances = {"west": x - xmin, "east": xmax - x, "south": y - ymin, "north": ymax - y}
    return min(distances, key=distances.get)


def check_pins(level, design, settings, failures):
    rules = PIN_SIDES[level]
    top_layer = layer_number(TOP_LAYER[level])
    dbu = design["dbu"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.add("pins", f"{name} is not placed")
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        side = next((s for pattern, s in rules if fnmatch.fnmatchcase(port, pattern)), None)
        for layer, x, y in pin["shapes"]:
            found = pin_side(design, x, y)
            if side is None:
                failures.add("pins", f"{name} has no side in the floorplan")
            elif found != side:
                failures.add("pins", f"{name} is on the {found} edge, not the {side}")
            if layer_number(layer) > top_layer:
                failures.add("layers", f"{name} is on {layer}, above {TOP_LAYER[level]}")

    if level == "tl1_addr_tag":
        origin_y = float(settings["TOP_ADDR_TAG_ORIGIN"].split()[1])
        quadrant_y = [float(v) for v in settings["TOP_QUADRANT_Y"].split()]
        low, high = (float(v) for v in settings["QUADRANT_REQUEST_SPAN"].split())
        widths = defaultdict(int)
        for name in design["pins"]:
            match = re.fullmatch(r"(req_\w+)\[(\d+)\]", name)
            if match:
                widths[match.group(1)] += 1
        for name, pin in design["pins"].items():
            match = re.fullmatch(r"(req_\w+)\[(\d+)\]", name)
            if not match or not pin["shapes"]:
                continue
            bank = int(match.group(2)) // (widths[match.group(1)] // 16)
            base = quadrant_y[bank >> 2] - origin_y
            y = pin["shapes"][0][2] / dbu
            if not base + low - 0.01 <= y <= base + high + 0.01:
                failures.add("pins", f"{name} of bank {bank} is at y {y:.3f}, outside quadrant {bank >> 2}'s "
                                     f"span {base + low:.3f} to {base + high:.3f}")


def check_layers(level, design, settings, failures):
    wanted = TOP_LAYER[level]
    if settings.get("MAX_ROUTING_LAYER") != wanted:
        failures.add("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {wanted}")
    if level in SUPPLY_PIN_LAYER:
        layers = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                  for shape in pin["shapes"]}
        if layers != {SUPPLY_PIN_LAYER[level]}:
            failures.add("layers", f"supply pins on {sorted(layers)}, not {SUPPLY_PIN_LAYER[level]} alone")
        above = [layer for layer in design["supply_layers"] if layer_number(layer) > layer_number(wanted)]
        if above:
            failures.add("layers", f"supply wires on {sorted(above)}, above {wanted}")


# The next flop on a chain and its QN net, through buffers and inverters, or the chain's end.
def next_scan_net(net, end, loads, pin_net, components, scan_flops, depth):
    if net == end:
        return end, None
    for component, pin in loads[net]:
        if pin == "SI" and component in scan_flops:
            return pin_net.get((component, "QN")), component
    if depth == 0:
        return None
    for component, pin in loads[net]:
        master = components.get(component, {}).get("master", "")
        if pin == "A" and master.startswith(("BUF", "INV", "HB")):
            output = pin_net.get((component, "Y"))
            found = next_scan_net(output, end, loads, pin_net, components, scan_flops, depth - 1)
            if found is not None:
                return found
    return None


def check_scan(level, design, settings, failures):
    chains = [item.split(":") for item in settings.get("SCAN_CHAINS", "").split()]
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
            loads[net].append((component, pin))
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    seen = set()
    counts = []
    for index, _clock in chains:
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = pin_net.get(("PIN", f"scan_out[{index}]"))
        if start is None or end is None:
            failures.add("scan", f"chain {index} has an unconnected scan_in or scan_out port")
            continue
        net, length, steps = start, 0, 0
        while net != end and steps < len(components) + 10:
            steps += 1
            following = next_scan_net(net, end, loads, pin_net, components, scan_flops, 16)
            if following is None:
                break
            net, flop = following
            if flop is None:
                break
            length += 1
            seen.add(flop)
        if net != end:
            failures.add("scan", f"chain {index} breaks after {length} flops at net {net}")
        counts.append(length)
    missing = scan_flops - seen
    if chains and missing:
        failures.add("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed level to its floorplan: outline, utilization, macros, pins, layers, scan chains.")
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="cell, SRAM and partition LEF files")
    arguments = parser.parse_args()

    settings = read_make_settings([FLOW_DIR / "common.mk", FLOW_DIR / "geometry.mk",
                                   FLOW_DIR / arguments.level / "config.mk"])
    masters = read_lef_masters(arguments.lef_files)
    design = read_def(arguments.def_file)
    failures = Failures()

    check_outline(arguments.level, design, settings, failures)
    utilization = check_utilization(arguments.level, design, masters, failures)
    check_macros(arguments.level, design, masters, settings, failures)
    check_pins(arguments.level, design, settings, failures)
    check_layers(arguments.level, design, settings, failures)
    chains = check_scan(arguments.level, design, settings, failures)

    if utilization is not None:
        print(f"utilization {utilization:.1f}% (target {UTILIZATION[arguments.level]}%)")
    print(f"macros {len(macro_boxes(design, masters))}, pins {len(design['pins'])}, "
          f"scan chains {' '.join(str(c) for c in chains) or 'none'}")
    shown = defaultdict(int)
    for check, text in failures.items:
        shown[check] += 1
        if shown[check] <= 20:
            print(f"FAIL {check}: {text}")
    for check, count in shown.items():
        if count > 20:
            print(f"FAIL {check}: {count - 20} more")
    print(f"floorplan {arguments.level}: {'FAIL' if failures.items else 'PASS'}, {len(failures.items)} faults")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
