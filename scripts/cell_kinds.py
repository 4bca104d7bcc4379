#!/usr/bin/env python3
import argparse
import re
import sys

# CLASSIFICATION
# The flow names the cells that it inserts, and the RTL's own cells keep hierarchical names
# (with '.', '$' or an escape) or the synthesis names _N_. The first rule that matches wins:
#   excluded       TAPCELL, FILLER and DECAP masters, which carry no function
#   macros         every master that is not a kit standard cell (SRAMs, partitions)
#   clock tree     clkbuf*, clkload*, sram_clock_buffer*
#   hold buffers   hold*
#   port buffers   port_buf_*
#   repair buffers rebuffer*, load_slew*, max_length*, wire*, split*, clkgate_enable*
#   clock gates    ICG masters, the RTL's gates and their clones (clone*)
#   flops          DFF, SDF, DHL and DLL masters
#   logic          the rest, ties and the repair's remapped gates (remap*) among them
# Repair buffers include the inverter pairs that the repair puts in as rebuffer*.
KINDS = ["logic", "flops", "clock gates", "clock tree", "port buffers", "hold buffers", "repair buffers"]
NAME_RULES = [
    ("clock tree", ("clkbuf", "clkload", "sram_clock_buffer")),
    ("hold buffers", ("hold",)),
    ("port buffers", ("port_buf_",)),
    ("repair buffers", ("rebuffer", "load_slew", "max_length", "wire", "split", "clkgate_enable")),
]
STANDARD_CELL = "_ASAP7_75t_"


def kind_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "excluded"
    if STANDARD_CELL not in master:
        return "macros"
    inserted = not name.startswith("_") and not any(mark in name for mark in ".$\\")
    if inserted:
        for kind, prefixes in NAME_RULES:
            if name.startswith(prefixes):
                return kind
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    return "logic"


def count(path):
    counts = dict.fromkeys(KINDS + ["macros", "excluded"], 0)
    declared = None
    seen = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                seen += 1
                counts[kind_of(*match.groups())] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{seen} components where the header gives {declared}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "STAGE=DEF"))
    args = parser.parse_args()

    status = 0
    for name, *layouts in args.level:
        stages = []
        for layout in layouts:
            stage, _, path = layout.partition("=")
            try:
                stages.append((stage, path, count(path)))
            except (OSError, ValueError) as error:
                print(f"FAULT {name} {stage}: {path}: {getattr(error, 'strerror', None) or error}")
                status = 1
        if not stages:
            continue

        print(f"{name}: {', '.join(f'{stage} {path}' for stage, path, _ in stages)}")
        print(f"  {'kind':16s}" + "".join(f"{stage:>10s}" for stage, _, _ in stages))
        for kind in KINDS:
            print(f"  {kind:16s}" + "".join(f"{counts[kind]:10d}" for _, _, counts in stages))
        print(f"  {'total':16s}" + "".join(f"{sum(counts[kind] for kind in KINDS):10d}" for _, _, counts in stages))
        for kind in ("macros", "excluded"):
            print(f"  {kind:16s}" + "".join(f"{counts[kind]:10d}" for _, _, counts in stages))
    return status


if __name__ == "__main__":
    sys.exit(main())
