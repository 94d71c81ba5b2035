#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

BUS_PREFIX = "rf_bus_"
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
CAP_UNITS = {"PF": 1e3, "FF": 1.0}
LOSS_STEPS = (1.0, 5.0, 10.0, 20.0)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def spef_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# SPEF
# total capacitance of each net, and its coupling to bus nets, in fF
def read_spef(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    names = {}
    totals = {}
    bus_coupling = {}
    scale = None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                    fail(f"{path}:{number}: cannot read the capacitance unit")
                scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    fail(f"{path}:{number}: cannot read {line.strip()}")
                net = spef_name(names.get(fields[1], fields[1]))
                totals[net] = float(fields[2]) * scale
                section = None
            elif line.startswith("*CAP"):
                section = "caps"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d", line):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: cannot read the name map entry {line.strip()}")
                names[fields[0]] = fields[1]
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "caps":
                fields = line.split()
                if len(fields) == 3:
                    continue
                if len(fields) != 4:
                    fail(f"{path}:{number}: cannot read the capacitor {line.strip()}")
                ends = [spef_name(names.get(node.rsplit(":", 1)[0], node.rsplit(":", 1)[0])) for node in fields[1:3]]
                others = [end for end in ends if end != net]
                if len(others) == 1 and others[0].startswith(BUS_PREFIX) and not net.startswith(BUS_PREFIX):
                    bus_coupling[net] = bus_coupling.get(net, 0.0) + float(fields[3]) * scale
    if not totals:
        fail(f"{path} holds no net")
    return totals, bus_coupling


