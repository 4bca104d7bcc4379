#!/usr/bin/env python3
import argparse
import json
import re
import sys


def netlist_ports(path, top):
    """Every bit of the top module's ports, with its direction."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in names.replace(",", " ").split():
                if high is None:
                    ports[name] = direction
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def constraint_lines(path):
    """Commands as token lists from the audit's sdc lines, or from an SDC written by the timer."""
    with open(path) as text:
        for line in text:
            if path.endswith(".tsv"):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "sdc":
                    continue
                targets = [field.split(":", 1)[1] for field in fields[1:] if field.startswith("ports:")]
                yield fields[1:], targets
            else:
                targets = [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line) for name in group.split()]
                words = re.sub(r"\[get_\w+\s+\{[^}]*\}\]", " ", line).split()
                if words:
                    yield words, targets


def option(words, name):
    return words[words.index(name) + 1] if name in words[:-1] else None


def check_file(path, ports, budgets, period_ps):
    faults = []
    scale = None
    delays = {}
    for words, targets in constraint_lines(path):
        command = words[0]
        if command == "create_clock" and option(words, "-name") == "clk":
            scale = period_ps / float(option(words, "-period"))
        if command not in ("set_input_delay", "set_output_delay") or "-min" in words:
            continue
        for port in targets:
            delays.setdefault((command, port), []).append(float(words[1]))
    if scale is None:
        return [f"{path}: no clock clk, so the time unit is unknown"], 0
    if not delays:
        return [f"{path}: no input or output delays"], 0

    # Faults are counted by bus, so that a bus read at one wrong budget gives one line.
    checked = 0
    buses = {}
    for port, direction in sorted(ports.items()):
        limit = next((limit for prefix, limit in budgets if port.startswith(prefix)), None)
        if limit is None:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        values = [value * scale for value in delays.get((command, port), [])]
        checked += 1
        if not values:
            problem = f"no -max {command}"
        elif min(values) < limit - 0.01:
            problem = f"{command} -max {min(values):g} ps, under {limit:g} ps"
        else:
            continue
        bus = re.sub(r"\[\d+\]$", "[*]", port)
        buses.setdefault((bus, problem), []).append(port)
    for (bus, problem), names in buses.items():
        faults.append(f"{path}: {names[0] if len(names) == 1 else f'{bus} ({len(names)} ports)'} {problem}")
    if checked == 0:
        faults.append(f"{path}: no port is held to a budget")
    return faults, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--budget", action="append", required=True, metavar="PREFIX=PS")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)
    period_ps = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk") * 1000
    budgets = [(prefix, float(value)) for prefix, value in (item.split("=") for item in args.budget)]

    faults = []
    ports = {}
    try:
        ports = netlist_ports(args.netlist, design["top"])
        if not ports:
            faults.append(f"{args.netlist}: no ports of {design['top']}")
    except OSError as error:
        faults.append(f"{args.netlist}: {error.strerror}")

    for path in args.files:
        try:
            file_faults, checked = check_file(path, ports, budgets, period_ps)
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{path}: cannot be read ({error})")
            continue
        faults.extend(file_faults)
        print(f"{path}: {checked} ports held to a budget")

    for fault in faults:
        print(f"FAULT {fault}")
    limits = ", ".join(f"{prefix}* {limit:g} ps" for prefix, limit in budgets)
    print(f"ECO budgets: {limits}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
