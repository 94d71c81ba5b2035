#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of the synthesized netlist."""
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0


def main():
    netlist_path, stat_path = sys.argv[1], sys.argv[2]
    cells = Counter()
    areas = Counter()
    chip_area = None
    with open(stat_path) as stat:
        for line in stat:
            match = re.match(r"\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] += int(count)
                areas[name] += float(area)
            match = re.search(r"Chip area for module .*: ([\d.]+)", line)
            if match:
                chip_area = float(match.group(1))
    if not cells or chip_area is None:
        sys.exit(f"FAIL: no cell table or chip area in {stat_path}")

    flavours = Counter()
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        flavours[match.group(1) if match else "macro"] += count
    standard = sum(count for flavour, count in flavours.items() if flavour != "macro")
    macro_area = sum(area for name, area in areas.items() if not re.search(r"_ASAP7_75t_", name))
    flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF)", name))
    slvt_pct = 100.0 * flavours["SL"] / standard

    with open(netlist_path) as netlist:
        if "fakeram_256x128" in netlist.read():
            sys.exit("FAIL: the netlist names fakeram_256x128")

    print(f"standard cells    {standard}")
    print(f"flip-flops        {flops}")
    print(f"macros            {flavours['macro']}")
    print(f"cell area um2     {chip_area - macro_area:.1f}")
    print(f"macro area um2    {macro_area:.1f}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:<6} cells      {flavours[flavour]:>7} ({100.0 * flavours[flavour] / standard:.1f}%)")
    for name in sorted(cells):
        if name.startswith("ICG"):
            print(f"clock gates       {cells[name]} {name}")
    if slvt_pct > SLVT_LIMIT_PCT:
        sys.exit(f"FAIL: SLVT share {slvt_pct:.1f}% is above {SLVT_LIMIT_PCT}%")


if __name__ == "__main__":
    main()
