import re
import sys
from collections import Counter

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d[0-9.E+-]*)\s+([A-Za-z]\w*)$")


def kind(cell):
    if not cell.endswith(("_L", "_R", "_SL")):
        return "macro"
    base = cell.split("_ASAP7")[0]
    for prefix, name in (("DFF", "flop"), ("SDF", "flop"), ("ICG", "clock gate"),
                         ("BUF", "buffer"), ("TIE", "tie")):
        if base.startswith(prefix):
            return name
    return "logic"


def main(stat_path):
    counts = Counter()
    areas = Counter()
    flavors = Counter()
    with open(stat_path) as stat:
        for line in stat:
            match = CELL_LINE.match(line)
            if not match or match[3] == "cells":
                continue
            count, area, cell = int(match[1]), float(match[2]), match[3]
            counts[kind(cell)] += count
            areas[kind(cell)] += area
            if kind(cell) != "macro":
                flavors[cell.rsplit("_", 1)[1]] += count

    standard = sum(count for name, count in counts.items() if name != "macro")
    standard_area = sum(area for name, area in areas.items() if name != "macro")
    rows = [
        ("standard cells", standard),
        ("without buffers", standard - counts["buffer"]),
        ("without buffers and ties", standard - counts["buffer"] - counts["tie"]),
        ("flops", counts["flop"]),
        ("buffers", counts["buffer"]),
        ("clock gates", counts["clock gate"]),
        ("macros", counts["macro"]),
    ]
    for label, value in rows:
        print(f"{label:28s} {value:8d}")
    print(f"{'standard cell area um2':28s} {standard_area:8.1f}")
    print(f"{'flop area um2':28s} {areas['flop']:8.1f}")
    print(f"{'macro area um2 (Liberty)':28s} {areas['macro']:8.1f}")
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavors[flavor] / standard if standard else 0.0
        print(f"{label + ' share %':28s} {share:8.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
