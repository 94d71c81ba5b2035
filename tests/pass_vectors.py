#!/usr/bin/env python3
"""Write pass-engine test vectors from the model: input words and the buffer after every pass."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from plan import lengths, latency, pass_cycles  # noqa: E402
from precoder import ROUND_NEAREST, ROUND_TRUNCATE, Symbol  # noqa: E402

HEADER_WORDS = 16


def point_bits(point):
    return ((point[0] & 0xFFFF) << 16) | (point[1] & 0xFFFF)


def word_bits(low, high):
    return (point_bits(high) << 32) | point_bits(low)


def make_data(points, kind, rng):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(points)]
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(points)]
    if kind == "tone":
        # a full-scale constant drives every pass to its worst-case gain
        return [(-32768, 32767)] * points
    raise ValueError(kind)


def symbol_words(index, points, kind, round_mode, renorm_off, tag, rng):
    data = make_data(points, kind, rng)
    symbol = Symbol(points, data, round_mode, renorm_off)
    _, exponent = symbol.run()
    largest = max(max(abs(p[0]), abs(p[1])) for p in data)
    passes = symbol.passes
    header = [0] * HEADER_WORDS
    header[0] = index
    header[1] = points
    header[2] = round_mode | (renorm_off << 1)
    header[3] = largest
    header[4] = len(passes)
    header[5] = exponent & 0x3F
    header[6] = symbol.out_shift
    header[7] = symbol.saturated
    for p, (shift, stage_largest, _) in enumerate(symbol.stages):
        header[8 + p] = shift | (stage_largest << 8) | (pass_cycles(points, passes[p]["radix"]) << 32)
    header[13] = points // 12
    header[14] = tag
    header[15] = latency(points, passes)
    words = list(header)
    words += [word_bits(data[2 * w], data[2 * w + 1]) for w in range(points // 2)]
    for p, (_, _, buffer) in enumerate(symbol.stages):
        if p == len(passes) - 1:
            words += [word_bits(low, high) for low, high in buffer]
        else:
            words += [word_bits(buffer[2 * w], buffer[2 * w + 1]) for w in range(points // 2)]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lengths", default="all", help="comma separated lengths or 'all'")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    all_lengths = lengths()
    chosen = all_lengths if args.lengths == "all" else [int(x) for x in args.lengths.split(",")]
    cases = []
    for points in chosen:
        index = all_lengths.index(points)
        cases.append((index, points, "full", ROUND_NEAREST, 0))
        cases.append((index, points, "small", ROUND_TRUNCATE, 1))
    for points in (12, 96, 1200, 2700, 3000, 3072, 3240):
        if points in chosen:
            cases.append((all_lengths.index(points), points, "tone", ROUND_NEAREST, 0))
    words = [len(cases)]
    for number, (index, points, kind, round_mode, renorm_off) in enumerate(cases):
        words += symbol_words(index, points, kind, round_mode, renorm_off, number % 4, rng)
    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "pass_vectors.hex"), "w") as handle:
        handle.write("\n".join("%016x" % w for w in words) + "\n")
    print("%d symbols, %d words" % (len(cases), len(words)))


if __name__ == "__main__":
    main()
