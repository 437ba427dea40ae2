"""Stimulus and expected results for the carrier decimator unit bench.

Writes, into the folder given, the coefficient memory image, two z sample
segments (before and after a datapath reset) and the expected outputs of
each, computed sample by sample from the carrier NCO, gather and FIR rules.
"""
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import tables  # noqa: E402

COEF_WORDS = 32
SET_WORDS = 10


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def mix(samples, word):
    phase = 0
    mixed = []
    for zi, zq in samples:
        index = phase >> 14
        co = tables.cosine(index)
        si = tables.sine(index)
        mixed.append((wrap16((zi * co + zq * si) >> 12), wrap16((zq * co - zi * si) >> 12)))
        phase = (phase + word) & 0xFFFFFF
    return mixed


def set_coefficients(memory, select, taps):
    base = SET_WORDS * min(select, 2)
    coefficients = []
    for tap in range(taps):
        field = (memory[base + tap // 7] >> (6 * (tap % 7))) & 0x3F
        coefficients.append(field - 64 if field & 0x20 else field)
    return coefficients


def outputs_ready(sample_count, taps):
    # an output needs every history word its window touches
    words = sample_count // 8
    count = 0
    while True:
        first = 10 * count
        last_word = (first + taps - 1) // 8
        if last_word >= words:
            return count
        count += 1


def fir(mixed, coefficients, count):
    taps = len(coefficients)
    results = []
    for r in range(count):
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            ui, uq = mixed[10 * r + taps - 1 - t]
            acc_i += coefficients[t] * ui
            acc_q += coefficients[t] * uq
        out_i = sat16(acc_i >> 6)
        out_q = sat16(acc_q >> 6)
        clamped = out_i != (acc_i >> 6) or out_q != (acc_q >> 6)
        results.append((out_i, out_q, clamped))
    return results


def stimulus(rng, count, amplitude, bursts):
    samples = []
    for n in range(count):
        level = amplitude
        for start, stop in bursts:
            if start <= n < stop:
                level = 32767
        samples.append((rng.randint(-level, level), rng.randint(-level, level)))
    return samples


def biased_set(rng):
    # large coefficient sum, so a DC input clamps
    words = []
    for _ in range(SET_WORDS):
        word = rng.getrandbits(4) << 42
        for slot in range(7):
            word |= (rng.randint(-8, 31) & 0x3F) << (6 * slot)
        words.append(word)
    return words


def quadrature_tone(samples, start, stop, word, amplitude):
    # mixes to a pure Q value, so only the Q output clamps
    for n in range(start, stop):
        angle = 2 * math.pi * ((n * word) & 0xFFFFFF) / (1 << 24)
        samples[n] = (round(-amplitude * math.sin(angle)), round(amplitude * math.cos(angle)))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def expected_lines(first, second):
    lines = []
    for (ai, aq, aclamp), (bi, bq, bclamp) in zip(first, second):
        flags = (2 if aclamp else 0) | (1 if bclamp else 0)
        word = (flags << 64) | ((ai & 0xFFFF) << 48) | ((aq & 0xFFFF) << 32)
        word |= ((bi & 0xFFFF) << 16) | (bq & 0xFFFF)
        lines.append(word)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 1000 + args.taps)
    taps = args.taps
    os.makedirs(args.out, exist_ok=True)

    memory = [rng.getrandbits(46) for _ in range(COEF_WORDS)]
    memory[2 * SET_WORDS:3 * SET_WORDS] = biased_set(rng)
    first_set = 1
    second_set = 3
    load_at = 520
    word = 0x1A2B3C + 4096 * args.taps

    first_count = 1600
    second_count = 800
    first_samples = stimulus(rng, first_count, 7000, [(300, 500)])
    second_samples = stimulus(rng, second_count, 5000, [(600, 700)])
    quadrature_tone(second_samples, 200, 260, word, 30000)

    old = set_coefficients(memory, first_set, taps)
    new = set_coefficients(memory, second_set, taps)

    first_mixed = mix(first_samples, word)
    second_mixed = mix(second_samples, word)
    first_outputs = outputs_ready(first_count, taps)
    second_outputs = outputs_ready(second_count, taps)

    first_old = fir(first_mixed, old, first_outputs)
    first_new = fir(first_mixed, new, first_outputs)
    second_new = fir(second_mixed, new, second_outputs)

    params = [word, first_count, first_outputs, second_count, second_outputs,
              first_set, second_set, load_at, taps]
    write_hex(os.path.join(args.out, "params.hex"), params, 8)
    write_hex(os.path.join(args.out, "coef.hex"), memory, 12)
    write_hex(os.path.join(args.out, "z1.hex"),
              [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in first_samples], 8)
    write_hex(os.path.join(args.out, "z2.hex"),
              [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in second_samples], 8)
    write_hex(os.path.join(args.out, "expected1.hex"), expected_lines(first_old, first_new), 17)
    write_hex(os.path.join(args.out, "expected2.hex"), expected_lines(second_new, second_new), 17)

    differ = sum(1 for a, b in zip(first_old, first_new) if a[:2] != b[:2])
    clamps = sum(1 for a in first_old if a[2]) + sum(1 for a in second_new if a[2])
    first_clamp = next((r for r, a in enumerate(second_new) if a[2]), -1)
    print("taps %d: outputs %d and %d, sets differ on %d, clamped %d, second segment first clamp %s"
          % (taps, first_outputs, second_outputs, differ, clamps, second_new[first_clamp]))


if __name__ == "__main__":
    main()
