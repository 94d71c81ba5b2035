#!/usr/bin/env python3
"""Pass plan table of the address generator, checked against the model before it is written."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import BANKS, lengths, plan  # noqa: E402
from precoder import (TABLE_DENOMINATOR, PassGeometry, Symbol, output_index,  # noqa: E402
                      split_tau)

MODES = {2: 0, 3: 1, 4: 2, 5: 3, 8: 4, 9: 5, 6: 6, 15: 7}
DIM_CODE = {0: 0, 2: 1, 3: 2, 5: 3}
K_POSITIONS = 4


# MIXED RADIX WORDS
def word_pair(value):
    """Word index as (row, bank); the row may be negative for a delta."""
    return value // BANKS, value % BANKS


def word_add(word, delta):
    row, bank = word
    drow, dbank = delta
    total = bank + dbank
    carry = 1 if total >= BANKS else 0
    return row + drow + carry, total - BANKS * carry


def word_value(word):
    return word[0] * BANKS + word[1]


# FIELD DERIVATION
def pass_fields(points, passes, index):
    geometry = PassGeometry(points, passes, index)
    entry = geometry.entry
    radix = geometry.radix
    groups = geometry.groups
    stages = entry["stages"]
    fused = len(stages) == 2
    dim_a, radix_a = stages[0]
    step_a = geometry.step[dim_a]
    step_3 = geometry.step[3] if fused else 0
    low = geometry.remaining[dim_a] // radix_a
    twiddled = entry["twiddled_dim"] != 0
    assert twiddled == (low > 1)
    scale = TABLE_DENOMINATOR[dim_a] // geometry.remaining[dim_a] if twiddled else 0
    fields = {
        "mode": MODES[radix],
        "radix": radix,
        "chain": int(entry["chain"]),
        "last": int(geometry.last),
        "read_cycles": points // 4 + (radix // 4 if entry["chain"] else 0),
        "fused": int(fused),
        "radix_a": radix_a,
        "prior": geometry.prior,
        "twiddled": int(twiddled),
        "twiddle_step": scale,
        "twiddle_span": low * scale,
        "dim": DIM_CODE[entry["twiddled_dim"]],
        "headroom": entry["headroom"],
    }
    if entry["chain"]:
        fields["init0"] = word_pair((groups - 1) // 2)
        fields["init1"] = word_pair((3 * groups - 1) // 2)
        fields["delta0"] = word_pair(2 * groups)
        fields["delta1"] = word_pair(0)
        fields["delta2"] = word_pair((1 - (radix - 3) * groups) // 2)
        fields["delta3"] = word_pair((1 - (radix - 5) * groups) // 2)
    else:
        half = groups // 2
        fields["init0"] = word_pair(0)
        fields["init1"] = word_pair(half)
        fields["delta0"] = word_pair(groups)
        fields["delta1"] = word_pair(-groups)
        fields["delta2"] = word_pair(half + 1)
        fields["delta3"] = word_pair(1 - half)

    def phases(step, modulus):
        return {
            "up": (2 * step) % modulus,
            "down": (-2 * step) % modulus,
            "last": (step * (radix - 1)) % modulus,
            "prev": (step * (radix - 2)) % modulus,
            "one": step % modulus,
        }

    fields["phase_a"] = phases(step_a, radix_a)
    fields["phase_3"] = phases(step_3, 3) if fused else phases(0, 3)
    return fields


def length_fields(points):
    passes = plan(points)
    last = passes[-1]
    radix = last["radix"]
    span = points // radix
    positions = []
    for entry in reversed(passes[:-1]):
        for dim, stage_radix in entry["stages"]:
            positions.append(stage_radix)
    assert len(positions) <= K_POSITIONS
    # contribution of one unit of each digit position to K, least significant first
    contributions = []
    for position in range(len(positions)):
        digits = unit_digits(passes, position)
        contributions.append(output_index(points, passes, digits + [0]))
    deltas = []
    for position in range(len(positions)):
        delta = contributions[position]
        for lower in range(position):
            delta -= (positions[lower] - 1) * contributions[lower]
        delta %= points
        deltas.append(delta)
    while len(positions) < K_POSITIONS:
        positions.append(1)
        deltas.append(0)
    return {
        "points": points,
        "passes": len(passes),
        "write_cycles": points // 4,
        "half": points // 2,
        "span": span,
        "positions": positions,
        "deltas": deltas,
        "last_radix": radix,
    }


def unit_digits(passes, position):
    """Per-pass digit list (time order, excluding the last pass) with one unit at digit position."""
    earlier = passes[:-1]
    flat = []
    for entry in reversed(earlier):
        inner = 1
        for dim, stage_radix in entry["stages"]:
            flat.append((entry, inner))
            inner *= stage_radix
    digits = {id(entry): 0 for entry in earlier}
    entry, inner = flat[position]
    digits[id(entry)] = inner
    return [digits[id(entry)] for entry in earlier]


# SEQUENCER REPLAY
class PairCounter:
    """Digits of the even and odd group of the next pair, advanced by two groups."""

    def __init__(self, fields):
        self.f = fields
        zero = (0, 0, 0, 0)
        self.even = zero
        self.odd = self.advance(zero, 1)

    def advance(self, state, count):
        f = self.f
        low_index, twiddle, offset_a, offset_3 = state
        if f["prior"] == 1:
            increment = count
        else:
            total = low_index + count
            increment = 1 if total >= f["prior"] else 0
            low_index = total - f["prior"] * increment
        if f["twiddled"]:
            total = twiddle + increment * f["twiddle_step"]
            carry = 1 if total >= f["twiddle_span"] else 0
            twiddle = total - f["twiddle_span"] * carry
        else:
            carry = increment
        offset_a = (offset_a + carry) % f["radix_a"]
        offset_3 = (offset_3 + increment) % 3 if f["fused"] else 0
        return low_index, twiddle, offset_a, offset_3

    def step(self):
        self.even = self.advance(self.even, 2)
        self.odd = self.advance(self.odd, 2)


def slot_of(fields, offset_a, offset_3, phase_a, phase_3):
    slot = (offset_a + phase_a) % fields["radix_a"]
    if fields["fused"]:
        slot += fields["radix_a"] * ((offset_3 + phase_3) % 3)
    return slot


def replay_twin(points, passes, index, fields):
    geometry = PassGeometry(points, passes, index)
    radix = fields["radix"]
    pair_call = radix <= 3
    high_base = radix if pair_call else 15
    counter = PairCounter(fields)
    generators = []
    for g in range(2):
        generators.append({
            "word": fields["init%d" % g], "position": g, "odd": 0,
            "phase_a": 0 if g == 0 else fields["phase_a"]["one"],
            "phase_3": 0 if g == 0 else fields["phase_3"]["one"],
            "digits": (counter.even, counter.odd),
        })
    counter.step()
    expected = geometry.read_words()
    cycles = fields["read_cycles"]
    assert len(expected) == 2 * cycles
    completions = []
    for cycle in range(cycles):
        for g, gen in enumerate(generators):
            word, low, high = expected[2 * cycle + g]
            assert word_value(gen["word"]) == word, (points, index, cycle, g)
            pair = low[0] // 2
            assert gen["odd"] == pair % 2
            for half, point in ((0, low), (1, high)):
                digits = gen["digits"][half]
                slot = slot_of(fields, digits[2], digits[3], gen["phase_a"], gen["phase_3"])
                assert slot == geometry.slot(point[0], point[1]), (points, index, point)
                target = slot + (high_base if half else 0)
                assert target < 30
            last_entry = gen["position"] == (0 if gen["odd"] else radix - 1)
            if last_entry:
                completions.append((cycle, gen["odd"]))
        # advance both generators by two entries
        crossed = []
        for gen in generators:
            position = gen["position"]
            pa = fields["phase_a"]
            p3 = fields["phase_3"]
            if not gen["odd"]:
                if position <= radix - 3:
                    move = ("same", position + 2, fields["delta0"], pa["up"], p3["up"])
                elif position == radix - 2:
                    move = ("cross", radix - 1, fields["delta2"], pa["last"], p3["last"])
                else:
                    move = ("cross", radix - 2, fields["delta3"], pa["prev"], p3["prev"])
            else:
                if position >= 2:
                    move = ("same", position - 2, fields["delta1"], pa["down"], p3["down"])
                elif position == 1:
                    move = ("cross", 0, fields["delta3"], 0, 0)
                else:
                    move = ("cross", 1, fields["delta2"], pa["one"], p3["one"])
            kind, position, delta, phase_a, phase_3 = move
            if kind == "same":
                phase_a = (gen["phase_a"] + phase_a) % fields["radix_a"]
                phase_3 = (gen["phase_3"] + phase_3) % 3
            gen["word"] = word_add(gen["word"], delta)
            gen["position"] = position
            gen["phase_a"] = phase_a
            gen["phase_3"] = phase_3
            crossed.append(kind == "cross")
        fresh = (counter.even, counter.odd)
        if crossed[0] and crossed[1]:
            generators[0]["digits"] = fresh
            generators[1]["digits"] = fresh
            counter.step()
        elif crossed[1]:
            generators[1]["digits"] = fresh
            counter.step()
        elif crossed[0]:
            generators[0]["digits"] = generators[1]["digits"]
        for g, gen in enumerate(generators):
            if crossed[g]:
                gen["odd"] ^= 1
    assert len(completions) == geometry.groups // 2
    return completions


def replay_chain(points, passes, index, fields):
    geometry = PassGeometry(points, passes, index)
    radix = fields["radix"]
    expected = geometry.read_words()
    cycles = fields["read_cycles"]
    assert len(expected) == 2 * cycles
    quarter = radix // 4
    word = [fields["init0"], fields["init1"]]
    step_odd = 0
    within = 0
    step = 0
    for cycle in range(cycles):
        first_step = cycle < quarter
        last_step = cycle >= cycles - quarter
        position = (1 - step_odd) + 4 * within
        for g in range(2):
            entry_word, low, high = expected[2 * cycle + g]
            assert word_value(word[g]) == entry_word
            assert (low is None) == first_step and (high is None) == last_step
            if low:
                assert low == (step - 1, position + 2 * g)
            if high:
                assert high == (step, position + 2 * g)
        if within < quarter - 1:
            delta = fields["delta0"]
            within += 1
        else:
            delta = fields["delta3"] if step_odd else fields["delta2"]
            within = 0
            step_odd ^= 1
            step += 1
        word = [word_add(word[0], delta), word_add(word[1], delta)]


def replay_twiddles(points, passes, index, fields):
    geometry = PassGeometry(points, passes, index)
    counter = PairCounter(fields)
    radix = fields["radix"]
    for pair in range(geometry.groups // 2):
        for half, state in enumerate((counter.even, counter.odd)):
            group = 2 * pair + half
            for t in range(radix):
                dim, table_index = geometry.twiddle_exponent(group, t)
                digit = t % fields["radix_a"]
                value = state[1] * digit if fields["twiddled"] else 0
                assert value == table_index, (points, index, group, t)
                assert DIM_CODE[dim] == (fields["dim"] if dim else 0)
        counter.step()


def replay_writes(points, passes, lfields):
    index = len(passes) - 1
    geometry = PassGeometry(points, passes, index)
    radix = lfields["last_radix"]
    span = lfields["span"]
    positions = lfields["positions"]
    symbol = Symbol(points, [(0, 0)] * points)
    expected = symbol.pass_writes(geometry)
    digits = [0] * K_POSITIONS
    kappa, rotation = 0, 0
    words = []
    for group in range(geometry.groups):
        tau = split_tau(passes, index, group)
        k = output_index(points, passes, tau + [0])
        assert (kappa, rotation) == (k % span, k // span)
        for t in range(radix):
            k = output_index(points, passes, tau + [t])
            assert k == kappa + ((t + rotation) % radix) * span
        for j in range(radix // 2):
            words.append(kappa + j * span)
        move = next((p for p in range(K_POSITIONS) if digits[p] < positions[p] - 1), None)
        if move is None:
            continue
        for p in range(move):
            digits[p] = 0
        digits[move] += 1
        delta = lfields["deltas"][move]
        total = kappa + delta % span
        carry = 1 if total >= span else 0
        kappa = total - span * carry
        rotation = (rotation + delta // span + carry) % radix
    assert [(words[2 * c], words[2 * c + 1]) for c in range(len(words) // 2)] == expected


def check(points):
    passes = plan(points)
    lfields = length_fields(points)
    for index in range(len(passes)):
        fields = pass_fields(points, passes, index)
        if fields["chain"]:
            replay_chain(points, passes, index, fields)
        else:
            replay_twin(points, passes, index, fields)
        if not fields["last"]:
            replay_twiddles(points, passes, index, fields)
    replay_writes(points, passes, lfields)


# SYSTEMVERILOG OUTPUT
def unsigned_word(word):
    row, bank = word
    assert 0 <= row < 256 and 0 <= bank < BANKS
    return "{8'd%d, 3'd%d}" % (row, bank)


def signed_word(word):
    row, bank = word
    assert -256 <= row < 256
    return "{9'h%03x, 3'd%d}" % (row & 0x1FF, bank)


PASS_LAYOUT = [
    ("mode", 3), ("radix", 4), ("chain", 1), ("last", 1), ("read_cycles", 10), ("fused", 1),
    ("radix_a", 4), ("prior", 10), ("twiddled", 1), ("twiddle_step", 10), ("twiddle_span", 10),
    ("dim", 2), ("headroom", 3), ("init0", 11), ("init1", 11), ("delta0", 12), ("delta1", 12),
    ("delta2", 12), ("delta3", 12), ("phase_a", 20), ("phase_3", 10),
]

LENGTH_LAYOUT = [
    ("points", 12), ("passes", 3), ("write_cycles", 10), ("half", 11), ("span", 11), ("span2", 11),
    ("span3", 11), ("positions", 16), ("rotation_deltas", 12), ("kappa_deltas", 44),
    ("kappa_wraps", 48),
]


def pass_vector(fields):
    parts = []
    for name, width in PASS_LAYOUT:
        value = fields[name]
        if name in ("init0", "init1"):
            parts.append(unsigned_word(value))
        elif name.startswith("delta"):
            parts.append(signed_word(value))
        elif name in ("phase_a", "phase_3"):
            each = width // 5
            parts.append("{%s}" % ", ".join("%d'd%d" % (each, value[key])
                                           for key in ("up", "down", "last", "prev", "one")))
        else:
            assert 0 <= value < (1 << width), (name, value)
            parts.append("%d'd%d" % (width, value))
    return "{%s}" % ", ".join(parts)


def length_vector(lfields):
    span = lfields["span"]
    radix = lfields["last_radix"]
    rotation = []
    kappa = []
    wraps = []
    for delta in reversed(lfields["deltas"]):
        rotation.append("3'd%d" % ((delta // span) % radix))
        kappa.append(unsigned_word(word_pair(delta % span)))
        wraps.append(signed_word(word_pair(delta % span - span)))
    parts = [
        "12'd%d" % lfields["points"],
        "3'd%d" % lfields["passes"],
        "10'd%d" % lfields["write_cycles"],
        "11'd%d" % lfields["half"],
        unsigned_word(word_pair(span)),
        unsigned_word(word_pair(2 * span if radix == 8 else 0)),
        unsigned_word(word_pair(3 * span if radix == 8 else 0)),
        "{%s}" % ", ".join("4'd%d" % r for r in reversed(lfields["positions"])),
        "{%s}" % ", ".join(rotation),
        "{%s}" % ", ".join(kappa),
        "{%s}" % ", ".join(wraps),
    ]
    return "{%s}" % ", ".join(parts)


def render():
    all_lengths = lengths()
    pass_width = sum(w for _, w in PASS_LAYOUT)
    length_width = sum(w for _, w in LENGTH_LAYOUT)
    out = []
    out.append("// Pass plan table, generated by model/gen_plan_rom.py from model/plan.py; do not edit.")
    out.append("module plan_rom (")
    out.append("  input  logic [5:0]   length,")
    out.append("  input  logic [2:0]   pass_index,")
    ports = []
    for name, width in LENGTH_LAYOUT + PASS_LAYOUT:
        vector = "      " if width == 1 else "[%d:0]" % (width - 1)
        ports.append("  output logic %-7s %s" % (vector, name))
    out.append(",\n".join(ports))
    out.append(");")
    out.append("")
    out.append("  logic [%d:0] length_word;" % (length_width - 1))
    out.append("  logic [%d:0] pass_word;" % (pass_width - 1))
    out.append("")
    out.append("  // PER LENGTH")
    out.append("  // points, passes, write cycles, half, span, 2 span, 3 span, digit radices,")
    out.append("  // rotation steps, kappa steps, kappa steps less span (positions 3 down to 0)")
    out.append("  always_comb begin")
    out.append("    case (length)")
    for index, points in enumerate(all_lengths):
        out.append("      6'd%d: length_word = %s;" % (index, length_vector(length_fields(points))))
    out.append("      default: length_word = '0;")
    out.append("    endcase")
    out.append("  end")
    out.append("")
    out.append("  assign {%s} = length_word;" % ", ".join(n for n, _ in LENGTH_LAYOUT))
    out.append("")
    out.append("  // PER PASS")
    out.append("  // " + ", ".join(n.replace("_", " ") for n, _ in PASS_LAYOUT))
    out.append("  // (phases: up, down, last, previous, one)")
    out.append("  always_comb begin")
    out.append("    case ({length, pass_index})")
    for index, points in enumerate(all_lengths):
        passes = plan(points)
        for p in range(len(passes)):
            out.append("      9'd%d: pass_word = %s;  // %d pass %d" % (
                index * 8 + p, pass_vector(pass_fields(points, passes, p)), points, p))
    out.append("      default: pass_word = '0;")
    out.append("    endcase")
    out.append("  end")
    out.append("")
    out.append("  assign {%s} = pass_word;" % ", ".join(n for n, _ in PASS_LAYOUT))
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "rtl", "plan_rom.sv")
    for points in lengths():
        check(points)
    with open(target, "w") as handle:
        handle.write(render())


if __name__ == "__main__":
    main()
