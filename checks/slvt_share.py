import argparse
import collections
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def component_masters(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if words:
            if len(words) < 3 or words[0] != "-" or not re.match(r"^[A-Za-z_]\w*$", words[2]):
                raise ValueError(f"unreadable component: {' '.join(words[:4])}")
            masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise ValueError(f"{len(masters)} components where the header gives {match.group(1)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL[*COPIES]=DEF")
    args = parser.parse_args()

    # The hierarchy counts each level once for every instance of it.
    failed = False
    total = collections.Counter()
    for layout in args.layouts:
        name, _, path = layout.partition("=")
        level, _, copies = name.partition("*")
        if not Path(path).is_file():
            print(f"{level}: FAULT {path} is missing")
            failed = True
            continue
        try:
            masters = component_masters(path)
        except (ValueError, UnicodeDecodeError) as error:
            print(f"{level}: FAULT {path}: {error}")
            failed = True
            continue

        # Tap, fill and decap cells carry no function and come in the first Vt alone, so
        # they are left out of both counts.
        counts = collections.Counter()
        for master in masters:
            match = STANDARD_CELL.search(master)
            if match and not PHYSICAL_ONLY.match(master):
                counts[match.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            print(f"{level}: FAULT {path} holds no standard cell")
            failed = True
            continue

        for vt in VT_NAMES:
            total[vt] += int(copies or 1) * counts[vt]
        share = 100.0 * counts["SL"] / cells
        verdict = "pass" if share <= args.limit else "FAULT"
        flavours = ", ".join(f"{VT_NAMES[vt]} {counts[vt]}" for vt in VT_NAMES)
        print(f"{level}: {cells} standard cells ({flavours}), SLVT share {share:.1f}%, limit {args.limit:g}%: {verdict}")
        failed |= share > args.limit

    if not failed:
        cells = sum(total.values())
        share = 100.0 * total["SL"] / cells
        verdict = "pass" if share <= args.limit else "FAULT"
        print(f"hierarchy: {cells} standard cells, SLVT share {share:.1f}%, limit {args.limit:g}%: {verdict}")
        failed |= share > args.limit
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
