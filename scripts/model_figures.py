#!/usr/bin/env python3
"""Figures of the hand-off views for the integration note (Clocks and port timing).

Reads the three late timing models (dft_precoder_{slow,typical,fast}.lib), the
three early ones (dft_precoder_CORNER_early.lib) and the
logs of the functional SDCs (write_views_func_CORNER.log) in a views folder,
and prints the two tables of the note as reStructuredText:

- the clock insertion: the reference register's early and late arrival and
  the mean of the registers, as the SDC writer printed them, and the model's
  min_clock_tree_path and max_clock_tree_path of each clock pin for the
  rising edge;
- the worst arc of each port group: setup and hold of the inputs, and the
  clock-to-output of the outputs at 10 fF (linear between the table's points),
  the earliest in the early model and the latest in the late model.

It fails on a missing file or log line, on a model without an arc that a
group needs, and on a pin that belongs to no group, so that a new port cannot
drop out of the note unseen.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
LOAD_FF = 10.0

# Port groups of the note, in its column order. A pin named by a pattern
# belongs to the first group whose pattern matches it, and only clock pins,
# the scan and test ports and the resets are outside every group.
INPUT_GROUPS = (
    ("in_setup", r"^(in_(?!ready)\w*|out_ready)(\[\d+\])?$"),
    ("ring_in", r"^ring_in_\w*(\[\d+\])?$"),
)
OUTPUT_GROUPS = (
    ("out", r"^out_(?!ready)\w*(\[\d+\])?$"),
    ("in_ready", r"^in_ready$"),
    ("ring_out", r"^ring_out_\w*(\[\d+\])?$"),
)
OUTSIDE = r"^(VDD|VSS|clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$"


class Failure(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_model(path):
    """Pins of a model: name -> (direction, [(related_pin, timing_type, {table: (index_1, values)})])."""
    if not path.is_file():
        raise Failure(f"{path} not found")
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\n    pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise Failure(f"{path}: pin {name} has no closing brace")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise Failure(f"{path}: pin {name} has no direction")
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind or (not related and not kind.group(1).endswith("_clock_tree_path")):
                raise Failure(f"{path}: an arc of pin {name} has no related pin or timing type")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                content = table.group(3)
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = re.search(r'values\("([^"]*)"\)', content)
                if not values:
                    raise Failure(f"{path}: table {table.group(1)} of pin {name} has no values")
                tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[name] = (direction.group(1), arcs)
    if not pins:
        raise Failure(f"{path}: no pin read")
    return pins


def at_load(index, values, load):
    if index is None:
        if len(values) != 1:
            raise Failure("a scalar table with more than one value")
        return values[0]
    if len(index) != len(values):
        raise Failure("a table whose index and values differ in length")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise Failure(f"load {load} fF outside the table {index[0]} to {index[-1]}")


def group_of(name, groups):
    for group, pattern in groups:
        if re.match(pattern, name):
            return group
    return None


def corner_figures(views, corner):
    pins = read_model(views / f"dft_precoder_{corner}.lib")
    tree = {}
    worst = {}

    def keep(key, value):
        worst[key] = max(worst.get(key, value), value)

    for name, (direction, arcs) in pins.items():
        if name in ("clk", "ring_clk"):
            for related, kind, tables in arcs:
                # The registers take the rising edge.
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if "cell_rise" not in tables:
                        raise Failure(f"{corner}: {kind} of {name} has no cell_rise")
                    for values in (tables["cell_rise"][1],):
                        low, high = tree.get(name, (float("inf"), float("-inf")))
                        tree[name] = (min(low, min(values)), max(high, max(values)))
            continue
        if re.match(OUTSIDE, name):
            continue
        if direction == "input":
            group = group_of(name, INPUT_GROUPS)
            if group is None:
                raise Failure(f"{corner}: input {name} belongs to no group of the note")
            for related, kind, tables in arcs:
                for table, (_, values) in tables.items():
                    if kind == "setup_rising":
                        keep((group, "setup"), max(values))
                    elif kind == "hold_rising":
                        keep((group, "hold"), max(values))
        elif direction == "output":
            group = group_of(name, OUTPUT_GROUPS)
            if group is None:
                raise Failure(f"{corner}: output {name} belongs to no group of the note")
            for related, kind, tables in arcs:
                if kind != "rising_edge":
                    continue
                for table in ("cell_rise", "cell_fall"):
                    if table in tables:
                        keep((group, "c2q"), at_load(*tables[table], LOAD_FF))
        else:
            raise Failure(f"{corner}: pin {name} has direction {direction}")
    for name in ("clk", "ring_clk"):
        if name not in tree:
            raise Failure(f"{corner}: no clock tree path on {name}")
    for key in (("in_setup", "setup"), ("in_setup", "hold"), ("ring_in", "setup"), ("ring_in", "hold"),
                ("out", "c2q"), ("in_ready", "c2q"), ("ring_out", "c2q")):
        if key not in worst:
            raise Failure(f"{corner}: no {key[1]} arc in group {key[0]}")

    # The earliest clock-to-output of each output group, from the early model
    earliest = {}
    for name, (direction, arcs) in read_model(views / f"dft_precoder_{corner}_early.lib").items():
        if direction != "output" or re.match(OUTSIDE, name):
            continue
        group = group_of(name, OUTPUT_GROUPS)
        if group is None:
            raise Failure(f"{corner}: output {name} of the early model belongs to no group of the note")
        for related, kind, tables in arcs:
            if kind == "rising_edge":
                for table_name in ("cell_rise", "cell_fall"):
                    if table_name in tables:
                        value = at_load(*tables[table_name], LOAD_FF)
                        earliest[group] = min(earliest.get(group, value), value)
    for group in ("out", "in_ready", "ring_out"):
        if group not in earliest:
            raise Failure(f"{corner}: no clock-to-output arc in group {group} of the early model")
    for group, value in earliest.items():
        worst[(group, "c2q_early")] = value

    log = views / f"write_views_func_{corner}.log"
    if not log.is_file():
        raise Failure(f"{log} not found")
    reference = {}
    for line in log.read_text().splitlines():
        match = re.match(r"views: (core_clk|ring_clk) at \S+, early ([\d.]+) ps, late ([\d.]+) ps "
                         r"\(mean of the registers ([\d.]+) ps\)$", line)
        if match:
            reference[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    for name in ("core_clk", "ring_clk"):
        if name not in reference:
            raise Failure(f"{log}: no reference register line of {name}")
    return tree, worst, reference


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="the folder of make views")
    args = parser.parse_args()
    try:
        figures = {label: corner_figures(args.views, corner) for label, corner in CORNERS}
    except Failure as failure:
        print(f"MODEL FIGURES FAIL: {failure}")
        return 1
    clocks = [("Corner", "clk at the reference register, early to late", "Mean of the clk registers",
               "clk in the model, min to max", "ring_clk at the reference register", "Mean of the ring_clk registers",
               "ring_clk in the model, min to max")]
    ports = [("Corner", "Setup, in_* and out_ready", "Hold, in_* and out_ready", "Setup and hold, ring_in_*",
              "Clock to output, out_*, early to late", "Clock to output, in_ready, early to late",
              "Clock to output, ring_out_*, early to late")]
    for label, _ in CORNERS:
        tree, worst, reference = figures[label]
        core = reference["core_clk"]
        ring = reference["ring_clk"]
        clocks.append((label, f"{core[0]:.1f} to {core[1]:.1f} ps", f"{core[2]:.1f} ps",
                       f"{tree['clk'][0]:.1f} to {tree['clk'][1]:.1f} ps", f"{ring[0]:.1f} to {ring[1]:.1f} ps",
                       f"{ring[2]:.1f} ps", f"{tree['ring_clk'][0]:.1f} to {tree['ring_clk'][1]:.1f} ps"))
        ports.append((label, f"{worst[('in_setup', 'setup')]:.1f} ps", f"{worst[('in_setup', 'hold')]:.1f} ps",
                      f"{worst[('ring_in', 'setup')]:.1f} and {worst[('ring_in', 'hold')]:.1f} ps",
                      *(f"{worst[(group, 'c2q_early')]:.1f} to {worst[(group, 'c2q')]:.1f} ps"
                        for group in ("out", "in_ready", "ring_out"))))
    print(f"Views in {args.views}")
    print()
    print(table(clocks))
    print()
    print(f"Worst arc of each group; clock to output at {LOAD_FF:g} fF, earliest (early model) to latest (late model)")
    print()
    print(table(ports))
    print("MODEL FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
