import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
ERRORS_SHOWN = 10

Instance = collections.namedtuple("Instance", "master name pins")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"^assign (\S+) = (\S+)$", statement)
        if match:
            aliases.setdefault(match.group(2), []).append(match.group(1))
            continue
        match = re.match(r"^([A-Za-z_]\w*) (\\\S+|[A-Za-z_]\w*) \((.*)\)$", statement)
        if not match or match.group(1) in {"module", "input", "output", "wire", "inout"}:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", match.group(3)):
            pins[pin] = net.strip()
        instances.append(Instance(match.group(1), match.group(2), pins))
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--chains", type=int, default=2)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    driver = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    flops = [inst for inst in instances if re.match(r"^(SDF|DFF)", inst.master)]
    gates = [inst for inst in instances if inst.master.startswith("ICG")]
    errors = []

    # SCAN ENABLES
    # Each SE must be scan_en through buffers and an even number of inverters.
    def source(net):
        inverted = False
        while net in driver and PASS_CELLS.match(driver[net][0].master):
            cell = driver[net][0]
            inverted ^= bool(INVERTING_CELLS.match(cell.master))
            net = cell.pins["A"]
        return net, inverted

    def check_enables(cells, kind):
        wrong = [cell.name for cell in cells if source(cell.pins.get("SE", "")) != ("scan_en", False)]
        if wrong:
            errors.append(f"{len(wrong)} of {len(cells)} {kind} have SE off scan_en, first {', '.join(wrong[:ERRORS_SHOWN])}")
        return len(cells) - len(wrong)

    for flop in flops:
        if not flop.master.startswith("SDF"):
            errors.append(f"{flop.name} is a {flop.master}, which cannot shift")
    flops_enabled = check_enables([flop for flop in flops if flop.master.startswith("SDF")], "scan flops")
    gates_enabled = check_enables(gates, "clock gates")

    # CHAINS
    # A chain is followed from scan_in through each SI to the flop's QN until it reaches
    # scan_out. A net's own SI loads come first, and buffers and inverters are crossed only
    # where none is found, since a QN can also drive an inverter into logic.
    def successors(net, port):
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
                if net == port or port in aliases.get(net, []):
                    port_inverted = inverted
                for cell, pin in loads.get(net, []):
                    if pin == "SI":
                        found.append((cell, inverted))
                    elif PASS_CELLS.match(cell.master) and pin == "A":
                        following.append((cell.pins["Y"], inverted ^ bool(INVERTING_CELLS.match(cell.master))))
            if found or port_inverted is not None:
                return found, port_inverted
            level = following
        return [], None

    on_chain = set()
    results = []
    for index in range(args.chains):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        net = port_in
        length = 0
        inverted = False
        while True:
            found, end_inverted = successors(net, port_out)
            if end_inverted is not None and not found:
                inverted ^= end_inverted
                results.append((index, length, inverted))
                break
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                names = ", ".join(cell.name for cell, _ in found) or "no flop and no scan_out"
                errors.append(f"chain {index} {where} reaches {names}")
                break
            cell, path_inverted = found[0]
            if cell.name in on_chain:
                errors.append(f"chain {index} meets {cell.name} a second time")
                break
            on_chain.add(cell.name)
            length += 1
            inverted ^= path_inverted ^ True
            net = cell.pins["QN"]

    off_chain = [flop.name for flop in flops if flop.name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} of {len(flops)} flops on no chain, first {', '.join(off_chain[:ERRORS_SHOWN])}")

    # REPORT
    for index, length, inverted in results:
        print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    print(f"flops {len(flops)}, on chains {len(on_chain)}, SE on scan_en {flops_enabled}")
    print(f"clock gates {len(gates)}, SE on scan_en {gates_enabled}")
    for error in errors:
        print(f"FAULT {error}")

    # SIMULATION INPUTS
    # The kit models one Vt, and the others share its function, so the copy names RVT cells.
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist_copy = out_dir / "netlist_rvt.v"
    netlist_copy.write_text(VT_SUFFIX.sub("_ASAP7_75t_R", Path(args.netlist).read_text()))
    plusargs = out_dir / "chains.args"
    plusargs.unlink(missing_ok=True)
    if len(results) == args.chains:
        plusargs.write_text("".join(f"+scan_length{index}={length} +scan_invert{index}={int(inverted)}\n"
                                    for index, length, inverted in results))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
