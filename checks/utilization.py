import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import (UTILIZATION, UTILIZATION_BAND, Failures, check_utilization,  # noqa: E402
                             read_def, read_lef_masters)


def main():
    parser = argparse.ArgumentParser(description="Utilization of each partition against its target.")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.lef)
    faults = []
    figures = []
    for layout in arguments.layouts:
        level, _, path = layout.partition("=")
        if level not in UTILIZATION:
            faults.append(f"{level} has no utilization target")
            continue
        if not Path(path).is_file():
            faults.append(f"{level}: {path} is missing")
            continue
        try:
            design = read_def(path)
            failures = Failures()
            percent = check_utilization(level, design, masters, failures)
        except (OSError, ValueError, IndexError, KeyError) as error:
            faults.append(f"{level}: {path} cannot be read: {error}")
            continue
        target = UTILIZATION[level]
        cells = sum(1 for component in design["components"].values()
                    if not component["master"].startswith(("FILLER", "DECAP")))
        print(f"{level}: {percent:.1f}% of the core against a target of {target:g}%, "
              f"{percent - target:+.1f} points, {cells} cells, taps and macros, {path}")
        faults.extend(f"{level}: {text}" for _, text in failures.items)
        figures.append(f"{level} {percent:.1f}% ({target:g}%)")

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"utilization: {', '.join(figures) or 'no level read'}, band {UTILIZATION_BAND:g} points: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
