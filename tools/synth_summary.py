import re
import sys
from pathlib import Path

COLUMNS = ["level", "cells", "flops", "clock gates", "buffers", "SRAMs", "cell area (um2)", "SRAM area (um2)",
           "LVT cells", "slack (ps)"]

rows = []
for level in sys.argv[1:]:
    folder = Path("build") / level / "synth"
    usage = re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", (folder / "cells.txt").read_text(), re.M)
    count = {kind: 0 for kind in ("cells", "flops", "gates", "buffers", "srams", "lvt")}
    area = {"cells": 0.0, "srams": 0.0}
    for number, cell_area, cell in usage:
        number, cell_area = int(number), float(cell_area)
        if cell == "cells":
            continue
        if cell.startswith("fakeram"):
            count["srams"] += number
            area["srams"] += cell_area
            continue
        count["cells"] += number
        area["cells"] += cell_area
        count["flops"] += number * cell.startswith("DFF")
        count["gates"] += number * cell.startswith("ICG")
        count["buffers"] += number * cell.startswith("BUF")
        count["lvt"] += number * cell.endswith("_L")
    note = re.search(r"\[FLOW-040\].*?the clock of \d+ ps is (met with|missed by) (\d+) ps", (folder / "synth.log").read_text())
    slack = int(note[2]) * (1 if note[1] == "met with" else -1)
    rows.append([level, f"{count['cells']:,}", f"{count['flops']:,}", f"{count['gates']:,}", f"{count['buffers']:,}",
                 str(count["srams"]), f"{area['cells']:,.0f}", f"{area['srams']:,.0f}",
                 f"{100 * count['lvt'] / count['cells']:.0f}%", str(slack)])

print(".. list-table::\n   :header-rows: 1\n")
for row in [COLUMNS] + rows:
    print("\n".join(("   * - " if index == 0 else "     - ") + value for index, value in enumerate(row)))
