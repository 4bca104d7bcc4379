import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
WINDOWS = ("load", "idle")
LEAST_ANNOTATED = 95.0


class RunError(Exception):
    pass


def write_netlist(output, top, netlists):
    """One copy of every level's netlist, with LVT and SLVT cells named by their RVT twins,
    since the kit models RVT alone and the flavours share their function."""
    modules = []
    parts = []
    for path in netlists:
        if not Path(path).is_file():
            raise RunError(f"{path} is missing")
        text = Path(path).read_text()
        found = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if not found:
            raise RunError(f"{path} defines no module")
        modules.extend(found)
        parts.append(VT_SUFFIX.sub("_ASAP7_75t_R", text))
    if top not in modules:
        raise RunError(f"no netlist defines {top}")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(parts))
    print(f"netlist {output}: modules {' '.join(modules)}")


# ACTIVITY BY PIN
# The simulator writes the activity of each net in each module. The layout tool's SAIF reader
# matches cell pins alone, so each net's figures are written again for every cell pin on it.
def saif_tokens(text):
    return re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header values, and {scope path: {net: (T0, T1, TX, TC)}} for every INSTANCE."""
    if not Path(path).is_file():
        raise RunError(f"{path} is missing")
    tokens = saif_tokens(Path(path).read_text())
    header = {}
    nets = {}
    scope = []
    depth = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "SAIFILE":
                depth.append("file")
                position += 2
                continue
            if keyword == "INSTANCE":
                scope.append(unescape(tokens[position + 2]))
                depth.append("instance")
                position += 3
                continue
            if keyword in ("TIMESCALE", "DURATION"):
                end = tokens.index(")", position)
                header[keyword] = " ".join(tokens[position + 2:end])
                position = end + 1
                continue
            if keyword == "NET":
                depth.append("net")
                position += 2
                continue
            if depth and depth[-1] == "net":
                name = unescape(keyword)
                values = {}
                end = position + 2
                while tokens[end] == "(":
                    values[tokens[end + 1]] = int(tokens[end + 2])
                    end += 4
                if tokens[end] != ")":
                    raise RunError(f"{path}: unreadable entry for {name}")
                nets.setdefault("/".join(scope), {})[name] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                position = end + 1
                continue
            end = position + 1
            level = 1
            while level:
                end += 1
                level += {"(": 1, ")": -1}.get(tokens[end], 0)
            position = end + 1
            continue
        if token == ")":
            if depth and depth.pop() == "instance":
                scope.pop()
        position += 1
    if "TIMESCALE" not in header or "DURATION" not in header or not nets:
        raise RunError(f"{path} holds no timescale, duration or net")
    return header, nets


def bit_pins(pins):
    """(pin, net) for each bit, with a macro's bus pins split, most significant bit first."""
    for pin, net in pins.items():
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", bit
        else:
            yield pin, net


def write_pin_saif(output, saif, scope, top, netlists):
    header, nets = read_saif(saif)
    modules = {}
    for path in netlists:
        if not Path(path).is_file():
            raise RunError(f"{path} is missing")
        name = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M)
        if not name:
            raise RunError(f"{path} defines no module")
        modules[name.group(1)] = read_netlist(path)
    if top not in modules:
        raise RunError(f"no netlist defines {top}")

    lines = []
    counts = {"pins": 0, "missing": 0}

    def instance(module, path, indent):
        instances, aliases = modules[module]
        activity = nets.get(path)
        if activity is None:
            raise RunError(f"{saif} has no scope {path}")
        repeaters = {cell.pins["Y"].lstrip("\\"): cell for cell in instances
                     if REPEATER.match(cell.master) and "Y" in cell.pins and "A" in cell.pins}

        # The simulator keeps no net of its own for some buffer and inverter outputs. Their
        # activity is that of the cell's input, with high and low swapped where it inverts.
        def net_activity(net, depth=0):
            values = activity.get(net)
            if values is None:
                values = next((activity[alias.lstrip("\\")] for alias in aliases.get(net, [])
                               if alias.lstrip("\\") in activity), None)
            if values is None and net in repeaters and depth < 32:
                cell = repeaters[net]
                values = net_activity(cell.pins["A"].lstrip("\\"), depth + 1)
                if values is not None and INVERTER.match(cell.master):
                    values = (values[1], values[0], values[2], values[3])
            return values

        for cell in instances:
            name = cell.name.lstrip("\\")
            if cell.master in modules:
                lines.append(f"{indent}(INSTANCE {escape(name)}")
                instance(cell.master, f"{path}/{name}", indent + " ")
                lines.append(f"{indent})")
                continue
            entries = []
            for pin, net in bit_pins(cell.pins):
                if not net or net.startswith("1'b"):
                    continue
                values = net_activity(net.lstrip("\\"))
                counts["pins"] += 1
                if values is None:
                    counts["missing"] += 1
                    continue
                entries.append(f"{indent}  ({escape(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))")
            if entries:
                lines.append(f"{indent}(INSTANCE {escape(name)}")
                lines.append(f"{indent} (NET")
                lines.extend(entries)
                lines.append(f"{indent} )")
                lines.append(f"{indent})")

    parts = scope.split("/")
    opening = [f"(INSTANCE {escape(part)}" for part in parts]
    instance(top, scope, " ")
    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
            f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]
    text += opening + lines + [")"] * len(parts) + [")"]
    Path(output).write_text("\n".join(text) + "\n")
    print(f"{output}: {counts['pins']} cell pins, {counts['missing']} on nets without activity")
    if counts["pins"] == 0 or counts["missing"] > 0.05 * counts["pins"]:
        raise RunError(f"{counts['missing']} of {counts['pins']} cell pins are on nets that {saif} does not name")


