#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def nm(value):
    return round(float(value) * 1000)


# TECHNOLOGY
def read_tech(path):
    layers = []
    rules = {}
    layer = None
    in_table = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if in_table and words[:1] == ["WIDTH"]:
                # a row of the parallel run length table, first column
                rules.setdefault(layer, {}).setdefault("TABLE", []).append((nm(words[1]), nm(words[2])))
                in_table = ";" not in words
            elif words[:1] == ["PARALLELRUNLENGTH"]:
                in_table = ";" not in words
            elif len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in layers:
                layers.append(layer)
            elif layer and len(words) == 3 and words[0] in ("PITCH", "WIDTH", "SPACING") and words[2] == ";":
                rules.setdefault(layer, {}).setdefault(words[0], nm(words[1]))
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return layers, rules


def spacing_for(rules, width):
    spacing = rules["SPACING"]
    for threshold, value in rules.get("TABLE", []):
        if width >= threshold:
            spacing = max(spacing, value)
    return spacing


# ABSTRACT
def read_abstract(path):
    with open(path) as stream:
        tokens = re.sub(r"#[^\n]*", "", stream.read()).split()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_port = in_obs = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("MACRO", "PIN"):
            if token == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[tokens[index + 1]] = pin
            index += 2
        elif token in ("PORT", "OBS", "UNITS"):
            in_port = in_port or token == "PORT"
            in_obs = in_obs or token == "OBS"
            index += 1
        elif token == "END":
            if in_port or in_obs:
                in_port = in_obs = False
                index += 1
            else:
                if tokens[index + 1] in pins:
                    pin = None
                index += 2
        else:
            end = tokens.index(";", index)
            words = tokens[index:end]
            index = end + 1
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x0, y0, x1, y1 = (nm(value) for value in words[-4:])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif in_port:
                    pin["shapes"].append((layer, box))
            elif words[0] in ("POLYGON", "PATH", "VIA") and (in_obs or in_port):
                fail(f"{words[0]} shapes are not read ({path})")
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins, obstructions


# NETLIST PORTS
def read_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                ports.update((f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + step, step))
            else:
                ports[name] = direction
    if not ports:
        fail(f"no ports of {module} in {path}")
    return ports


# SDC
# A hand-off SDC must stand on its own: plain SDC commands with literal
# values, no variable, and nothing that reads or sources a file.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units"}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "all_inputs",
    "all_outputs", "all_clocks", "all_registers", "list"}
FILE_COMMANDS = {
    "source", "read_sdc", "include", "open", "exec", "file", "glob", "load", "package", "read_liberty",
    "read_verilog", "read_db", "read_spef", "read_sdf"}


def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = {"{": 0, "[": 0}
        while index < len(text) and not (text[index].isspace() and not any(depth.values())):
            char = text[index]
            if char == "\\":
                index += 1
            elif char == "{" or (char == "[" and not depth["{"]):
                depth[char] += 1
            elif char == "}" and depth["{"]:
                depth["{"] -= 1
            elif char == "]" and depth["["] and not depth["{"]:
                depth["["] -= 1
            elif char == "$" and not depth["{"]:
                raise ValueError(f"{where}: a Tcl variable")
            index += 1
        if any(depth.values()):
            raise ValueError(f"{where}: unbalanced braces or brackets")
        words.append(text[start:index])
    return words


def sdc_command(text, where, queries=False):
    words = tcl_words(text, where)
    if not words:
        raise ValueError(f"{where}: empty command")
    name = words[0]
    if name in FILE_COMMANDS:
        raise ValueError(f"{where}: reads a file ({name})")
    if name not in (SDC_QUERIES if queries else SDC_COMMANDS):
        raise ValueError(f"{where}: not an SDC {'query' if queries else 'command'} ({name})")
    for word in words[1:]:
        if word.startswith("["):
            sdc_command(word[1:-1], where, queries=True)
    return words


def names_in(word):
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", word)
    return (match.group(1) or match.group(2)).split() if match else None


def complete(text):
    braces = brackets = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif char == "[" and not braces:
            brackets += 1
        elif char == "]" and not braces:
            brackets -= 1
    return braces <= 0 and brackets <= 0


