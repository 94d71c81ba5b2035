#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in."""
import argparse
import re
import sys

import netlist

CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]   # chains 0 to 6 on core_clk, chain 7 on ring_clk
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN_OUT_GATE = re.compile(r"AND2x\d_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


def cell_pins(directions, cell):
    # The kit's models are RVT, and every flavour has the same pins.
    return directions.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))


def build_drivers(module, directions):
    drivers = {}

    def add(bit, driver):
        if bit.startswith("1'b"):
            return
        if bit in drivers:
            raise TraceError(f"net {bit} has two drivers")
        drivers[bit] = driver

    for name, direction in module.ports.items():
        if direction == "input":
            width = module.widths.get(name)
            if width is None:
                add(name, ("port", name))
            else:
                high, low = max(width), min(width)
                for index in range(low, high + 1):
                    add(f"{name}[{index}]", ("port", f"{name}[{index}]"))
    for left, right in module.assigns:
        add(left, ("alias", right))
    for instance in module.instances:
        pins = cell_pins(directions, instance.cell)
        if pins is None:
            raise TraceError(f"no model gives the pins of {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pin not in pins:
                raise TraceError(f"{instance.cell} has no pin {pin} ({instance.name})")
            if pins[pin] == "output":
                for bit in bits:
                    add(bit, ("cell", instance, pin))
    return drivers


def single_input(instance, directions):
    inputs = [pin for pin, direction in cell_pins(directions, instance.cell).items() if direction == "input"]
    if len(inputs) != 1 or len(instance.pins.get(inputs[0], [])) != 1:
        raise TraceError(f"{instance.cell} {instance.name} is not a one-input cell")
    return instance.pins[inputs[0]][0]


def clock_root(bit, drivers, directions):
    for _ in range(64):
        driver = drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "alias":
            bit = driver[1]
            continue
        instance = driver[1]
        if CLOCK_GATE.match(instance.cell):
            bit = instance.pins["CLK"][0]
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            bit = single_input(instance, directions)
        else:
            return None
    return None


def from_scan_enable(bit, drivers, directions):
    """Whether a net carries scan_en through buffers and an even number of inverters."""
    inversions = 0
    for _ in range(64):
        driver = drivers.get(bit)
        if driver is None:
            return False
        if driver[0] == "port":
            return driver[1] == "scan_en" and inversions % 2 == 0
        if driver[0] == "alias":
            bit = driver[1]
            continue
        instance = driver[1]
        if INVERTER.match(instance.cell):
            inversions += 1
        elif not BUFFER.match(instance.cell):
            return False
        bit = single_input(instance, directions)
    return False


def trace_chain(chain, drivers, directions):
    """The flops of a chain from scan_in to scan_out, its inversion and whether scan_en gates its port."""
    bit = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    gated = False
    seen = set()
    while True:
        driver = drivers.get(bit)
        if driver is None:
            raise TraceError(f"chain {chain}: net {bit} has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain}: reaches input port {driver[1]}, not scan_in[{chain}]")
            break
        if driver[0] == "alias":
            bit = driver[1]
            if bit.startswith("1'b"):
                raise TraceError(f"chain {chain}: tied to {bit}")
            continue
        instance, pin = driver[1], driver[2]
        if instance.name in seen:
            raise TraceError(f"chain {chain}: loops through {instance.name}")
        seen.add(instance.name)
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance)
            inversions += 1
            bit = instance.pins["SI"][0] if instance.pins.get("SI") else None
            if bit is None or bit.startswith("1'b"):
                raise TraceError(f"chain {chain}: scan input of {instance.name} is open or tied")
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            inversions += 1 if INVERTER.match(instance.cell) else 0
            bit = single_input(instance, directions)
        elif SCAN_OUT_GATE.match(instance.cell) and not flops and not gated:
            inputs = [(instance.pins.get(name) or [None])[0] for name in ("A", "B")]
            enabled = [from_scan_enable(net, drivers, directions) if net else False for net in inputs]
            if enabled.count(True) != 1:
                raise TraceError(f"chain {chain}: gate {instance.name} before scan_out[{chain}] has "
                                 f"{enabled.count(True)} inputs from scan_en, expected one")
            gated = True
            bit = inputs[enabled.index(False)]
            if bit is None or bit.startswith("1'b"):
                raise TraceError(f"chain {chain}: chain input of gate {instance.name} is open or tied")
        else:
            raise TraceError(f"chain {chain}: net {bit} is driven by {instance.cell} {instance.name}/{pin}, "
                             "not by a scan flop, buffer or inverter, or the scan_en gate at the port")
    flops.reverse()
    return flops, inversions % 2, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models that give the cells' pins")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist)
        directions = netlist.cell_directions(args.models)
        drivers = build_drivers(module, directions)
        width = module.widths.get("scan_out")
        if module.ports.get("scan_out") != "output" or width is None:
            raise TraceError("the netlist has no scan_out bus")
        chain_count = max(width) - min(width) + 1
        if chain_count != len(CHAIN_CLOCKS):
            raise TraceError(f"scan_out has {chain_count} bits, expected {len(CHAIN_CLOCKS)} chains")

        chains = [trace_chain(chain, drivers, directions) for chain in range(chain_count)]
    except (OSError, netlist.NetlistError, TraceError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    # COVERAGE AND CLOCKS
    problems = []
    owner = {}
    for chain, (flops, _, _) in enumerate(chains):
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        for flop in flops:
            if flop.name in owner:
                problems.append(f"{flop.name} is on chains {owner[flop.name]} and {chain}")
            owner[flop.name] = chain
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    unchained = [flop.name for flop in scan_flops if flop.name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, among them {', '.join(unchained[:3])}")

    print(f"netlist {args.netlist}")
    print("chain  flops  inverting  gated  clock")
    plusargs = []
    for chain, (flops, parity, gated) in enumerate(chains):
        roots = sorted({str(clock_root(flop.pins["CLK"][0], drivers, directions)) for flop in flops})
        print(f"{chain:>5}  {len(flops):>5}  {'yes' if parity else 'no':>9}  {'yes' if gated else 'no':>5}  "
              f"{', '.join(roots)}")
        if roots != [CHAIN_CLOCKS[chain]]:
            problems.append(f"chain {chain} is clocked from {', '.join(roots)}, expected {CHAIN_CLOCKS[chain]}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={parity}"]
    print(f"scan flops {len(scan_flops)}, on chains {len(owner)}, "
          f"scan_out gated by scan_en on {sum(gated for _, _, gated in chains)} of {len(chains)} chains")

    for problem in problems:
        print(f"SCAN SHIFT FAIL: {problem}")
    if problems:
        return 1
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