def saif_span(path):
    """The span of a SAIF file in ns, from its timescale and duration."""
    if not Path(path).is_file():
        raise RunError(f"{path} is missing")
    with open(path) as text:
        head = text.read(1000)
    timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not timescale or not duration:
        raise RunError(f"{path} has no timescale or duration")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * unit


def bench_figures(path):
    if not Path(path).is_file():
        raise RunError(f"{path} is missing")
    text = Path(path).read_text()
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+_ns) (\d+)$", text, flags=re.M)}, text


def window(rtl_log, name):
    figures, text = bench_figures(rtl_log)
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        raise RunError(f"{rtl_log} has no BENCH PASS")
    try:
        start, end = figures[f"{name}_start_ns"], figures[f"{name}_end_ns"]
    except KeyError as error:
        raise RunError(f"{rtl_log} gives no FIGURE {error.args[0]}") from None
    if end <= start:
        raise RunError(f"{rtl_log}: the {name} window ends at {end} ns, before it starts at {start} ns")
    return start, end


def read_power(path, name):
    if not Path(path).is_file():
        raise RunError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"window\t{name}" or lines[-1] != "end":
        raise RunError(f"{path} is cut short or of another window")
    power = {}
    activity = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if fields[0] == "power" and len(fields) == 6 and fields[1] in GROUPS:
                power[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == "activity" and len(fields) == 3:
                activity[fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise RunError(f"{path}:{number}: unreadable line {line[:120]!r}") from None
    missing = [group for group in GROUPS if group not in power]
    if missing:
        raise RunError(f"{path} has no power of {', '.join(missing)}")
    return power, activity


def judge(folder, limit):
    folder = Path(folder)
    faults = []
    cells = {}
    for name in WINDOWS:
        start, end = window(folder / "rtl.log", name)
        figures, text = bench_figures(folder / f"{name}.log")
        if figures.get(f"{name}_start_ns") != start or f"WINDOW END {end} ns" not in text:
            raise RunError(f"the netlist run {folder / name}.log does not reach the {name} window "
                           f"of the RTL run, {start} to {end} ns")
        if "BENCH FAIL" in text:
            raise RunError(f"the netlist run {folder / name}.log fails the bench")

        span = saif_span(folder / f"{name}_pins.saif")
        if abs(span - (end - start)) > 1:
            raise RunError(f"{folder / name}_pins.saif spans {span:g} ns, not the {end - start} ns of the {name} window")

        power, activity = read_power(folder / f"{name}.tsv", name)
        # Standard cells are all but the SRAMs, which are the netlist's only macros, and pads.
        total = power["Total"][3] - power["Macro"][3] - power["Pad"][3]
        cells[name] = total
        pins = sum(activity.values())
        annotated = pins - activity.get("unannotated", 0)
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"{name} window, {start} to {end} ns: standard cells {total * 1e3:.3f} mW "
              f"(sequential {power['Sequential'][3] * 1e3:.3f}, combinational {power['Combinational'][3] * 1e3:.3f}, "
              f"clock {power['Clock'][3] * 1e3:.3f}), SRAMs {power['Macro'][3] * 1e3:.3f} mW, "
              f"activity read for {share:.1f}% of {pins} pins")
        if share < LEAST_ANNOTATED:
            faults.append(f"{name}: activity read for {share:.1f}% of the pins, under {LEAST_ANNOTATED:g}%")

    if cells["load"] <= 0:
        faults.append("the load window draws no standard-cell power")
        ratio = float("nan")
    else:
        ratio = 100.0 * cells["idle"] / cells["load"]
        if ratio > limit:
            faults.append(f"idle draws {ratio:.1f}% of the full load, over {limit:g}%")
    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"idle power: standard cells {cells['idle'] * 1e3:.3f} mW idle against {cells['load'] * 1e3:.3f} mW "
          f"at full load, {ratio:.1f}%, limit {limit:g}%: {verdict}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from the workload run.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="write the netlist copy for the simulator")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("output")
    netlist.add_argument("netlists", nargs="+")
    pins = commands.add_parser("pins", help="write the activity of every cell pin from that of the nets")
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True, help="path of the top's instance in the SAIF, such as tl1_tb/dut")
    pins.add_argument("output")
    pins.add_argument("saif")
    pins.add_argument("netlists", nargs="+")
    span = commands.add_parser("window", help="print a window's start and end in ns from the RTL run")
    span.add_argument("rtl_log")
    span.add_argument("name", choices=WINDOWS)
    verdict = commands.add_parser("judge", help="compare the two windows")
    verdict.add_argument("--limit", type=float, required=True, help="largest idle share in percent")
    verdict.add_argument("folder")
    arguments = parser.parse_args()

    try:
        if arguments.command == "netlist":
            write_netlist(arguments.output, arguments.top, arguments.netlists)
        elif arguments.command == "pins":
            write_pin_saif(arguments.output, arguments.saif, arguments.scope, arguments.top, arguments.netlists)
        elif arguments.command == "window":
            print(*window(arguments.rtl_log, arguments.name))
        else:
            return judge(arguments.folder, arguments.limit)
    except RunError as error:
        print(f"FAULT {error}")
        if arguments.command == "judge":
            print("idle power: not measured: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