def read_sdc(path, ports, references=False):
    with open(path) as stream:
        text = re.sub(r"\\\n", " ", stream.read())
    commands = []
    problems = []
    pending = ""
    for number, line in enumerate(text.split("\n"), 1):
        if not pending and (not line.strip() or line.strip().startswith("#")):
            continue
        pending += line + "\n"
        if not complete(pending):
            continue
        command, pending = pending.strip(), ""
        try:
            if ";" in re.sub(r"\{[^}]*\}", "", command):
                raise ValueError(f"{path}:{number}: more than one command on a line")
            commands.append(sdc_command(command, f"{path}:{number}"))
        except ValueError as error:
            problems.append(str(error))
    if pending:
        problems.append(f"{path}: unbalanced braces or brackets at the end")
    if problems:
        problems.sort(key=lambda problem: "reads a file" not in problem)
        raise ValueError(f"wrong lines: {len(problems)} ({'; '.join(problems[:3])}{' ...' if len(problems) > 3 else ''})")
    clock_ports = set()
    delays = set()
    driving = 0
    for words in commands:
        if words[0] == "create_clock":
            clock_ports.update(names_in(words[-1]) or [])
        elif words[0] == "set_driving_cell":
            driving += 1
        elif words[0] in ("set_input_delay", "set_output_delay"):
            where = f"{path}: {' '.join(words[:3])} ... {words[-1]}"
            if "-reference_pin" in words and not references:
                raise ValueError(f"{where}: delay against a reference pin")
            values = []
            arguments = iter(words[1:-1])
            for word in arguments:
                if word in ("-clock", "-reference_pin"):
                    next(arguments, None)
                elif not re.fullmatch(r"-[a-z_]+", word):
                    values.append(word)
            if len(values) != 1 or not re.fullmatch(r"-?\d+(\.\d+)?", values[0]):
                raise ValueError(f"{where}: delay is not one number")
            if "-clock" not in words:
                raise ValueError(f"{where}: no clock")
            names = names_in(words[-1])
            if names is None:
                raise ValueError(f"{where}: ports not named by get_ports")
            sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
            direction = "input" if words[0] == "set_input_delay" else "output"
            for pattern in names:
                matched = [name for name in ports if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
                if not matched:
                    raise ValueError(f"{where}: {pattern} matches no port")
                delays.update((name, direction, side) for name in matched for side in sides)
    if not clock_ports:
        raise ValueError(f"{path}: no clock on a port")
    missing = sorted({name for name, direction in ports.items() if name not in clock_ports
                      for side in ("-min", "-max") if (name, direction, side) not in delays})
    return clock_ports, delays, missing, driving


# LIBERTY
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}


def read_liberty(path, module):
    with open(path) as stream:
        text = stream.read()
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {key}")
        figures[key] = float(match.group(1))
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(module)}"?\s*\)', text, re.M)
    if not start:
        raise ValueError(f"{path}: no cell {module}")
    pins = {}
    name = None
    for line in text[start.end():].split("\n"):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            pins[name] = set()
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match and name:
            pins[name].add(match.group(1))
    return figures, pins


