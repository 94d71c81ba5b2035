#!/usr/bin/env python3
"""The calibration of the timing models (scripts/model_compare.py --calibrate)
on a small model: the arcs move as the tables of the case say, a constraint
is added where flat timing has the other transition, and inputs that do not
fit stop it. Prints TEST MODEL CALIBRATE PASS or FAIL."""
import contextlib
import io
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import model_compare  # noqa: E402


def values(text, pin, timing_type, group):
    """The numbers of one table of one arc."""
    block = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not block:
        raise AssertionError(f"no pin {pin}")
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", block.group(1), re.S):
        if re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", timing):
            table = re.search(group + r"\([A-Za-z0-9_]*\)\s*\{[^}]*?values\(\"([^\"]*)\"\)", timing, re.S)
            if not table:
                raise AssertionError(f"no {group} in the {timing_type} arc of {pin}")
            return [round(float(x), 3) for x in table.group(1).split(",")]
    raise AssertionError(f"no {timing_type} arc on {pin}")


def calibrate(case, raw_text, flat, model):
    """The two texts, or the failure line."""
    out = io.StringIO()
    try:
        with contextlib.redirect_stdout(out):
            table, added = model_compare.offsets("slow", flat, model)
            return model_compare.calibrate_text("slow", raw_text, table, added, "raw.lib", "func_slow.sdc"), None
    except SystemExit:
        return None, out.getvalue().strip()


def main():
    case = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/model_calibrate"
    with open(os.path.join(case, "raw.lib")) as stream:
        raw_text = stream.read()
    flat = model_compare.read_table(os.path.join(case, "flat.tsv"))
    model = model_compare.read_table(os.path.join(case, "model.tsv"))
    errors = []

    texts, failure = calibrate(case, raw_text, flat, model)
    if failure:
        errors.append(f"the good case failed: {failure}")
    else:
        (late, _), (early, _) = texts
        expected = [
            # model minus flat: in_a setup +30/+25, hold +20/+20; rst_n setup
            # +480, its fall added 10 ps above its rise (flat 400 and 390);
            # out_q setup +20/-5, hold +20/+30
            (late, "in_a", "setup_rising", "rise_constraint", [40.0]),
            (late, "in_a", "setup_rising", "fall_constraint", [30.0]),
            (late, "in_a", "hold_rising", "rise_constraint", [320.0]),
            (late, "in_a", "hold_rising", "fall_constraint", [330.0]),
            (early, "in_a", "hold_rising", "fall_constraint", [330.0]),
            (late, "rst_n", "setup_rising", "rise_constraint", [80.0]),
            (late, "rst_n", "setup_rising", "fall_constraint", [90.0]),
            (early, "rst_n", "setup_rising", "fall_constraint", [90.0]),
            (late, "out_q", "rising_edge", "cell_rise", [620.0, 630.0, 640.0]),
            (late, "out_q", "rising_edge", "cell_fall", [585.0, 595.0, 605.0]),
            (late, "out_q", "rising_edge", "rise_transition", [15.0, 20.0, 30.0]),
            (early, "out_q", "rising_edge", "cell_rise", [580.0, 590.0, 600.0]),
            (early, "out_q", "rising_edge", "cell_fall", [560.0, 570.0, 580.0]),
            (early, "out_q", "rising_edge", "fall_transition", [14.0, 19.0, 29.0]),
            (late, "clk", "max_clock_tree_path", "cell_rise", [500.0]),
        ]
        for text, pin, timing_type, group, wanted in expected:
            try:
                got = values(text, pin, timing_type, group)
            except AssertionError as error:
                errors.append(str(error))
                continue
            if got != wanted:
                errors.append(f"{pin} {timing_type} {group}: {got}, not {wanted}")
        if "library (dft_precoder_slow) {" not in late or "library (dft_precoder_slow_early) {" not in early:
            errors.append("the library names are not dft_precoder_slow and dft_precoder_slow_early")
        print(f"test-model-calibrate: good case, {len(expected)} tables read back")

    # Inputs that must stop the calibration, with the words of its failure
    bad_cases = []
    missing = dict(model)
    missing["in_a"] = ("input", {**model["in_a"][1], ("hold", "fall"): None, ("hold", "rise"): None})
    bad_cases.append(("an arc without a slack on the model side", raw_text, flat, missing, "paths on one side only"))
    one_sided = dict(model)
    one_sided["out_q"] = ("output", {**model["out_q"][1], ("setup", "rise"): None})
    bad_cases.append(("an output with paths flat only", raw_text, flat, one_sided, "paths on one side only"))
    extra_flat, extra_model = dict(flat), dict(model)
    extra_flat["in_b"] = flat["in_a"]
    extra_model["in_b"] = model["in_a"]
    bad_cases.append(("slacks of a port the model has no pin for", raw_text, extra_flat, extra_model, "have no arc in the raw model"))
    bad_cases.append(("a timing type it does not know", raw_text.replace("timing_type : rising_edge;", "timing_type : falling_edge;"),
                      flat, model, "is not one that the calibration knows"))
    bad_cases.append(("a constraint table it cannot add beside",
                      raw_text.replace('rise_constraint(scalar) {\n          values("-400.00000");',
                                       'rise_constraint(template_1) {\n          values("-400.00000");'),
                      flat, model, "does not write"))
    for label, text, flat_case, model_case, words in bad_cases:
        texts, failure = calibrate(case, text, flat_case, model_case)
        if failure is None:
            errors.append(f"bad case '{label}' passed")
        elif words not in failure or not failure.startswith("MODEL COMPARE FAIL:"):
            errors.append(f"bad case '{label}' failed with another message: {failure}")
        else:
            print(f"test-model-calibrate: bad case '{label}' fails: {failure}")

    if errors:
        print(f"TEST MODEL CALIBRATE FAIL: {len(errors)} problems: {'; '.join(errors)}")
        sys.exit(1)
    print(f"TEST MODEL CALIBRATE PASS: good case as expected, {len(bad_cases)} bad cases fail")


if __name__ == "__main__":
    main()
