import argparse
import math
import sys

from check_floorplan import UTILIZATION, core_box, read_def, read_lef_masters


# The partitions keep their height, which the top's stack fixes, and take the width at which
# the placed cells, taps and SRAMs fill the core to the level's target.
def main():
    parser = argparse.ArgumentParser(description="Partition outline at its utilization target.")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--margin", type=float, default=1.08, help="core to die on each side, um")
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("placed_def")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.lef)
    design = read_def(arguments.placed_def)
    dbu = design["dbu"]
    sizes = {}
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"{name} has master {component['master']}, which no LEF given holds")
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
        if master["class"].startswith("CORE"):
            sizes.setdefault("site", master["size"][1])
    site_width = min(step for *_, step in design["rows"]) / dbu
    xmin, ymin, xmax, ymax = core_box(design)
    core_height = (ymax - ymin) / dbu + sizes["site"]
    core_width = (xmax - xmin) / dbu
    target = UTILIZATION[arguments.level] / 100.0

    sites = math.ceil(used / target / core_height / site_width - 1e-9)
    new_width = sites * site_width
    print(f"{arguments.level}: {used:.1f} um2 of cells, taps and SRAMs as placed")
    print(f"  now   core {core_width:.3f} x {core_height:.3f} um, {100 * used / (core_width * core_height):.2f}%")
    print(f"  at {100 * target:g}% core {new_width:.3f} x {core_height:.3f} um ({sites} sites), "
          f"{100 * used / (new_width * core_height):.2f}%")
    print(f"  die {new_width + 2 * arguments.margin:.3f} um wide, core from {arguments.margin:g} "
          f"to {arguments.margin + new_width:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
