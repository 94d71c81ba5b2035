"""Pass plan, constants and headroom of the DFT transform precoder."""

import math

import numpy as np

MAX_POINTS = 3240
BANKS = 7
ROWS = 256
LANES = 4
PIPE_CYCLES = 24
HANDOVER_CYCLES = 4
OUTPUT_CYCLES = 8


def q14(value):
    return int(math.floor(value * 16384.0 + 0.5))


# WINOGRAD CONSTANTS
SIN3 = q14(math.sin(2 * math.pi / 3))
ROOT_HALF = q14(math.sqrt(0.5))
U5 = 2 * math.pi / 5
C5_1 = q14((math.cos(U5) + math.cos(2 * U5)) / 2 - 1)
C5_2 = q14((math.cos(U5) - math.cos(2 * U5)) / 2)
C5_P = q14(math.sin(2 * U5))
C5_Q = q14(math.sin(U5) - math.sin(2 * U5))
C5_R = q14(math.sin(U5) + math.sin(2 * U5))
W9 = {e: (q14(math.cos(2 * math.pi * e / 9)), q14(-math.sin(2 * math.pi * e / 9))) for e in (1, 2, 4)}


def factor(points):
    """Return (a, b, c) with points = 12 * 2^a * 3^b * 5^c, or None."""
    if points <= 0 or points % 12:
        return None
    rest = points // 12
    exps = []
    for prime in (2, 3, 5):
        count = 0
        while rest % prime == 0:
            rest //= prime
            count += 1
        exps.append(count)
    if rest != 1:
        return None
    return tuple(exps)


def lengths():
    found = []
    for rb in range(1, MAX_POINTS // 12 + 1):
        if factor(12 * rb) is not None:
            found.append(12 * rb)
    return found


def extents(points):
    a, b, c = factor(points)
    return {2: 2 ** (a + 2), 3: 3 ** (b + 1), 5: 5 ** c}


def radices_two(n2):
    bits = n2.bit_length() - 1
    if bits == 2:
        return [4]
    eights = bits // 3
    rest = bits % 3
    head = [] if rest == 0 else [2 ** rest]
    return head + [8] * eights


def radices_three(n3):
    power = round(math.log(n3, 3))
    return [9] * (power // 2) + [3] * (power % 2)


def radices_five(n5):
    power = round(math.log(n5, 5)) if n5 > 1 else 0
    return [5] * power


def pass_cycles(points, radix):
    quotient = points // radix
    extra = radix // 4 if quotient % 2 else 0
    return points // LANES + extra


def latency(points, plan_passes):
    total = 0
    for entry in plan_passes:
        total += pass_cycles(points, entry["radix"]) + PIPE_CYCLES + HANDOVER_CYCLES
    return total + OUTPUT_CYCLES


def gain(stages, twiddled):
    """Worst gain of one component through a pass: row sum of |cos| + |sin|."""
    matrix = np.array([[1.0 + 0j]])
    for _, radix in stages:
        index = np.arange(radix)
        dft = np.exp(-2j * np.pi * np.outer(index, index) / radix)
        matrix = np.kron(dft, matrix)
    rows = np.abs(matrix.real) + np.abs(matrix.imag)
    worst = rows.sum(axis=1).max()
    if twiddled:
        worst *= math.sqrt(2)
    return worst


def headroom(stages, twiddled):
    return max(1, math.ceil(math.log2(gain(stages, twiddled) - 1e-9)))


def plan(points):
    """Return the list of passes for one length, in time order."""
    ext = extents(points)
    dim3 = [(3, r) for r in radices_three(ext[3])]
    dim5 = [(5, r) for r in radices_five(ext[5])]
    dim2 = [(2, r) for r in radices_two(ext[2])]
    groups = [[s] for s in dim3 + dim5 + dim2]
    order = dim3 + dim5 + dim2

    # fuse the trailing radix-3 stage when four passes are needed
    def build(stage_groups):
        remaining = dict(ext)
        result = []
        for stages in stage_groups:
            radix = 1
            for _, r in stages:
                radix *= r
            twiddled = [d for d, r in stages if remaining[d] // r > 1]
            entry = {
                "stages": stages,
                "radix": radix,
                "twiddled_dim": twiddled[0] if twiddled else 0,
                "extents": {d: remaining[d] for d, _ in stages},
            }
            assert len(twiddled) <= 1
            for d, r in stages:
                remaining[d] //= r
            result.append(entry)
        return result

    passes = build(groups)
    if latency(points, passes) > 3400:
        assert dim3[-1][1] == 3
        partner = (dim5 + dim2)[0]
        fused = [[s] for s in dim3[:-1]] + [[partner, dim3[-1]]]
        rest = [s for s in dim5 + dim2 if s is not partner]
        passes = build(fused + [[s] for s in rest])
    assert passes[-1]["stages"][0][0] == 2 and passes[-1]["radix"] in (4, 8)
    assert latency(points, passes) <= 3400, (points, latency(points, passes))
    for entry in passes:
        entry["headroom"] = headroom(entry["stages"], entry["twiddled_dim"] != 0)
        entry["chain"] = (points // entry["radix"]) % 2 == 1
    return passes


def symbol_period(points):
    passes = plan(points)
    return points // LANES + sum(pass_cycles(points, p["radix"]) + PIPE_CYCLES + HANDOVER_CYCLES for p in passes)
