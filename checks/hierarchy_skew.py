import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ViewError, read_view  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Spread of the clk arrival over every register and SRAM of the hierarchy.")
    parser.add_argument("--limit", type=float, required=True, help="largest spread in ps")
    parser.add_argument("folder", help="folder of the flat timing sessions")
    parser.add_argument("views", nargs="+", help="MODE_CORNER of each session, in the functional mode")
    arguments = parser.parse_args()

    faults = []
    spreads = []
    for view in arguments.views:
        try:
            sinks = read_view(arguments.folder, view)["sinks"]
        except ViewError as error:
            faults.append(str(error))
            continue

        # Late arrivals, since the setup view launches late.
        late = [sink[3] for sink in sinks]
        earliest = min(sinks, key=lambda sink: sink[3])
        latest = max(sinks, key=lambda sink: sink[3])
        spread = latest[3] - earliest[3]
        spreads.append((spread, view))
        print(f"{view.replace('_', ' ')}: {len(sinks)} sinks, mean {statistics.fmean(late):.1f} ps, "
              f"spread {spread:.1f} ps")
        print(f"  earliest {earliest[3]:.1f} ps at {earliest[2]}")
        print(f"  latest {latest[3]:.1f} ps at {latest[2]}")

        groups = {}
        for level, kind, _, arrival, _ in sinks:
            groups.setdefault((level, kind), []).append(arrival)
        for (level, kind), arrivals in sorted(groups.items()):
            print(f"  {level:12} {kind:8} {len(arrivals):6}  mean {statistics.fmean(arrivals):6.1f}  "
                  f"from {min(arrivals):6.1f} to {max(arrivals):6.1f} ps")
        if spread > arguments.limit:
            faults.append(f"{view}: spread {spread:.1f} ps over the limit of {arguments.limit:g} ps")

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    if spreads:
        worst = max(spreads)
        figures = ", ".join(f"{spread:.1f} ps at {view.split('_', 1)[1]}" for spread, view in spreads)
        print(f"hierarchy skew: spread {figures}, worst {worst[0]:.1f} ps, limit {arguments.limit:g} ps: {verdict}")
    else:
        print(f"hierarchy skew: no view could be read: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
