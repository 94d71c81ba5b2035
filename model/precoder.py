"""Bit-exact model of the DFT transform precoder: arithmetic, address trace and output."""

import numpy as np

from plan import (BANKS, ROWS, LANES, SIN3, ROOT_HALF, C5_1, C5_2, C5_P, C5_Q, C5_R, W9,
                  extents, plan, q14)

ROUND_NEAREST = 0
ROUND_TRUNCATE = 1
FRACTION = 2


# COMPLEX INTEGER HELPERS
def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def scale(value, constant):
    return (value * constant) >> 14


def mulc(x, constant):
    return (scale(x[0], constant), scale(x[1], constant))


def times_j(x):
    return (-x[1], x[0])


def times_minus_j(x):
    return (x[1], -x[0])


def rotate(x, constant):
    real, imag = constant
    return (scale(x[0], real) - scale(x[1], imag), scale(x[0], imag) + scale(x[1], real))


# WINOGRAD MODULES
def dft2(x):
    return [add(x[0], x[1]), sub(x[0], x[1])]


def dft3(x):
    sum12 = add(x[1], x[2])
    diff12 = sub(x[1], x[2])
    y0 = add(x[0], sum12)
    half = (x[0][0] - (sum12[0] >> 1), x[0][1] - (sum12[1] >> 1))
    product = mulc(diff12, SIN3)
    y1 = add(half, times_minus_j(product))
    y2 = add(half, times_j(product))
    return [y0, y1, y2]


def dft4(x):
    t0 = add(x[0], x[2])
    t1 = sub(x[0], x[2])
    t2 = add(x[1], x[3])
    t3 = sub(x[1], x[3])
    return [add(t0, t2), add(t1, times_minus_j(t3)), sub(t0, t2), add(t1, times_j(t3))]


def dft5(x):
    t1 = add(x[1], x[4])
    t2 = add(x[2], x[3])
    t3 = sub(x[1], x[4])
    t4 = sub(x[2], x[3])
    t5 = add(t1, t2)
    y0 = add(x[0], t5)
    m1 = mulc(t5, C5_1)
    m2 = mulc(sub(t1, t2), C5_2)
    p = mulc(add(t3, t4), C5_P)
    q = mulc(t3, C5_Q)
    r = mulc(t4, C5_R)
    base = add(y0, m1)
    even = add(base, m2)
    odd = sub(base, m2)
    b1 = add(p, q)
    b2 = sub(p, r)
    return [y0, add(even, times_minus_j(b1)), add(odd, times_minus_j(b2)),
            add(odd, times_j(b2)), add(even, times_j(b1))]


def dft8(x):
    upper = []
    lower = []
    for n in range(4):
        upper.append(add(x[n], x[n + 4]))
        lower.append(sub(x[n], x[n + 4]))
    d1 = lower[1]
    d3 = lower[3]
    lower[1] = (scale(d1[0] + d1[1], ROOT_HALF), scale(d1[1] - d1[0], ROOT_HALF))
    lower[2] = times_minus_j(lower[2])
    lower[3] = (scale(d3[1] - d3[0], ROOT_HALF), scale(-d3[0] - d3[1], ROOT_HALF))
    even = dft4(upper)
    odd = dft4(lower)
    result = []
    for k in range(4):
        result.append(even[k])
        result.append(odd[k])
    return result


def dft9(x):
    inner = [dft3([x[n2], x[3 + n2], x[6 + n2]]) for n2 in range(3)]
    for n2 in (1, 2):
        for k1 in (1, 2):
            inner[n2][k1] = rotate(inner[n2][k1], W9[n2 * k1])
    result = [None] * 9
    for k1 in range(3):
        column = dft3([inner[0][k1], inner[1][k1], inner[2][k1]])
        for k2 in range(3):
            result[k1 + 3 * k2] = column[k2]
    return result


MODULES = {2: dft2, 3: dft3, 4: dft4, 5: dft5, 8: dft8, 9: dft9}


def run_module(stages, slots):
    """Apply the pass's DFT to one group; slot index mA + rA * m3, output tA + rA * t3."""
    if len(stages) == 1:
        return MODULES[stages[0][1]](slots)
    rows = stages[0][1]
    partial = [None] * (3 * rows)
    for m3 in range(3):
        row = MODULES[rows]([slots[ma + rows * m3] for ma in range(rows)])
        for ta in range(rows):
            partial[ta + rows * m3] = row[ta]
    result = [None] * (3 * rows)
    for ta in range(rows):
        column = dft3([partial[ta + rows * m3] for m3 in range(3)])
        for t3 in range(3):
            result[ta + rows * t3] = column[t3]
    return result


# TWIDDLE TABLES
TABLE_DENOMINATOR = {2: 1024, 3: 729, 5: 125}
FINE_STEP = {2: 32, 3: 27, 5: 5}


