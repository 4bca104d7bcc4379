#!/usr/bin/env python3
import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_kinds import kind_of  # noqa: E402

# NET CLASSES
# Each buffer that the flow put in (hold, repair or port buffer) is traced back through other
# inserted buffers to the cell, partition pin or port that drives its chain, and forward to the
# pins that the chain feeds. The first rule that matches decides its class.
CLASSES = [
    "quad in",
    "fill in",
    "texels out",
    "line request",
    "apb",
    "scan",
    "resets",
    "gather to east slots",
    "tag results to banks",
    "fill words to banks",
    "quad head to address/tag",
    "other partition pins",
    "top internal",
]
BUFFER_KINDS = ("hold buffers", "repair buffers", "port buffers")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def port_class(port):
    for prefix, name in (("quad_in_", "quad in"), ("fill_", "fill in"), ("texel_out_", "texels out"),
                         ("line_req_", "line request"), ("apb_", "apb"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    if port in ("rst_n", "presetn"):
        return "resets"
    return None


def classify(sources, sinks):
    ports = [name for kind, name, _ in sources + sinks if kind == "port"]
    for port in ports:
        found = port_class(port)
        if found:
            return found
    source_pins = [(inst, pin) for kind, inst, pin in sources if kind == "partition"]
    sink_pins = [(inst, pin) for kind, inst, pin in sinks if kind == "partition"]
    if any(pin.startswith("gather_") for _, pin in source_pins):
        return "gather to east slots"
    if any(inst == "u_addr_tag" for inst, _ in source_pins) and any(inst.startswith("u_quadrant") for inst, _ in sink_pins):
        return "tag results to banks"
    if any(pin.startswith("fill_data") for _, pin in sink_pins):
        return "fill words to banks"
    if any(inst == "u_addr_tag" and pin.startswith("quad_") for inst, pin in sink_pins):
        return "quad head to address/tag"
    if source_pins or sink_pins:
        return "other partition pins"
    return "top internal"


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                pending = ""
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    ports[match.group(1)] = None
                    current = match.group(1)
                match = re.search(r"\+\s+DIRECTION\s+(\S+)", line)
                if match:
                    ports[current] = match.group(1)
            elif section == "NETS":
                if line.lstrip().startswith("-"):
                    pending = line
                elif pending:
                    pending += line
                else:
                    continue
                head = pending.split("+", 1)[0]
                if "+" in pending or pending.rstrip().endswith(";"):
                    words = head.split()
                    name = words[1]
                    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[name] = terms
                    pending = ""
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed or placed DEF of the top")
    parser.add_argument("lefs", nargs="+", help="LEF views of the partitions")
    parser.add_argument("--cell-lef", action="append", default=[], help="kit cell LEF, for the areas")
    parser.add_argument("--list", metavar="CLASS", help="print every buffer of one class with its ends")
    args = parser.parse_args()

    directions = read_lef_directions(args.lefs)
    areas = read_lef_areas(args.cell_lef)
    components, ports, nets = read_def(args.layout)

    # Drivers and loads of every net, and the nets on each cell's pins.
    driver_of = {}
    loads_of = collections.defaultdict(list)
    input_net = {}
    output_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("port", pin, "")
                else:
                    loads_of[net].append(("port", pin, ""))
                continue
            master = components.get(inst)
            if master is None:
                continue
            if "_ASAP7_75t_" in master:
                output = pin in CELL_OUTPUTS
            else:
                direction = directions.get((master, re.sub(r"\\", "", pin)))
                if direction is None:
                    continue
                output = direction == "OUTPUT"
            if output:
                driver_of[net] = ("cell", inst, pin)
                output_net[inst] = net
            else:
                loads_of[net].append(("cell", inst, pin))
                if "_ASAP7_75t_" in master:
                    input_net[inst] = net

    def inserted(inst):
        master = components[inst]
        return kind_of(inst, master) in BUFFER_KINDS

    def end_of(term):
        kind, inst, pin = term
        if kind == "port":
            return term
        if "_ASAP7_75t_" not in components[inst]:
            return ("partition", inst, pin.split("[")[0])
        return ("cell", inst, pin)

    def sources_of(inst):
        seen = set()
        while True:
            net = input_net.get(inst)
            if net is None or net not in driver_of:
                return []
            driver = driver_of[net]
            if driver[0] == "cell" and driver[1] in components and inserted(driver[1]) and driver[1] not in seen:
                seen.add(driver[1])
                inst = driver[1]
                continue
            return [end_of(driver)]

    def sinks_of(inst):
        found = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            net = output_net.get(current)
            if net is None:
                continue
            for load in loads_of[net]:
                if load[0] == "cell" and inserted(load[1]):
                    if load[1] not in seen:
                        seen.add(load[1])
                        stack.append(load[1])
                else:
                    found.append(end_of(load))
        return found

    table = collections.defaultdict(collections.Counter)
    area_table = collections.defaultdict(float)
    listing = []
    for inst, master in components.items():
        kind = kind_of(inst, master)
        if kind not in BUFFER_KINDS:
            continue
        sources = sources_of(inst)
        sinks = sinks_of(inst)
        found = classify(sources, sinks)
        table[found][kind] += 1
        if areas:
            if master not in areas:
                raise ValueError(f"no LEF size for {master}")
            area_table[found] += areas[master]
        if args.list == found:
            listing.append((inst, master, sources, sinks[:3]))

    if args.list:
        for inst, master, sources, sinks in sorted(listing):
            print(inst, master, sources, sinks)
        return 0

    area_head = f" {'area um2':>9}" if areas else ""
    print(f"{'class':28} {'hold':>7} {'repair':>7} {'port':>7} {'total':>7}{area_head}")
    totals = collections.Counter()
    for name in CLASSES:
        row = table.get(name, collections.Counter())
        totals.update(row)
        area = f" {area_table[name]:9.1f}" if areas else ""
        print(f"{name:28} {row['hold buffers']:7d} {row['repair buffers']:7d} {row['port buffers']:7d} "
              f"{sum(row.values()):7d}{area}")
    area = f" {sum(area_table.values()):9.1f}" if areas else ""
    print(f"{'total':28} {totals['hold buffers']:7d} {totals['repair buffers']:7d} {totals['port buffers']:7d} "
          f"{sum(totals.values()):7d}{area}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
