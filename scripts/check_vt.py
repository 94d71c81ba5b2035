#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist: SLVT cells over all standard cells."""
import argparse
import re
import sys
from collections import Counter

import netlist

SLVT_LIMIT_PCT = 28.0
MACROS = {"fakeram_256x64"}
# Taps, fillers and decaps carry no logic, so they stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"VT FAIL: cannot read the netlist: {error}")

    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for instance in module.instances:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", instance.cell)
        if instance.cell in MACROS:
            macros[instance.cell] += 1
        elif not match:
            unknown[instance.cell] += 1
        elif PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += 1
        else:
            flavours[match.group(2)] += 1

    standard = sum(flavours.values())
    print(f"netlist           {args.netlist}")
    print(f"standard cells    {standard}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        print(f"{label:<6} cells      {flavours[flavour]:>7} ({share:.1f}%)")
    print(f"physical cells    {sum(physical.values())} (not counted)")
    print(f"macros            {sum(macros.values())}")

    if unknown:
        names = ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items()))
        sys.exit(f"VT FAIL: cells of no known Vt flavour: {names}")
    if standard == 0:
        sys.exit("VT FAIL: the netlist has no standard cells")
    slvt_pct = 100.0 * flavours["SL"] / standard
    verdict = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    print(f"VT {verdict}: SLVT {slvt_pct:.1f}% of {standard} standard cells ({flavours['SL']}), "
          f"limit {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
