#!/usr/bin/env python3
import argparse
import collections
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from buffer_classes import read_def, read_lef_directions  # noqa: E402
from cell_kinds import count, kind_of  # noqa: E402

# CAUSES
# A chain is a run of hold buffers, each driving the next. It starts at the pin that drives its
# first buffer and ends at every other pin that its buffers drive, neither end followed through
# repair or port buffers. A chain that forks stays one chain, so each buffer counts once, in the
# class of the whole chain. The first rule that matches wins, and a rule needs all the ends:
#   scan steps                   SI pins of scan flops, from anything but a partition port
#   partition inputs to flop D   D pins of registers, from a partition input port
#   SRAM inputs                  input pins of the SRAM macros
#   other                        the rest, the chains from the scan input port among them
# Flop to flop D counts the chains of other from a register output to D pins alone, and input
# port buffer to flop D those from a port buffer, whose own input is the partition's port.
CLASSES = ["scan steps", "partition inputs to flop D", "SRAM inputs", "other"]
SRAMS = ("fakeram_256x64", "fakeram7_64x28")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed or placed DEF of a partition")
    parser.add_argument("lefs", nargs="+", help="kit cell LEFs and SRAM LEFs")
    args = parser.parse_args()

    print(args.layout)
    declared = {}
    last = ""
    try:
        expected = count(args.layout)["hold buffers"]
        with open(args.layout) as layout:
            for line in layout:
                if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    words = line.split()
                    declared[words[0]] = int(words[1])
                elif line.strip():
                    last = line
        if not last.startswith("END DESIGN"):
            raise ValueError("the file ends before END DESIGN")
        components, ports, nets = read_def(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAULT {args.layout}: {getattr(error, 'strerror', None) or error}")
        return 1
    directions = read_lef_directions(args.lefs)

    faults = []
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if len(found) != declared.get(section):
            faults.append(f"{len(found)} {section.lower()} read where the header gives {declared.get(section)}")

    # Drivers and loads of every net
    driver_of = {}
    loads_of = collections.defaultdict(list)
    input_of = {}
    output_of = {}
    hold_buffers = {inst for inst, master in components.items() if kind_of(inst, master) == "hold buffers"}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin not in ports:
                    faults.append(f"net {net} names port {pin}, which PINS does not hold")
                elif ports[pin] == "INPUT":
                    driver_of[net] = (inst, pin)
                else:
                    loads_of[net].append((inst, pin))
                continue
            direction = directions.get((components.get(inst), pin.replace("\\", "")))
            if direction is None:
                faults.append(f"net {net}: no LEF direction for pin {pin} of {inst} ({components.get(inst)})")
                continue
            if direction == "OUTPUT":
                if net in driver_of:
                    faults.append(f"net {net} has two drivers")
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
            if inst in hold_buffers:
                side = output_of if direction == "OUTPUT" else input_of
                if inst in side:
                    faults.append(f"hold buffer {inst} has more than one {direction.lower()} net")
                side[inst] = net
    for inst in sorted(hold_buffers):
        if inst not in input_of or inst not in output_of:
            faults.append(f"hold buffer {inst} lacks its input or its output net")
        elif input_of[inst] not in driver_of:
            faults.append(f"hold buffer {inst}: nothing drives net {input_of[inst]}")
    if faults:
        return report_faults(args.layout, faults)

    # Chains, from the buffers that no hold buffer drives
    chains = []
    for inst in sorted(hold_buffers):
        start = driver_of[input_of[inst]]
        if start[0] in hold_buffers:
            continue
        members = []
        ends = []
        stack = [inst]
        while stack:
            current = stack.pop()
            members.append(current)
            for load in loads_of[output_of[current]]:
                if load[0] in hold_buffers:
                    stack.append(load[0])
                else:
                    ends.append(load)
        if not ends:
            faults.append(f"hold chain from {inst} drives no pin")
        chains.append((start, members, ends))
    traced = {member for _, members, _ in chains for member in members}
    for inst in sorted(hold_buffers - traced):
        faults.append(f"hold buffer {inst} is not reached from any driver, as in a loop of hold buffers")
    if faults:
        return report_faults(args.layout, faults)

    def kind(term):
        return "port" if term[0] == "PIN" else kind_of(term[0], components[term[0]])

    def end_kind(term):
        master = components.get(term[0], "")
        if kind(term) == "flops" and term[1] == "SI" and master.startswith("SDF"):
            return "scan input"
        if kind(term) == "flops" and term[1] == "D":
            return "register D"
        if master in SRAMS and directions[(master, term[1].replace("\\", ""))] == "INPUT":
            return "SRAM input"
        return "other"

    buffers = collections.Counter()
    chain_counts = collections.Counter()
    port_buffers = collections.Counter()
    port_chains = collections.Counter()
    for start, members, ends in chains:
        from_port = start[0] == "PIN"
        end_kinds = {end_kind(end) for end in ends}
        if not from_port and end_kinds == {"scan input"}:
            found = "scan steps"
        elif from_port and end_kinds == {"register D"}:
            found = "partition inputs to flop D"
        elif end_kinds == {"SRAM input"}:
            found = "SRAM inputs"
        else:
            found = "other"
            if end_kinds == {"register D"} and kind(start) in ("flops", "port buffers"):
                part = "flop to flop D" if kind(start) == "flops" else "input port buffer to flop D"
                buffers[part] += len(members)
                chain_counts[part] += 1
        buffers[found] += len(members)
        chain_counts[found] += 1
        if from_port:
            bus = start[1].split("[")[0].rstrip("\\")
            port_buffers[bus] += len(members)
            port_chains[bus] += 1

    print(f"  {'class':34} {'buffers':>8} {'chains':>8}")
    for name in CLASSES:
        print(f"  {name:34} {buffers[name]:8d} {chain_counts[name]:8d}")
    for part in ("flop to flop D", "input port buffer to flop D"):
        print(f"    {part:32} {buffers[part]:8d} {chain_counts[part]:8d}")
    total = sum(buffers[name] for name in CLASSES)
    print(f"  {'total':34} {total:8d} {len(chains):8d}")
    print("  chains from partition input ports, whatever their class")
    for bus, number in port_buffers.most_common():
        print(f"    {bus:32} {number:8d} {port_chains[bus]:8d}")
    print(f"hold buffers: {total} (scan steps {buffers['scan steps']}, partition inputs "
          f"{buffers['partition inputs to flop D']}, SRAM inputs {buffers['SRAM inputs']}, other {buffers['other']})")

    if total != expected:
        return report_faults(args.layout, [f"{total} hold buffers in chains where the cell count gives {expected}"])
    return 0


def report_faults(layout, faults):
    for fault in faults[:20]:
        print(f"FAULT {layout}: {fault}")
    if len(faults) > 20:
        print(f"FAULT {layout}: {len(faults) - 20} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
