"""Stimulus and expected samples for the front-end unit testbench.

Computes the IF mixer and both halfband decimators exactly as the design
contract defines them and writes one folder of text vectors per run segment.
"""
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tables  # noqa: E402

PHASE_MODULUS = 1 << 24
HALFBAND1 = [21, 0, -302, 0, 1419, 0, -4792, 0, 20032, 32768, 20032, 0, -4792, 0, 1419, 0, -302, 0, 21]
HALFBAND2 = [-12, 0, 154, 0, -660, 0, 2003, 0, -5379, 0, 20282, 32768, 20282, 0, -5379, 0, 2003, 0,
             -660, 0, 154, 0, -12]


def check16(value):
    if not -32768 <= value <= 32767:
        raise ValueError("sample %d does not fit 16 bits" % value)
    return value


def mix(samples, words):
    """samples: list of (x0, x1) per pair; words: F[k] per pair. Returns m[n] as (i, q)."""
    phase = 0
    mixed = []
    for (x0, x1), word in zip(samples, words):
        for x, theta in ((x0, phase), (x1, (phase + word) % PHASE_MODULUS)):
            index = theta >> 14
            cosine = tables.cosine(index)
            sine = tables.sine(index)
            mixed.append((check16((x * cosine) >> 6), check16((-(x * sine)) >> 6)))
        phase = (phase + 2 * word) % PHASE_MODULUS
    return mixed


def decimate(samples, coefficients):
    """out[k] = (sum_j h[j] * s[2k+1-j]) >>> 16 for I and Q, s[n<0] = 0."""
    out = []
    for k in range(len(samples) // 2):
        newest = 2 * k + 1
        acc_i = 0
        acc_q = 0
        for j, coefficient in enumerate(coefficients):
            if coefficient and newest - j >= 0:
                acc_i += coefficient * samples[newest - j][0]
                acc_q += coefficient * samples[newest - j][1]
        out.append((check16(acc_i >> 16), check16(acc_q >> 16)))
    return out


def stimulus(generator, pairs):
    samples = []
    words = []
    word = 0x400000
    tone_step = generator.uniform(0.01, 0.49)
    for k in range(pairs):
        if k % 2 == 0 and k > 0 and generator.random() < 0.02:
            word = generator.choice([0x400000, generator.randrange(PHASE_MODULUS),
                                     0x400000 + generator.randrange(-1706667, 1706668),
                                     PHASE_MODULUS - 1, 1])
        segment = (k // 64) % 4
        pair = []
        for n in (2 * k, 2 * k + 1):
            if segment == 0:
                x = generator.randrange(-512, 512)
            elif segment == 1:
                x = int(math.floor(511.5 * math.cos(2 * math.pi * tone_step * n)))
                x = max(-512, min(511, x))
            elif segment == 2:
                x = generator.choice([-512, 511, -511, 0, 1, -1])
            else:
                x = int(round(300 * math.cos(math.pi / 2 * n + 0.3) + generator.randrange(-100, 101)))
            pair.append(x)
        samples.append(tuple(pair))
        words.append(word)
    return samples, words


def write_segment(folder, samples, words):
    os.makedirs(folder, exist_ok=True)
    mixed = mix(samples, words)
    first = decimate(mixed, HALFBAND1)
    second = decimate(first, HALFBAND2)
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write("%d\n" % len(samples))
        for (x0, x1), word in zip(samples, words):
            handle.write("%d %d %d\n" % (x0, x1, word))
    with open(os.path.join(folder, "mix.txt"), "w") as handle:
        handle.write("%d\n" % (len(mixed) // 2))
        for k in range(len(mixed) // 2):
            (i0, q0), (i1, q1) = mixed[2 * k], mixed[2 * k + 1]
            handle.write("%d %d %d %d\n" % (i0, q0, i1, q1))
    for name, values in (("y.txt", first), ("z.txt", second)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("%d\n" % len(values))
            for i, q in values:
                handle.write("%d %d\n" % (i, q))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, nargs=2, default=[1200, 800],
                        help="pairs in the first run and after the soft reset")
    args = parser.parse_args()
    generator = random.Random(args.seed)
    for segment, pairs in enumerate(args.pairs):
        samples, words = stimulus(generator, pairs)
        write_segment(os.path.join(args.out, "segment%d" % segment), samples, words)


if __name__ == "__main__":
    main()