def read_lengths(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or not lines[0].startswith("net\t"):
        fail(f"{path} is missing or has no header")
    layers = lines[0].split("\t")[1:]
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(layers) + 1:
            fail(f"{path}:{number}: cannot read {line}")
        lengths[spef_name(fields[0])] = dict(zip(layers, map(float, fields[1:])))
    return layers, lengths


def filled_tracks(path):
    text = path.read_text() if path.is_file() else ""
    match = re.search(r"^rf_fill: (\d+) nets rf_bus_0 ", text, re.MULTILINE)
    if not match:
        fail(f"{path} does not say how many tracks were filled")
    return int(match[1])


def nets_step(args):
    tracks = filled_tracks(args.fill_log)
    base, base_bus = read_spef(args.base)
    filled, coupling = read_spef(args.filled)
    layers, lengths = read_lengths(args.lengths)
    if args.layer not in layers:
        fail(f"{args.lengths} has no column for {args.layer}")
    bus = [net for net in filled if net.startswith(BUS_PREFIX)]
    if any(net.startswith(BUS_PREFIX) for net in base) or base_bus:
        fail(f"{args.base} already holds bus nets")
    if len(bus) != tracks:
        fail(f"{args.filled} holds {len(bus)} bus nets, the fill made {tracks}")
    signal = set(filled) - set(bus)
    if signal != set(base):
        fail(f"the two SPEF files hold different nets ({len(signal ^ set(base))} differ)")
    if not coupling:
        fail(f"no net of {args.filled} couples to a bus net")

    rows = []
    for net in base:
        added = filled[net] - base[net]
        rows.append((added, net))
    rows.sort(reverse=True)
    nearest = rows[: args.count]
    with open(args.out, "w") as stream:
        stream.write("net\tbase_fF\tfilled_fF\tadded_fF\tbus_coupling_fF\t" + "\t".join(f"{layer}_um" for layer in layers) + "\n")
        for added, net in nearest:
            length = lengths.get(net, {})
            stream.write(f"{net}\t{base[net]:.3f}\t{filled[net]:.3f}\t{added:.3f}\t{coupling.get(net, 0.0):.3f}\t"
                         + "\t".join(f"{length.get(layer, 0.0):.3f}" for layer in layers) + "\n")
    Path(args.list).write_text("".join(net + "\n" for _, net in nearest))

    added_total = sum(added for added, _ in rows)
    with open(args.summary, "w") as stream:
        stream.write(f"bus nets\t{len(bus)}\n")
        stream.write(f"bus net capacitance fF\t{min(filled[n] for n in bus):.3f}\t{max(filled[n] for n in bus):.3f}\n")
        stream.write(f"signal nets\t{len(base)}\n")
        stream.write(f"nets coupled to the bus above the threshold\t{len(coupling)}\n")
        stream.write(f"coupling to the bus fF\t{sum(coupling.values()):.3f}\n")
        for limit in (0.1, 1.0, 5.0):
            stream.write(f"nets with at least {limit} fF added\t{sum(1 for added, _ in rows if added >= limit)}\n")
        stream.write(f"nets with less capacitance\t{sum(1 for added, _ in rows if added < -0.001)}\t"
                     f"largest decrease {-rows[-1][0]:.3f} fF on {rows[-1][1]}\n")
        stream.write(f"added capacitance fF\t{added_total:.3f}\n")
        stream.write(f"base capacitance fF\t{sum(base.values()):.3f}\n")
        for layer in layers:
            on_layer = [net for net, value in lengths.items() if value.get(layer, 0) > 0]
            stream.write(f"signal nets on {layer}\t{len(on_layer)}\t"
                         f"{sum(lengths[net][layer] for net in on_layer):.1f} um\n")
        # nets that see the bus only from above or below
        others = [(added, net) for added, net in rows if lengths.get(net, {}).get(args.layer, 0) == 0]
        stream.write(f"nets without {args.layer} wire, added capacitance fF\t{sum(a for a, _ in others):.3f}\t"
                     f"largest {others[0][0]:.3f} fF on {others[0][1]}\n")
    print(f"rf_nets: {len(bus)} bus nets, {len(coupling)} nets coupled to them, {added_total:.1f} fF added "
          f"to {sum(1 for added, _ in rows if added >= 0.1)} nets (0.1 fF or more), largest {rows[0][0]:.2f} fF on {rows[0][1]}")


def strip_step(args):
    bus = set()
    kept = dropped = 0
    section = None
    skipping = False
    with open(args.filled) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and re.match(r"\*\d", line):
                index, name = line.split()
                if spef_name(name).startswith(BUS_PREFIX):
                    bus.add(index)
            elif section == "names" and line.startswith("*"):
                section = None
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in bus
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if not bus or dropped != len(bus):
        fail(f"{args.filled}: {dropped} sections of {len(bus)} bus nets found")
    print(f"rf_strip: {kept} nets kept, {dropped} bus nets dropped, written to {args.out}")


# TIMING REPORTS
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def slack(text, where):
    return None if text == "none" else number(text, where)


def read_timing(path):
    if not path.is_file():
        fail(f"{path} not found")
    lines = path.read_text().splitlines()
    sections = {}
    current = None
    for line in lines:
        if line.startswith("== "):
            key = line[3:].split()[0]
            if key in sections and key != "endpoint":
                fail(f"{path}: section {key} appears twice")
            sections[key] = [line[3:]]
            current = key
        elif current is not None:
            sections[current].append(line)
    for key in ("design", "parasitics", "corner", "totals", "endpoints", "endpoint", "nets", "paths", "end"):
        if key not in sections:
            fail(f"{path}: section '{key}' is missing")

    totals = {}
    for line in sections["totals"][1:]:
        match = re.fullmatch(r"(setup|hold) wns (\S+) tns (\S+)", line)
        if not match:
            fail(f"{path}: cannot read the totals line '{line}'")
        totals[match[1]] = (number(match[2], path), number(match[3], path))
    if set(totals) != set(CHECKS):
        fail(f"{path}: totals lack {sorted(set(CHECKS) - set(totals))}")

    endpoints = {}
    for line in sections["endpoints"][1:]:
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: cannot read the endpoint line '{line}'")
        endpoints[fields[0]] = (slack(fields[1], path), slack(fields[2], path))
    match = re.fullmatch(r"endpoint count (\d+)", sections["endpoint"][0])
    if not match or int(match[1]) != len(sections["endpoints"]) - 1:
        fail(f"{path}: the endpoint list is cut short or its count is missing")
    if not endpoints:
        fail(f"{path}: no endpoint")

    nets = {}
    for line in sections["nets"][1:]:
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read the net line '{line}'")
        nets[fields[0]] = (fields[1], number(fields[2], path), slack(fields[3], path), slack(fields[4], path))
    corner = sections["corner"][0].split()
    if len(corner) != 3 or corner[1] not in CORNERS:
        fail(f"{path}: cannot read the corner line")

    # The endpoint slacks must give the timer's own totals.
    for index, check in enumerate(CHECKS):
        values = [value[index] for value in endpoints.values() if value[index] is not None]
        if not values:
            fail(f"{path}: no endpoint has a {check} check")
        wns, tns = totals[check]
        negative = sum(value for value in values if value < 0)
        if abs(min(values) - wns) > 0.02 or abs(negative - tns) > max(0.5, 1e-4 * abs(tns)):
            fail(f"{path}: {check} endpoints give WNS {min(values):.2f} ps and TNS {negative:.1f} ps, "
                 f"the timer {wns:.2f} ps and {tns:.1f} ps")
    return {"corner": corner[1], "tag": corner[2], "totals": totals, "endpoints": endpoints, "nets": nets}


def summary_of(endpoints, index):
    values = [value[index] for value in endpoints.values() if value[index] is not None]
    failing = [value for value in values if value < 0]
    return min(values), sum(failing), len(failing), len(values)


def report_step(args):
    work = args.work
    reports = {}
    for variant in ("base", "filled"):
        for corner in CORNERS:
            result = read_timing(work / f"timing_{variant}_{corner}.rpt")
            if result["corner"] != corner:
                fail(f"timing_{variant}_{corner}.rpt is of the {result['corner']} corner")
            reports[variant, corner] = result
    nets_table = (work / "nets.tsv").read_text().splitlines() if (work / "nets.tsv").is_file() else []
    if len(nets_table) < 2:
        fail(f"{work / 'nets.tsv'} is missing or empty")
    header = nets_table[0].split("\t")
    near = [dict(zip(header, line.split("\t"))) for line in nets_table[1:]]
    layer_columns = [column for column in header if column.endswith("_um")]

    bus_table = work / "bus.tsv"
    if not bus_table.is_file() or not bus_table.read_text().strip():
        fail(f"{bus_table} is missing or empty")
    out = ["Bus and the nets next to it"]
    out += ["  " + line.replace("\t", "  ") for line in bus_table.read_text().splitlines()]
    out.append("")
    out.append("Sessions (wall time, peak memory)")
    for session in ("extract_filled", "extract_base") + tuple(f"timing_{v}_{c}" for v in ("base", "filled") for c in CORNERS):
        log = work / f"{session}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
        memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        out.append(f"  {session:20} " + (f"{wall[1]:>9}  {int(memory[1]) / 1048576:.2f} GB" if wall and memory else "not measured"))
    out.append("")
    verdict_problems = []
    worst_losses = []
    spread = []
    out.append("Totals (ps; failing endpoints of all with a check)")
    out.append(f"{'corner':6} {'check':5} {'WNS before':>11} {'WNS after':>10} {'TNS before':>11} {'TNS after':>10} "
               f"{'failing before':>15} {'failing after':>14} {'new':>4} {'worst loss':>10}")
    for corner in CORNERS:
        before = reports["base", corner]
        after = reports["filled", corner]
        if set(before["endpoints"]) != set(after["endpoints"]):
            fail(f"the {corner} reports list different endpoints")
        for index, check in enumerate(CHECKS):
            wns0, tns0, failing0, count0 = summary_of(before["endpoints"], index)
            wns1, tns1, failing1, count1 = summary_of(after["endpoints"], index)
            losses = []
            new = []
            for name, value in before["endpoints"].items():
                old, fresh = value[index], after["endpoints"][name][index]
                if old is None or fresh is None:
                    continue
                losses.append((old - fresh, name))
                if old >= 0 > fresh:
                    new.append((fresh, name))
            losses.sort(reverse=True)
            worst_loss, worst_name = losses[0]
            close = [(loss, name) for loss, name in losses if before["endpoints"][name][index] < args.close]
            spread.append((before["tag"], check, [sum(1 for loss, _ in losses if loss > limit) for limit in LOSS_STEPS],
                           sum(1 for loss, _ in losses if loss < -1.0), close[0] if close else (0.0, "none")))
            worst_losses.append((worst_loss, before["tag"], check, worst_name))
            out.append(f"{before['tag']:6} {check:5} {wns0:11.1f} {wns1:10.1f} {tns0:11.1f} {tns1:10.1f} "
                       f"{failing0:>7} of {count0:<5} {failing1:>6} of {count1:<5} {len(new):4} {worst_loss:10.2f}")
            if new:
                new.sort()
                verdict_problems.append(f"{len(new)} endpoints newly failing {check} at {before['tag']} "
                                        f"(worst {new[0][0]:.1f} ps at {new[0][1]})")
    out.append("")

    out.append(f"Endpoints by slack lost to the bus, and the largest loss where the slack was under {args.close:g} ps")
    out.append(f"{'corner':6} {'check':5} " + " ".join(f"{'over ' + format(limit, 'g') + ' ps':>10}" for limit in LOSS_STEPS)
               + f" {'gain over 1 ps':>14}  largest loss near the limit")
    for tag, check, counts, gains, (loss, name) in spread:
        out.append(f"{tag:6} {check:5} " + " ".join(f"{count:10}" for count in counts) + f" {gains:14}  {loss:.2f} {name}")
    out.append("")

    out.append("Worst endpoints before the bus, and their slack with it (ps)")
    for corner in CORNERS:
        for index, check in enumerate(CHECKS):
            before = reports["base", corner]["endpoints"]
            after = reports["filled", corner]["endpoints"]
            ranked = sorted((value[index], name) for name, value in before.items() if value[index] is not None)
            tag = reports["base", corner]["tag"]
            for old, name in ranked[: args.worst]:
                fresh = after[name][index]
                out.append(f"{tag:3} {check:5} {old:9.2f} {fresh:9.2f} {fresh - old:7.2f}  {name}")
    out.append("")

    out.append("Largest slack losses (ps)")
    for loss, tag, check, name in sorted(worst_losses, reverse=True):
        out.append(f"{tag:3} {check:5} {loss:7.2f}  {name}")
    out.append("")

    out.append("Nets nearest the bus: added capacitance (fF), wire (um) and the change of slack at the driver (ps)")
    out.append("net added_fF bus_fF " + " ".join(layer_columns) + " SS_setup SS_hold FF_setup FF_hold")
    for row in near:
        name = row["net"]
        changes = []
        for corner in CORNERS:
            before = reports["base", corner]["nets"].get(name)
            after = reports["filled", corner]["nets"].get(name)
            if before is None or after is None:
                fail(f"net {name} is missing from the {corner} reports")
            for index in (2, 3):
                if before[index] is None or after[index] is None:
                    changes.append("none")
                else:
                    changes.append(f"{after[index] - before[index]:.2f}")
        out.append(" ".join([name, row["added_fF"], row["bus_coupling_fF"]] + [row[c] for c in layer_columns] + changes))
    out.append("")

    (work / "summary.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))
    loss, tag, check, name = max(worst_losses)
    figures = ", ".join(
        f"{reports['filled', c]['tag']} {check_name} WNS {summary_of(reports['base', c]['endpoints'], i)[0]:.1f} to "
        f"{summary_of(reports['filled', c]['endpoints'], i)[0]:.1f} ps"
        for c in CORNERS for i, check_name in enumerate(CHECKS))
    if verdict_problems:
        print(f"RF COUPLING FAIL: {'; '.join(verdict_problems)}; {figures}; largest loss {loss:.2f} ps ({check} at {tag}, {name})")
        return 1
    print(f"RF COUPLING PASS: no endpoint fails with the bus that met its check without it; {figures}; "
          f"largest loss {loss:.2f} ps ({check} at {tag}, {name})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="RF-bus coupling: nets next to the bus, and slack before and after it")
    steps = parser.add_subparsers(dest="step", required=True)
    nets = steps.add_parser("nets")
    nets.add_argument("--base", type=Path, required=True)
    nets.add_argument("--filled", type=Path, required=True)
    nets.add_argument("--lengths", type=Path, required=True)
    nets.add_argument("--fill-log", type=Path, required=True)
    nets.add_argument("--layer", required=True)
    nets.add_argument("--count", type=int, default=25)
    nets.add_argument("--out", type=Path, required=True)
    nets.add_argument("--list", type=Path, required=True)
    nets.add_argument("--summary", type=Path, required=True)
    strip = steps.add_parser("strip")
    strip.add_argument("--filled", type=Path, required=True)
    strip.add_argument("--out", type=Path, required=True)
    report = steps.add_parser("report")
    report.add_argument("--work", type=Path, required=True)
    report.add_argument("--worst", type=int, default=5)
    report.add_argument("--close", type=float, default=50.0)
    args = parser.parse_args()
    try:
        step = {"nets": nets_step, "strip": strip_step, "report": report_step}[args.step]
        return step(args) or 0
    except Failure as failure:
        print(f"RF COUPLING FAIL: {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"RF COUPLING FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
