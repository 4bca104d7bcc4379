import argparse
import json
import math
import sys
from pathlib import Path

SLACKS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


class ViewError(Exception):
    pass


def read_view(folder, view):
    """The figures, unannotated drivers and clock sinks of one flat session."""
    path = Path(folder) / f"{view}.tsv"
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ViewError(f"{path} is empty")
    mode, corner = view.split("_", 1)
    if lines[0].split("\t") != ["view", mode, corner]:
        raise ViewError(f"{path} does not begin with its view: {lines[0]!r}")
    if lines[-1] != "end":
        raise ViewError(f"{path} ends early, the session did not finish")

    result = {"figures": {}, "unannotated": [], "sinks": [], "clocks": []}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if fields[0] == "figure" and len(fields) == 3:
                result["figures"][fields[1]] = float(fields[2])
            elif fields[0] == "unannotated" and len(fields) == 3:
                result["unannotated"].append((fields[1], int(fields[2])))
            elif fields[0] == "sink" and len(fields) == 6:
                result["sinks"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            elif fields[0] == "clocks" and len(fields) == 2:
                result["clocks"] = fields[1].split()
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}:{number}: unreadable line {line[:120]!r}") from None

    for name in SLACKS + ("unannotated_loaded", "sinks"):
        if name not in result["figures"]:
            raise ViewError(f"{path} has no figure {name}")
    for name in SLACKS:
        if not math.isfinite(result["figures"][name]):
            raise ViewError(f"{path}: {name} is {result['figures'][name]}, so no path was timed")
    if not result["sinks"] or len(result["sinks"]) != result["figures"]["sinks"]:
        raise ViewError(f"{path} lists {len(result['sinks'])} clock sinks, not {result['figures']['sinks']:.0f}")
    return result


def worst_paths(folder, view, side, count):
    """(slack in ps, startpoint, endpoint) of the worst reported paths, worst first."""
    path = Path(folder) / f"{view}.{side}.json"
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
        paths = [(check["slack"] * 1e12, check["startpoint"], check["endpoint"]) for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise ViewError(f"{path} cannot be read: {error}") from None
    if not paths:
        raise ViewError(f"{path} holds no path")
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing sessions of the whole hierarchy.")
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown for each view and side")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="MODE_CORNER of each session")
    arguments = parser.parse_args()

    faults = []
    worst = {"setup": None, "hold": None}
    totals = {"setup": 0.0, "hold": 0.0}
    for view in arguments.views:
        try:
            result = read_view(arguments.folder, view)
            figures = result["figures"]
            print(f"{view.replace('_', ' ')}: setup WNS {figures['setup_wns_ps']:.1f} ps, "
                  f"TNS {figures['setup_tns_ps']:.1f} ps; hold WNS {figures['hold_wns_ps']:.1f} ps, "
                  f"TNS {figures['hold_tns_ps']:.1f} ps; {figures['sinks']:.0f} clk sinks")
            for side in ("setup", "hold"):
                wns = figures[f"{side}_wns_ps"]
                totals[side] += figures[f"{side}_tns_ps"]
                if worst[side] is None or wns < worst[side][0]:
                    worst[side] = (wns, view)
                if wns < 0:
                    faults.append(f"{view}: {side} slack {wns:.1f} ps")
                for slack, start, end in worst_paths(arguments.folder, view, side, arguments.paths):
                    print(f"  {side} {slack:8.1f} ps  {start} -> {end}")
            for name, loads in result["unannotated"][:10]:
                print(f"  no parasitics on the net of {name}, {loads} loads")
            if figures["unannotated_loaded"]:
                faults.append(f"{view}: {figures['unannotated_loaded']:.0f} loaded nets without parasitics")
        except ViewError as error:
            faults.append(str(error))

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    if worst["setup"] and worst["hold"]:
        print(f"flat timing: setup WNS {worst['setup'][0]:.1f} ps ({worst['setup'][1].replace('_', ' ')}), "
              f"hold WNS {worst['hold'][0]:.1f} ps ({worst['hold'][1].replace('_', ' ')}), "
              f"TNS {totals['setup']:.1f} / {totals['hold']:.1f} ps over {len(arguments.views)} views: {verdict}")
    else:
        print(f"flat timing: no view could be read: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