def unit_root(index, denominator):
    angle = 2 * np.pi * index / denominator
    return (q14(np.cos(angle)), q14(-np.sin(angle)))


def product_q14(first, second):
    real = (first[0] * second[0] - first[1] * second[1] + 8192) >> 14
    imag = (first[0] * second[1] + first[1] * second[0] + 8192) >> 14
    return (real, imag)


def twiddle(dim, index):
    """Twiddle exp(-2 pi j index / D) from the coarse and fine tables of the dimension."""
    denominator = TABLE_DENOMINATOR[dim]
    step = FINE_STEP[dim]
    if dim == 2:
        quadrant = index >> 8
        coarse = (index >> 5) & 7
        fine = index & 31
    else:
        quadrant = 0
        coarse = index // step
        fine = index % step
    value = product_q14(unit_root(coarse * step, denominator), unit_root(fine, denominator))
    for _ in range(quadrant):
        value = times_minus_j(value)
    return value


def leading_shift(largest):
    if largest == 0:
        return 0
    return max(0, 15 - int(largest).bit_length())


def saturate(value):
    return max(-32768, min(32767, value))


def downshift(value, shift, round_mode):
    if round_mode == ROUND_NEAREST:
        value += 1 << (shift - 1)
    return value >> shift


class PassGeometry:
    """Group metadata of one pass: read order, slot permutation, twiddle index and write address."""

    def __init__(self, points, passes, index):
        self.points = points
        entry = passes[index]
        self.entry = entry
        self.radix = entry["radix"]
        self.groups = points // self.radix
        self.prior = 1
        for earlier in passes[:index]:
            self.prior *= earlier["radix"]
        self.last = index == len(passes) - 1
        remaining = extents(points)
        for earlier in passes[:index]:
            for dim, radix in earlier["stages"]:
                remaining[dim] //= radix
        self.remaining = remaining
        space = points // self.prior
        self.step = {}
        for dim, radix in entry["stages"]:
            self.step[dim] = ((space // self.radix) // (remaining[dim] // radix)) % radix

    def group_digits(self, group):
        """Return per stage (top digit offset m0, twiddle base l)."""
        beta = group // self.prior
        digits = []
        for dim, radix in self.entry["stages"]:
            low = self.remaining[dim] // radix
            within = beta % self.remaining[dim]
            digits.append((within // low, within % low))
        return digits

    def slot(self, group, position, digits=None):
        digits = digits or self.group_digits(group)
        index = 0
        weight = 1
        for (dim, radix), (offset, _) in zip(self.entry["stages"], digits):
            index += ((offset + self.step[dim] * position) % radix) * weight
            weight *= radix
        return index

    def twiddle_exponent(self, group, output, digits=None):
        """Dimension and table index of the twiddle for output t of the group (0, 0 when untwiddled)."""
        digits = digits or self.group_digits(group)
        weight = 1
        for (dim, radix), (_, base) in zip(self.entry["stages"], digits):
            digit = (output // weight) % radix
            if dim == self.entry["twiddled_dim"]:
                return dim, base * digit * (TABLE_DENOMINATOR[dim] // self.remaining[dim])
            weight *= radix
        return 0, 0

    def read_words(self):
        """Word reads in issue order: list of (word, low point, high point); a point is (group, position) or None."""
        order = []
        groups = self.groups
        if groups % 2 == 0:
            for pair in range(groups // 2):
                group = 2 * pair
                positions = range(self.radix) if pair % 2 == 0 else range(self.radix - 1, -1, -1)
                for position in positions:
                    address = group + position * groups
                    order.append((address >> 1, (group, position), (group + 1, position)))
        else:
            for step in range(groups + 1):
                for position in range(self.radix):
                    low_group = step - 1
                    if step == 0 or step == groups:
                        if position % 2 == 0:
                            continue
                        address = position * groups - 1
                        low = (groups - 1, position - 1) if step == groups else None
                        high = (0, position) if step == 0 else None
                    else:
                        if (low_group + position) % 2:
                            continue
                        address = low_group + position * groups
                        low = (low_group, position)
                        high = (step, position)
                    order.append((address >> 1, low, high))
        return order


def output_index(points, passes, tau_digits):
    """Natural output index k from the list of produced digits (one per pass, in pass order)."""
    ext = extents(points)
    value = {2: 0, 3: 0, 5: 0}
    weight = {2: 1, 3: 1, 5: 1}
    for entry, digit in zip(passes, tau_digits):
        inner = 1
        for dim, radix in entry["stages"]:
            part = (digit // inner) % radix
            value[dim] += part * weight[dim]
            weight[dim] *= radix
            inner *= radix
    k = 0
    for dim in (2, 3, 5):
        if ext[dim] > 1:
            k += value[dim] * (points // ext[dim])
    return k % points


def split_tau(passes, index, tau):
    digits = []
    for entry in reversed(passes[:index]):
        digits.append(tau % entry["radix"])
        tau //= entry["radix"]
    return list(reversed(digits))


def word_location(word):
    return word % BANKS, word // BANKS


class Symbol:
    """One symbol through the input stage, the passes and the output stage."""

    def __init__(self, points, data, round_mode=ROUND_NEAREST, renorm_off=False):
        self.points = points
        self.passes = plan(points)
        self.round_mode = round_mode
        self.renorm_off = renorm_off
        self.data = [(int(p[0]), int(p[1])) for p in data]
        self.saturated = 0
        self.shifts = []
        self.exponent = 0
        self.trace = []
        self.stages = []

    def run(self):
        points = self.points
        buffer = list(self.data)
        largest = max(max(abs(p[0]), abs(p[1])) for p in buffer)
        self.trace.append(("input", [(2 * c, 2 * c + 1) for c in range(points // 4)]))
        for index, entry in enumerate(self.passes):
            shift = leading_shift(largest)
            self.shifts.append(shift)
            buffer, largest = self.run_pass(index, buffer, shift)
            self.stages.append((shift, largest, [tuple(w) for w in buffer] if entry is self.passes[-1] else list(buffer)))
            self.exponent += entry["headroom"] - shift
        out_shift = 0 if self.renorm_off else leading_shift(largest)
        self.out_shift = out_shift
        self.exponent -= out_shift
        self.output = []
        half = points // 2
        for k in range(points):
            word = k % half
            value = buffer[word][k // half]
            self.output.append((value[0] << out_shift, value[1] << out_shift))
        self.trace.append(("output", self.output_reads()))
        return self.output, max(-32, min(31, self.exponent))

    def run_pass(self, index, buffer, shift):
        points = self.points
        geometry = PassGeometry(points, self.passes, index)
        entry = geometry.entry
        headroom = entry["headroom"]
        total_shift = 14 + FRACTION + headroom
        radix = geometry.radix
        result = [None] * points if not geometry.last else [[None, None] for _ in range(points // 2)]
        largest = 0
        for group in range(geometry.groups):
            digits = geometry.group_digits(group)
            slots = [None] * radix
            for position in range(radix):
                value = buffer[group + position * geometry.groups]
                slots[geometry.slot(group, position, digits)] = ((value[0] << shift) << FRACTION,
                                                                 (value[1] << shift) << FRACTION)
            outputs = run_module(entry["stages"], slots)
            for t, value in enumerate(outputs):
                dim, table_index = geometry.twiddle_exponent(group, t, digits)
                constant = twiddle(dim, table_index) if dim else (16384, 0)
                product = (value[0] * constant[0] - value[1] * constant[1],
                           value[0] * constant[1] + value[1] * constant[0])
                real = downshift(product[0], total_shift, self.round_mode)
                imag = downshift(product[1], total_shift, self.round_mode)
                clipped = (saturate(real), saturate(imag))
                if clipped != (real, imag):
                    self.saturated += 1
                largest = max(largest, abs(clipped[0]), abs(clipped[1]))
                if geometry.last:
                    tau = split_tau(self.passes, index, group) + [t]
                    k = output_index(points, self.passes, tau)
                    result[k % (points // 2)][k // (points // 2)] = clipped
                else:
                    result[radix * group + t] = clipped
        self.trace.append(("pass", index, geometry, self.pass_writes(geometry)))
        return result, largest

    def pass_writes(self, geometry):
        """Word writes in issue order, two a cycle."""
        if not geometry.last:
            return [(2 * c, 2 * c + 1) for c in range(self.points // 4)]
        words = []
        radix = geometry.radix
        span = self.points // radix
        for group in range(geometry.groups):
            tau = split_tau(self.passes, len(self.passes) - 1, group)
            base = output_index(self.points, self.passes, tau + [0])
            start = base % span
            for j in range(radix // 2):
                words.append(start + j * span)
        return [(words[2 * c], words[2 * c + 1]) for c in range(len(words) // 2)]

    def output_reads(self):
        """Output stage word reads, four points a cycle; the two points after the middle come from a held copy."""
        half = self.points // 2
        cycles = []
        for c in range(self.points // 4):
            lanes = []
            for lane in range(4):
                k = 4 * c + lane
                lanes.append(None if k in (half, half + 1) else k % half)
            cycles.append(lanes)
        return cycles


def dft_reference(data):
    values = np.array([complex(p[0], p[1]) for p in data])
    return np.fft.fft(values)


def sqnr_db(data, output, exponent):
    reference = dft_reference(data)
    measured = np.array([complex(p[0], p[1]) for p in output]) * (2.0 ** exponent)
    noise = np.sum(np.abs(reference - measured) ** 2)
    signal = np.sum(np.abs(reference) ** 2)
    if signal == 0:
        return float("inf") if noise == 0 else float("-inf")
    return 10 * np.log10(signal / noise)
