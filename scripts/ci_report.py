#!/usr/bin/env python3
"""Judges the log of ci_checks.tcl. A section that is missing, unfinished or
unclean fails, and so does a log that holds no sections at all."""
import re
import sys

STRICT = re.compile(r"\[(WARNING|ERROR)|^Warning|^Error|not found|no valid objects", re.IGNORECASE)


def sdc(lines):
    return [line for line in lines if STRICT.search(line)]


def check_setup(lines):
    return [line for line in lines if STRICT.search(line)]


def timing(lines):
    if not any(line.startswith("worst slack") for line in lines):
        return ["no worst slack reported"]
    return [line for line in lines if re.search(r"\[ERROR", line)]


def placement(lines):
    problems = [line for line in lines if re.search(r"\[(ERROR|WARNING)|violation", line, re.IGNORECASE)
                and "0 violations" not in line]
    if "placement: legal" not in lines:
        problems.append("check_placement did not finish clean")
    return problems


def macros(lines):
    problems = [line for line in lines if line.startswith("illegal macro") or STRICT.search(line)]
    if "macros: 14 placed, 0 illegal" not in lines:
        problems.append("the macro count line is missing or not clean")
    return problems


def power_grid(lines):
    problems = [line for line in lines if re.search(r"\[(ERROR|WARNING)|unconnected supply pin", line)]
    for net in ("VDD", "VSS"):
        if not any(f"All shapes on net {net} are connected" in line for line in lines):
            problems.append(f"{net} is not reported connected")
    if "supply pins: 0 unconnected" not in lines:
        problems.append("supply pin count line is missing or not clean")
    return problems


JUDGES = {"sdc": sdc, "check_setup": check_setup, "timing": timing,
          "placement": placement, "macros": macros, "power_grid": power_grid}


def main():
    log_path = sys.argv[1]
    sections = {}
    current = None
    with open(log_path) as log:
        for raw in log:
            line = raw.rstrip("\n")
            begin = re.match(r"== BEGIN (\w+)$", line)
            end = re.match(r"== END (\w+)$", line)
            error = re.match(r"== ERROR (\w+): (.*)$", line)
            if begin:
                current = begin.group(1)
                sections[current] = {"lines": [], "ended": False, "error": None}
            elif end and current == end.group(1):
                sections[current]["ended"] = True
                current = None
            elif error and current == error.group(1):
                sections[current]["error"] = error.group(2)
            elif current:
                sections[current]["lines"].append(line.strip())

    failed = 0
    for name, judge in JUDGES.items():
        section = sections.get(name)
        if section is None:
            problems = ["section missing"]
        elif not section["ended"]:
            problems = ["section did not finish"]
        elif section["error"]:
            problems = [f"command failed: {section['error']}"]
        else:
            problems = judge(section["lines"])
        status = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{status} {name:<14} {problems[0] if problems else ''}")
        for problem in problems[1:6]:
            print(f"     {'':<14} {problem}")
    if failed:
        sys.exit(f"ci_report: {failed} section(s) failed in {log_path}")
    print(f"ci_report: all sections clean in {log_path}")


if __name__ == "__main__":
    main()
