import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
CONSTANT = re.compile(r"^(\d+)'[bBhHdDoO]\w+$")
NET_SELECT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")
ERRORS_SHOWN = 10

Instance = collections.namedtuple("Instance", "master name pins")
Module = collections.namedtuple("Module", "name ports ranges instances aliases")
Chain = collections.namedtuple("Chain", "length inverted clocks segments")


# NETLIST
def parse_module(text):
    name = None
    ports = {}
    ranges = {}
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^module (\S+?) ?\(", statement)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"^(input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(.*)$", statement)
        if match:
            for net in match.group(4).split(","):
                net = net.strip()
                if match.group(2) is not None:
                    ranges[net] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) != "wire":
                    ports[net] = match.group(1)
            continue
        match = re.match(r"^assign (\S+) = (\S+)$", statement)
        if match:
            aliases.setdefault(match.group(2), []).append(match.group(1))
            continue
        match = re.match(r"^([A-Za-z_]\w*) (\\\S+|[A-Za-z_]\w*) \((.*)\)$", statement)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", match.group(3)):
            pins[pin] = net.strip()
        instances.append(Instance(match.group(1), match.group(2), pins))
    return Module(name, ports, ranges, instances, aliases)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            module = parse_module(body)
            if module.name in modules:
                raise ValueError(f"{module.name} is defined twice, the second time in {path}")
            if module.name:
                modules[module.name] = module
    return modules


def read_netlist(path):
    module = next(iter(read_modules([path]).values()))
    return module.instances, module.aliases


def expand(expression, ranges):
    """Net of each bit, most significant first, and None for a constant bit."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit for part in expression[1:-1].split(",") for bit in expand(part, ranges)]
    match = CONSTANT.match(expression)
    if match:
        return [None] * int(match.group(1))
    match = NET_SELECT.match(expression)
    if not match:
        raise ValueError(f"cannot read the connection {expression}")
    net, first, last = match.groups()
    if first is None:
        if net not in ranges:
            return [net]
        first, last = ranges[net]
    else:
        first = int(first)
        last = first if last is None else int(last)
    step = -1 if first >= last else 1
    return [f"{net}[{index}]" for index in range(first, last + step, step)]


# ONE LEVEL
class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.errors = []
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for source, targets in module.aliases.items():
            for target in targets:
                for left, right in zip(expand(target, module.ranges), expand(source, module.ranges)):
                    if left is not None and right is not None:
                        parent[find(left)] = find(right)
        self.find = find

        # Pins bit by bit, a partition's against its own port ranges
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in expand(port, module.ranges):
                    self.driver[find(bit)] = (None, bit)
        for inst in module.instances:
            child = modules.get(inst.master)
            bits = {}
            for pin, expression in inst.pins.items():
                if not expression:
                    continue
                try:
                    nets = expand(expression, module.ranges)
                except ValueError as error:
                    self.errors.append(f"{inst.name}: {error}")
                    continue
                if child:
                    names = expand(pin, child.ranges)
                    if len(names) != len(nets):
                        self.errors.append(f"{inst.name}.{pin} joins {len(nets)} bits to a port of {len(names)}")
                        continue
                    output = child.ports.get(pin) == "output"
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    output = pin in OUTPUT_PINS
                for name, net in zip(names, nets):
                    if net is None:
                        continue
                    net = find(net)
                    bits[name] = net
                    if output:
                        self.driver[net] = (inst, name)
                    else:
                        self.loads[net].append((inst, name))
            self.pins[inst.name] = bits

        self.flops = [inst for inst in module.instances if re.match(r"^(SDF|DFF)", inst.master)]
        self.gates = [inst for inst in module.instances if inst.master.startswith("ICG")]
        self.partitions = [inst for inst in module.instances if inst.master in modules]
        for inst in module.instances:
            if inst.master not in modules and any(pin.startswith("scan_") for pin in inst.pins):
                self.errors.append(f"{inst.name} is a {inst.master}, which no netlist defines")
        self.clock_roots = {}

    def net(self, name):
        return self.find(name)

    def pin(self, inst, name):
        return self.pins[inst.name].get(name)

    # Each SE must be scan_en through buffers and an even number of inverters.
    def source(self, net):
        inverted = False
        for _ in range(1000):
            driver = self.driver.get(net)
            if not driver or driver[0] is None or not PASS_CELLS.match(driver[0].master):
                break
            inverted ^= bool(INVERTING_CELLS.match(driver[0].master))
            net = self.pin(driver[0], "A")
        return net, inverted

    def check_enables(self, cells, kind, pin):
        scan_en = self.net("scan_en")
        wrong = [cell.name for cell in cells if self.source(self.pin(cell, pin)) != (scan_en, False)]
        if wrong:
            self.errors.append(f"{len(wrong)} of {len(cells)} {kind} have {pin} off scan_en, "
                               f"first {', '.join(wrong[:ERRORS_SHOWN])}")
        return len(cells) - len(wrong)

    # A clock pin is followed back through buffers, inverters and clock gates to an input
    # port. The root is the port and whether the clock arrives inverted.
    def clock_root(self, net):
        path = []
        inverted = False
        root = None
        for _ in range(1000):
            if net is None:
                break
            if net in self.clock_roots:
                root = self.clock_roots[net]
                if root:
                    root = (root[0], root[1] ^ inverted)
                break
            path.append((net, inverted))
            driver = self.driver.get(net)
            if not driver:
                break
            inst, pin = driver
            if inst is None:
                root = (pin, inverted)
                break
            if inst.master.startswith("ICG"):
                net = self.pin(inst, "CLK")
            elif PASS_CELLS.match(inst.master):
                inverted ^= bool(INVERTING_CELLS.match(inst.master))
                net = self.pin(inst, "A")
            else:
                break
        for step, step_inverted in path:
            self.clock_roots[step] = root and (root[0], root[1] ^ step_inverted)
        return root

    # A chain is followed from scan_in through each SI to the flop's QN, or through a
    # partition's scan_in to the same chain's scan_out, until it reaches scan_out. A net's own
    # SI and partition loads come first, and buffers and inverters are crossed only where none
    # is found, since a QN can also drive an inverter into logic.
    def successors(self, net, port):
        level = [(net, False)]
        seen = set()
        while level:
            found = []
            port_inverted = None
            following = []
            for net, inverted in level:
                if net in seen:
                    continue
                seen.add(net)
                if net == port:
                    port_inverted = inverted
                for cell, pin in self.loads.get(net, []):
                    match = re.match(r"^scan_in\[(\d+)\]$", pin)
                    if cell.master in self.modules and match:
                        found.append((cell, int(match.group(1)), inverted))
                    elif pin == "SI" and cell.master not in self.modules:
                        found.append((cell, None, inverted))
                    elif PASS_CELLS.match(cell.master) and pin == "A" and self.pin(cell, "Y"):
                        following.append((self.pin(cell, "Y"), inverted ^ bool(INVERTING_CELLS.match(cell.master))))
            if found or port_inverted is not None:
                return found, port_inverted
            level = following
        return [], None

    def trace(self, inner):
        chains = len(expand("scan_in", self.module.ranges)) if "scan_in" in self.module.ports else 0
        if not chains or "scan_out" not in self.module.ports:
            self.errors.append(f"{self.module.name} has no scan_in or scan_out port")
        on_chain = set()
        results = {}
        for index in range(chains):
            net = self.net(f"scan_in[{index}]")
            port_out = self.net(f"scan_out[{index}]")
            length = 0
            inverted = False
            clocks = set()
            segments = []
            while True:
                found, end_inverted = self.successors(net, port_out)
                if end_inverted is not None and not found:
                    if length == 0:
                        self.errors.append(f"chain {index} runs from scan_in to scan_out through no flop")
                        break
                    results[index] = Chain(length, inverted ^ end_inverted, clocks, segments)
                    break
                if len(found) != 1:
                    where = f"after {length} flops" if length else "at its input"
                    names = ", ".join(cell.name if chain is None else f"{cell.name} chain {chain}"
                                      for cell, chain, _ in found) or "no flop and no scan_out"
                    self.errors.append(f"chain {index} {where} reaches {names}")
                    break
                cell, chain, path_inverted = found[0]
                key = cell.name if chain is None else (cell.name, chain)
                if key in on_chain:
                    self.errors.append(f"chain {index} meets {cell.name} a second time")
                    break
                on_chain.add(key)
                if chain is None:
                    length += 1
                    inverted ^= path_inverted ^ True
                    clock = self.clock_root(self.pin(cell, "CLK"))
                    if clock is None:
                        self.errors.append(f"chain {index}: {cell.name} has no clock from an input port")
                    clocks.add(clock)
                    if not segments or segments[-1][0] is not None:
                        segments.append((None, 0))
                    segments[-1] = (None, segments[-1][1] + 1)
                    net = self.pin(cell, "QN")
                    continue
                part = inner.get(cell.master, {}).get(chain)
                if part is None:
                    self.errors.append(f"chain {index} enters {cell.name} chain {chain}, which does not shift")
                    break
                length += part.length
                inverted ^= path_inverted ^ part.inverted
                for port, port_inverted in part.clocks:
                    clock = self.clock_root(self.pin(cell, port))
                    if clock is None:
                        self.errors.append(f"chain {index}: {cell.name}.{port} has no clock from an input port")
                    clocks.add(clock and (clock[0], clock[1] ^ port_inverted))
                segments.append((cell.name, chain))
                net = self.pin(cell, f"scan_out[{chain}]")
                if net is None:
                    self.errors.append(f"chain {index}: {cell.name}.scan_out[{chain}] is open")
                    break
            if index in results and len(clocks) > 1:
                named = sorted(clock_label(clock) for clock in clocks)
                self.errors.append(f"chain {index} mixes the clocks {', '.join(named)}")

        # Flops and partition chains left out
        off_chain = [flop.name for flop in self.flops if flop.name not in on_chain]
        if off_chain:
            self.errors.append(f"{len(off_chain)} of {len(self.flops)} flops on no chain, "
                               f"first {', '.join(off_chain[:ERRORS_SHOWN])}")
        for cell in self.partitions:
            child = self.modules[cell.master]
            for chain in range(len(expand("scan_in", child.ranges))):
                if (cell.name, chain) not in on_chain:
                    self.errors.append(f"{cell.name} chain {chain} is on no chain")
        for flop in self.flops:
            if not flop.master.startswith("SDF"):
                self.errors.append(f"{flop.name} is a {flop.master}, which cannot shift")
        self.on_chain = on_chain
        self.chains = chains
        return results

    # Each planned chain is INDEX:CLOCK for the level's own flops, or INDEX:CLOCK:INSTANCE.CHAIN
    # for one partition chain joined whole to the level's ports.
    def check_plan(self, plan, results):
        planned = {}
        for entry in plan:
            fields = entry.split(":")
            if len(fields) not in (2, 3) or not fields[0].isdigit():
                self.errors.append(f"cannot read the plan entry {entry}")
                continue
            planned[int(fields[0])] = fields[1:]
        for index in range(self.chains):
            if index not in planned:
                self.errors.append(f"chain {index} is not in the plan")
                continue
            clock, *through = planned.pop(index)
            chain = results.get(index)
            if chain is None:
                continue
            if chain.clocks != {(clock, False)}:
                found = ", ".join(sorted(clock_label(item) for item in chain.clocks))
                self.errors.append(f"chain {index} runs on {found}, planned on {clock}")
            if through:
                instance, _, number = through[0].rpartition(".")
                if not number.isdigit() or chain.segments != [(instance, int(number))]:
                    self.errors.append(f"chain {index} runs {describe(chain.segments)}, "
                                       f"planned through {instance} chain {number}")
            elif any(segment[0] is not None for segment in chain.segments):
                self.errors.append(f"chain {index} runs {describe(chain.segments)}, planned on this level's flops")
        for index in planned:
            self.errors.append(f"the plan names chain {index}, which the ports do not have")


def clock_label(clock):
    if clock is None:
        return "no clock"
    return ("~" if clock[1] else "") + clock[0]


def describe(segments):
    parts = [f"{count} own flops" if name is None else f"{name} chain {chain}" for name, chain in segments]
    return "through " + ", ".join(parts) if parts else "through nothing"


# SIMULATION WRAPPER
# The harness drives the netlist through scan_dut. Clock roots follow the harness clock,
# held inputs keep their value, and every other input takes the harness noise, so that a
# flop or clock gate that listens to functional inputs in shift mode shows up.
def write_wrapper(path, module, chains, clocks, holds):
    noise = 0
    connections = []
    for port, direction in module.ports.items():
        width = len(expand(port, module.ranges))
        if port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "{%d{clock}}" % width if width > 1 else "clock"
        elif port in holds:
            value = f"{width}'d{holds[port]}"
        else:
            value = f"noise[{noise + width - 1}:{noise}]" if width > 1 else f"noise[{noise}]"
            noise += width
        connections.append(f"    .{port} ({value})")
    noise_bits = max(noise, 1)
    Path(path).write_text(
        "package scan_dut_pkg;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int NOISE_BITS = {noise_bits};\n"
        "endpackage\n\n"
        "module scan_dut (\n"
        "  input  logic clock,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out,\n"
        f"  input  logic [{noise_bits - 1}:0] noise\n"
        ");\n\n"
        f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--plan", action="append", default=[], help="INDEX:CLOCK or INDEX:CLOCK:INSTANCE.CHAIN")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held through the shift")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    plusargs = out_dir / "chains.args"
    plusargs.unlink(missing_ok=True)
    missing = [path for path in args.netlists if not Path(path).is_file()]
    if missing:
        print(f"FAULT {', '.join(missing)} missing")
        return 1
    try:
        modules = read_modules(args.netlists)
    except ValueError as error:
        print(f"FAULT {error}")
        return 1
    used = {inst.master for module in modules.values() for inst in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        print(f"FAULT the netlists have {len(roots)} top modules: {', '.join(roots) or 'none'}")
        return 1

    # LEVELS, PARTITIONS FIRST
    order = []

    def visit(name):
        if name in order:
            return
        for inst in modules[name].instances:
            if inst.master in modules:
                visit(inst.master)
        order.append(name)

    visit(roots[0])
    errors = 0
    traced = {}
    for name in order:
        level = Level(modules[name], modules)
        flops_enabled = level.check_enables([flop for flop in level.flops if flop.master.startswith("SDF")],
                                            "scan flops", "SE")
        gates_enabled = level.check_enables(level.gates, "clock gates", "SE")
        partitions_enabled = level.check_enables(level.partitions, "partitions", "scan_en")
        results = level.trace(traced)
        if name == roots[0] and args.plan:
            level.check_plan(args.plan, results)
        traced[name] = results

        # REPORT
        print(f"{name}:")
        for index, chain in sorted(results.items()):
            clocks = ", ".join(sorted(clock_label(clock) for clock in chain.clocks))
            route = f", {describe(chain.segments)}" if any(segment[0] for segment in chain.segments) else ""
            print(f"  chain {index}: {chain.length} flops, {'inverting' if chain.inverted else 'not inverting'}, "
                  f"{clocks}{route}")
        print(f"  flops {len(level.flops)}, on chains {sum(1 for key in level.on_chain if isinstance(key, str))}, "
              f"SE on scan_en {flops_enabled}")
        print(f"  clock gates {len(level.gates)}, SE on scan_en {gates_enabled}")
        if level.partitions:
            print(f"  partitions {len(level.partitions)}, scan_en on scan_en {partitions_enabled}")
        for error in level.errors:
            print(f"FAULT {name}: {error}")
        errors += len(level.errors)
        top_level, top_results = level, results

    # SIMULATION INPUTS
    # The kit models one Vt, and the others share its function, so the copy names RVT cells.
    netlist_copy = out_dir / "netlist_rvt.v"
    netlist_copy.write_text("".join(VT_SUFFIX.sub("_ASAP7_75t_R", Path(path).read_text()) + "\n"
                                    for path in args.netlists))
    holds = dict(item.split("=", 1) for item in args.hold)
    for port in holds:
        if modules[roots[0]].ports.get(port) != "input":
            print(f"FAULT {roots[0]}: held input {port} is not an input port")
            errors += 1
    clocks = {clock[0] for chain in top_results.values() for clock in chain.clocks if clock}
    clocks |= {clock[0] for flop in top_level.flops
               for clock in [top_level.clock_root(top_level.pin(flop, "CLK"))] if clock}
    write_wrapper(out_dir / "scan_dut.sv", modules[roots[0]], top_level.chains, clocks, holds)
    if len(top_results) == top_level.chains and top_level.chains:
        plusargs.write_text("".join(f"+scan_length{index}={chain.length} +scan_invert{index}={int(chain.inverted)}\n"
                                    for index, chain in sorted(top_results.items())))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