def union_covers(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def covered_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = [(box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right]
        reach = None
        length = 0
        for start, end in sorted(spans):
            if reach is None or start > reach:
                length += end - start
                reach = end
            elif end > reach:
                length += end - reach
                reach = end
        area += length * (right - left)
    return area


def sample(items):
    items = list(items)
    return ", ".join(str(item) for item in items[:5]) + (" ..." if len(items) > 5 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--module", default="dft_precoder")
    parser.add_argument("--reserved-offset", type=float, required=True)
    parser.add_argument("--reserved-period", type=float, required=True)
    parser.add_argument("--sdc", nargs="+", default=[], help="hand-off SDCs")
    parser.add_argument("--model-sdc", nargs="+", default=[], help="SDCs the timing models were written from")
    parser.add_argument("--liberty", nargs="+", default=[], help="timing models, dft_precoder_CORNER.lib")
    parser.add_argument("--early-liberty", nargs="+", default=[],
                        help="early timing models, dft_precoder_CORNER_early.lib, held to the same checks")
    parser.add_argument("views", nargs="*")
    args = parser.parse_args()

    absent = [path for path in args.views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        fail(f"views missing or empty: {len(absent)} ({sample(absent)})")

    try:
        layers, rules = read_tech(args.tech_lef)
        (width, height), pins, obstructions = read_abstract(args.lef)
        ports = read_ports(args.netlist, args.module)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")
    if "M7" not in layers or not {"PITCH", "WIDTH", "SPACING"} <= set(rules.get("M7", {})):
        fail(f"no M7 pitch, width and spacing in {args.tech_lef}")
    print(f"abstract: {args.lef}, {width / 1000:.3f} x {height / 1000:.3f} um")
    errors = []

    # PORTS
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(port for port in ports if port not in pins or not pins[port]["shapes"])
    extra = sorted(signal_pins - set(ports))
    if missing:
        errors.append(f"ports without a pin: {len(missing)} ({sample(missing)})")
    if extra:
        errors.append(f"pins that are no port: {len(extra)} ({sample(extra)})")

    # PIN LAYERS
    # Signal pins stay on M7 or below, and supply pins on M9. The top router
    # cannot reach a pin that lies under an obstruction of its own layer.
    m7_index = layers.index("M7")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use and pin["shapes"] for pin in supplies.values()):
            errors.append(f"no {use.lower()} pin")
    high = sorted({name for name in signal_pins for layer, box in pins[name]["shapes"]
                   if layer not in layers or layers.index(layer) > m7_index})
    if high:
        errors.append(f"signal pins above M7: {len(high)} ({sample(high)})")
    covered = sorted({name for name, pin in pins.items() for layer, shape in pin["shapes"]
                      for box in obstructions.get(layer, [])
                      if box[0] < shape[2] and box[2] > shape[0] and box[1] < shape[3] and box[3] > shape[1]})
    if covered:
        errors.append(f"pins under an obstruction of their layer: {len(covered)} ({sample(covered)})")
    off_m9 = sorted({name for name, pin in supplies.items() for layer, box in pin["shapes"] if layer != "M9"})
    if off_m9:
        errors.append(f"supply pins off M9: {len(off_m9)} ({sample(off_m9)})")

    # PIN EDGES
    # The pin map of flow/floorplan.tcl: the input stream on the west edge and
    # the output stream on the east edge, both on M4, the ring in the middle
    # third of the north edge and clock, reset and test on the south edge,
    # both on M5. Every shape of a pin touches its edge.
    edges = [(r"in_", "west", "M4"), (r"out_", "east", "M4"), (r"ring_", "north", "M5"),
             (r"(clk|rst_n|scan_en|test_mode|scan_in\[|scan_out\[)", "south", "M5")]
    misplaced = []
    by_edge = {}
    for name in sorted(signal_pins):
        rule = next(((edge, layer) for pattern, edge, layer in edges if re.match(pattern, name)), None)
        if rule is None:
            misplaced.append(f"{name} (no edge for it)")
            continue
        edge, layer = rule
        for shape_layer, box in pins[name]["shapes"]:
            touches = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}
            if shape_layer != layer or not touches[edge]:
                misplaced.append(f"{name} ({shape_layer} at {box[0] / 1000:.3f} {box[1] / 1000:.3f}, not {edge} on {layer})")
                break
            if edge == "north" and not (width / 3 <= box[0] and box[2] <= 2 * width / 3):
                misplaced.append(f"{name} (outside the middle third of the north edge)")
                break
        else:
            by_edge.setdefault(f"{edge} {layer}", []).append(name)
    if misplaced:
        errors.append(f"signal pins off their edge or layer: {len(misplaced)} ({sample(misplaced)})")

    # M7 TRACKS
    # A reserved track is open when no obstruction comes closer to a
    # minimum-width wire on it than the spacing that the obstruction's width
    # needs (0.072 um above 0.033 um wide). The block's own tracks must be
    # covered at wire width over the full height.
    pitch = rules["M7"]["PITCH"]
    half = rules["M7"]["WIDTH"] // 2
    offset = nm(args.reserved_offset)
    period = nm(args.reserved_period)
    if period % pitch:
        fail(f"reservation period {period} nm is not a multiple of the M7 pitch {pitch} nm")
    m7 = obstructions.get("M7", [])
    m7_pins = [box for pin in pins.values() for layer, box in pin["shapes"] if layer == "M7"]
    m7_rooms = [(box, spacing_for(rules["M7"], min(box[2] - box[0], box[3] - box[1]))) for box in m7 + m7_pins]
    # cuts below and above M7 on a reserved track would hold a via under the bus
    m7_rooms += [(box, 0) for layer in ("V6", "V7") for box in obstructions.get(layer, [])]
    m7_rooms += [(box, 0) for pin in pins.values() for layer, box in pin["shapes"] if layer in ("V6", "V7")]
    blocked = []
    open_tracks = []
    reserved = 0
    own = 0
    track = offset % pitch
    while track + half <= width:
        if track - half >= 0:
            if (track - offset) % period == 0:
                reserved += 1
                if any(box[0] < track + half + room and box[2] > track - half - room
                       and box[1] < height and box[3] > 0 for box, room in m7_rooms):
                    blocked.append(f"{track / 1000:.3f}")
            else:
                own += 1
                spans = [(box[1], box[3]) for box in m7 if box[0] <= track - half and box[2] >= track + half]
                if not union_covers(spans, 0, height):
                    open_tracks.append(f"{track / 1000:.3f}")
        track += pitch
    if reserved == 0:
        errors.append("no reserved M7 track inside the outline")
    if blocked:
        errors.append(f"reserved M7 tracks obstructed: {len(blocked)} of {reserved} (x = {sample(blocked)} um)")
    if open_tracks:
        errors.append(f"own M7 tracks not obstructed: {len(open_tracks)} of {own} (x = {sample(open_tracks)} um)")

    # LOWER LAYERS
    # Only the pin cut-outs may stay open on M1 to M6.
    for layer in layers[:m7_index]:
        share = covered_area(obstructions.get(layer, [])) / (width * height)
        if share < 0.99:
            errors.append(f"{layer} obstructed over {100 * share:.1f}% of the outline")

    # HAND-OFF SDC
    wanted = [f"{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
    absent_sdcs = [name for name in wanted if name not in {os.path.basename(path) for path in args.sdc}]
    if absent_sdcs:
        errors.append(f"hand-off SDCs not given: {len(absent_sdcs)} ({sample(absent_sdcs)})")
    resolved = 0
    for path in args.sdc:
        try:
            clock_ports, delays, unset, _ = read_sdc(path, ports)
        except (OSError, ValueError) as error:
            errors.append(f"hand-off SDC: {error}")
            continue
        if unset:
            errors.append(f"{path}: ports without a -min and a -max delay: {len(unset)} ({sample(unset)})")
        resolved += len(delays)

    # MODEL SDC
    if len(args.model_sdc) != len(args.liberty):
        errors.append(f"{len(args.model_sdc)} model SDCs for {len(args.liberty)} timing models")
    for path in args.model_sdc:
        try:
            driving = read_sdc(path, ports, references=True)[3]
        except (OSError, ValueError) as error:
            errors.append(f"model SDC: {error}")
            continue
        if driving:
            errors.append(f"{path}: {driving} set_driving_cell, which the timing model would fold into its arcs")

    # TIMING MODELS
    # One model a corner, each at its corner's nominal voltage and
    # temperature, with a pin for every port, a clock tree path on both
    # clocks, a clock-to-output arc on every output but scan_out, and setup and hold on
    # every stream and ring input; the early models, where given, the same.
    corners = {}
    early_corners = {}
    for path in args.liberty + args.early_liberty:
        early = path in args.early_liberty
        match = re.search(r"_([a-z]+)_early\.lib$" if early else r"_([a-z]+)\.lib$", path)
        corner = match.group(1) if match else None
        if corner not in CORNERS:
            errors.append(f"{path}: no corner in the name")
            continue
        try:
            figures, lib_pins = read_liberty(path, args.module)
        except (OSError, ValueError) as error:
            errors.append(f"timing model: {error}")
            continue
        voltage, temperature = CORNERS[corner]
        if abs(figures["nom_voltage"] - voltage) > 1e-6 or abs(figures["nom_temperature"] - temperature) > 1e-6:
            errors.append(f"{path}: {figures['nom_voltage']} V, {figures['nom_temperature']} C, "
                          f"not {voltage} V, {temperature} C")
        problems = [f"{port} has no pin" for port in ports if port not in lib_pins]
        problems += [f"{clock} has no clock tree path" for clock in ("clk", "ring_clk")
                     if not {"min_clock_tree_path", "max_clock_tree_path"} <= lib_pins.get(clock, set())]
        # scan_out is the AND of scan_en and the chain's last flop, so the
        # functional model, with scan_en held at 0, must show it constant
        problems += [f"{port} has no clock-to-output arc" for port, direction in ports.items()
                     if direction == "output" and not port.startswith("scan_out[")
                     and "rising_edge" not in lib_pins.get(port, set())]
        problems += [f"{port} has a clock-to-output arc, though scan_en holds it at 0" for port, direction in ports.items()
                     if direction == "output" and port.startswith("scan_out[")
                     and "rising_edge" in lib_pins.get(port, set())]
        problems += [f"{port} has no setup and hold" for port, direction in ports.items()
                     if direction == "input" and re.match(r"(in_|out_ready|ring_in_)", port)
                     and not {"setup_rising", "hold_rising"} <= lib_pins.get(port, set())]
        if problems:
            errors.append(f"{path}: {len(problems)} problems ({sample(sorted(problems))})")
        (early_corners if early else corners)[corner] = path
    absent_corners = [corner for corner in CORNERS if corner not in corners]
    if absent_corners:
        errors.append(f"no timing model at the {' and '.join(absent_corners)} corner")
    absent_corners = [corner for corner in CORNERS if corner not in early_corners]
    if args.early_liberty and absent_corners:
        errors.append(f"no early timing model at the {' and '.join(absent_corners)} corner")

    if errors:
        fail("; ".join(errors))
    print(f"VIEWS PASS: {len(args.views)} views, {len(ports)} ports with pins "
          f"({', '.join(f'{len(names)} {edge}' for edge, names in sorted(by_edge.items()))}), "
          f"supply pins {' '.join(sorted(supplies))} on M9, {reserved} reserved M7 tracks open, "
          f"{own} own M7 tracks obstructed, M1 to M6 obstructed; "
          f"{len(args.sdc)} hand-off SDCs with {resolved} port delays as numbers and no file read; "
          f"timing models at {', '.join(corners)} without driving cells"
          f"{', early models at ' + ', '.join(early_corners) if early_corners else ''}")


if __name__ == "__main__":
    main()
