#!/usr/bin/env python3
"""Operator test vectors for mtse_wf_tb: random operands plus the edge cases."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mtse_model as model  # noqa: E402

EXPONENT_BITS = 10
LOWEST = model.EXPONENT_MIN
HIGHEST = model.EXPONENT_MAX
TOP = 0xFFFF
ONE = 1 << 15


def wrap(exponent):
    return exponent & ((1 << EXPONENT_BITS) - 1)


def pack(*fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def float_fields(value):
    m, e = value
    if not (m == 0 and e == 0 or ONE <= m <= TOP and LOWEST <= e <= HIGHEST):
        raise ValueError("not a working float: m=%d e=%d" % (m, e))
    return [(m, 16), (wrap(e), 10)]


def random_float(rng, low, high):
    choice = rng.random()
    if choice < 0.05:
        return (0, 0)
    if choice < 0.10:
        return (ONE, rng.randint(low, high))
    if choice < 0.15:
        return (TOP, rng.randint(low, high))
    return (rng.randint(ONE, TOP), rng.randint(low, high))


def near_exponent(rng, base):
    return base + rng.choice([0, 0, 1, -1, 15, 16, 17, -15, -16, -17, rng.randint(-20, 20)])


def clamp_exponent(exponent):
    return max(LOWEST, min(HIGHEST, exponent))


def unlimited(function, *operands):
    """Result of a model operation with the range limit taken out, to count the limited cases."""
    limit = model._limit
    model._limit = model._result
    try:
        return function(*operands)
    finally:
        model._limit = limit


class Tally:
    """Counts of results that the model flushed (below the range) or saturated (above it)."""

    def __init__(self):
        self.counts = {}

    def note(self, name, function, *operands):
        m, e = unlimited(function, *operands)
        below, above, total = self.counts.get(name, (0, 0, 0))
        below += int(m != 0 and e < LOWEST)
        above += int(m != 0 and e > HIGHEST)
        self.counts[name] = (below, above, total + 1)

    def report(self, needed):
        missing = 0
        for name, sides in needed.items():
            below, above, total = self.counts.get(name, (0, 0, 0))
            print("operator vectors: %-8s %6d vectors, %5d below %d, %5d above %d"
                  % (name, total, below, LOWEST, above, HIGHEST))
            if ("below" in sides and below == 0) or ("above" in sides and above == 0):
                print("operator vectors: %s has no result outside the exponent range" % name)
                missing += 1
        return missing


def half_of_sum(a, b):
    return model.wf_half(model.wf_add(a, b))


def multiply_cases(rng, count):
    edges = [((0, 0), (0, 0)), ((ONE, 0), (ONE, 0)), ((TOP, 0), (TOP, 0)),
             ((TOP, 255), (TOP, 255)), ((ONE, -256), (ONE, -255)),
             ((0, 0), (TOP, 100)), ((0x8001, -200), (0, 0)), ((0xB505, 3), (0xB505, -3)),
             ((0xB504, 3), (0xB504, -3)),
             # Limits: -512 and 511 exactly, one past them, and a carry that crosses them
             ((ONE, -256), (ONE, -256)), ((ONE, -256), (ONE, -257)), ((TOP, -256), (TOP, -257)),
             ((TOP, -257), (TOP, -257)), ((ONE, 255), (ONE, 256)), ((TOP, 255), (TOP, 256)),
             ((ONE, 256), (ONE, 256)), ((ONE, -512), (ONE, -512)), ((TOP, 511), (TOP, 511)),
             ((TOP, 511), (0, 0)), ((0, 0), (ONE, -512)), ((ONE, -512), (ONE, 0)),
             ((TOP, 511), (ONE, 0)), ((TOP, 511), (TOP, 0)), ((ONE, -512), (TOP, -1))]
    cases = list(edges)
    while len(cases) < count:
        pick = rng.random()
        if pick < 0.4:
            cases.append((random_float(rng, -255, 255), random_float(rng, -255, 255)))
        elif pick < 0.7:
            cases.append((random_float(rng, LOWEST, HIGHEST), random_float(rng, LOWEST, HIGHEST)))
        else:
            a = random_float(rng, LOWEST, HIGHEST)
            target = rng.choice([LOWEST, HIGHEST]) + rng.randint(-2, 2)
            b = random_float(rng, 0, 0)
            cases.append((a, (b[0], clamp_exponent(target - a[1]) if b[0] else 0)))
    return cases


def add_cases(rng, count):
    edges = [((0, 0), (0, 0), 0), ((0, 0), (ONE, -511), 0), ((ONE, 510), (0, 0), 0),
             ((TOP, 0), (TOP, 0), 0), ((TOP, 0), (0x0001 | ONE, -15), 0),
             ((TOP, 0), (TOP, -16), 0), ((TOP, 0), (TOP, -15), 0),
             ((ONE, -511), (ONE, 510), 0), ((ONE, 510), (TOP, 510), 0),
             ((ONE, -300), (TOP, -301), 0),
             # Sums at and over the top of the range
             ((ONE, 511), (ONE, 511), 0), ((TOP, 511), (TOP, 511), 0), ((TOP, 511), (ONE, 496), 0),
             ((TOP, 511), (ONE, 495), 0), ((ONE, 511), (TOP, 496), 0), ((TOP, 510), (TOP, 510), 0),
             ((ONE, -512), (ONE, -512), 0), ((ONE, -512), (0, 0), 0),
             # Halving at the bottom of the range, of zero, and of a saturated sum
             ((ONE, -512), (0, 0), 1), ((0, 0), (TOP, -512), 1), ((ONE, -511), (0, 0), 1),
             ((TOP, -512), (TOP, -512), 1), ((ONE, -511), (ONE, -512), 1), ((ONE, -512), (TOP, -512), 1),
             ((0, 0), (0, 0), 1), ((TOP, 511), (TOP, 511), 1), ((ONE, 511), (0, 0), 1),
             ((ONE, 511), (TOP, 496), 1), ((TOP, 0), (TOP, 0), 1), ((0x8001, -200), (0, 0), 1)]
    cases = list(edges)
    while len(cases) < count:
        halve = int(rng.random() < 0.3)
        if halve and rng.random() < 0.5:
            low = LOWEST + rng.randint(0, 1)
            a = random_float(rng, low, low)
        elif not halve and rng.random() < 0.1:
            high = HIGHEST - rng.randint(0, 1)
            a = random_float(rng, high, high)
        else:
            a = random_float(rng, LOWEST, HIGHEST)
        b = random_float(rng, LOWEST, HIGHEST)
        if rng.random() < 0.6 and b[0] != 0:
            b = (b[0], clamp_exponent(near_exponent(rng, a[1])))
        cases.append((a, b, halve))
    return cases


def square_cases(rng, count):
    edges = [(0, 0), (ONE, 0), (TOP, 0), (0xB504, 0), (0xB505, 0), (ONE, 255), (ONE, 256), (TOP, 255),
             (ONE, -256), (ONE, -257), (TOP, -257), (TOP, 511), (ONE, -512)]
    cases = list(edges)
    cases.extend((m, rng.randint(LOWEST, HIGHEST)) for m in range(ONE, TOP + 1))
    while len(cases) < count:
        cases.append(random_float(rng, LOWEST, HIGHEST))
    return cases


def recip_cases(rng, count):
    edges = [(0, 0), (ONE, 0), (ONE, 510), (ONE, -510), (TOP, 0), (0x8001, 0),
             (TOP, -511), (TOP, 510), (0x8001, -511), (0xAAAA, 17), (0xC000, -3),
             (ONE, -512), (ONE, -511), (ONE, 511), (0x8001, -512), (TOP, -512), (TOP, 511)]
    cases = list(edges)
    cases.extend((m, rng.randint(LOWEST, HIGHEST)) for m in range(ONE, TOP + 1))
    while len(cases) < count:
        if rng.random() < 0.1:
            cases.append((ONE, rng.choice([LOWEST, LOWEST + 1, HIGHEST, rng.randint(LOWEST, HIGHEST)])))
        else:
            cases.append(random_float(rng, LOWEST, HIGHEST))
    return cases


def leak_cases(rng, count):
    edges = [0x00000000, 0x80000000, 0x3F800000, 0x3F7FFFFF, 0x7F800000, 0x7FC00000, 0xFF800000,
             0x3F000000, 0x3F400000, 0x00000001, 0x00800000, 0x2F800000, 0x30000000, 0x2FFFFFFF,
             0x2F7FFFFF, 0x2FA4ED3F, 0x3300D959, 0x358637BD, 0x37A7C5AC, 0x3E800000, 0x7F7FFFFF]
    cases = list(edges)
    while len(cases) < count:
        pick = rng.random()
        if pick < 0.5:
            exponent = rng.randint(90, 126)
        elif pick < 0.8:
            exponent = rng.randint(0, 255)
        else:
            exponent = rng.choice([0, 1, 94, 95, 96, 109, 110, 111, 125, 126, 127, 128, 255])
        cases.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    tally = Tally()

    # Write the products
    with open(os.path.join(args.out, "multiply.hex"), "w") as handle:
        for a, b in multiply_cases(rng, args.count)[:args.count]:
            product = model.wf_mul(a, b)
            tally.note("multiply", model.wf_mul, a, b)
            handle.write("%020x\n" % pack(*float_fields(a), *float_fields(b), *float_fields(product)))

    # Write the squares
    with open(os.path.join(args.out, "square.hex"), "w") as handle:
        for a in square_cases(rng, args.count)[:args.count]:
            tally.note("square", model.wf_mul, a, a)
            handle.write("%013x\n" % pack(*float_fields(a), *float_fields(model.wf_mul(a, a))))

    # Write the sums, with the halving flag in bit 78
    with open(os.path.join(args.out, "add.hex"), "w") as handle:
        for a, b, halve in add_cases(rng, args.count)[:args.count]:
            if halve:
                total = half_of_sum(a, b)
                tally.note("half", half_of_sum, a, b)
            else:
                total = model.wf_add(a, b)
                tally.note("add", model.wf_add, a, b)
            handle.write("%020x\n" % pack((halve, 2), *float_fields(a), *float_fields(b), *float_fields(total)))

    # Write the reciprocals
    with open(os.path.join(args.out, "recip.hex"), "w") as handle:
        for a in recip_cases(rng, args.count)[:args.count]:
            tally.note("recip", model.wf_recip, a)
            handle.write("%014x\n" % pack(*float_fields(a), *float_fields(model.wf_recip(a))))

    # Write the LEAK decodes
    with open(os.path.join(args.out, "leak.hex"), "w") as handle:
        for bits in leak_cases(rng, args.count)[:args.count]:
            mu, lam = model.leak_decode(bits)
            handle.write("%021x\n" % pack((bits, 32), *float_fields(lam), *float_fields(mu)))

    # Require a result beyond each limit that the operation can reach
    needed = {"multiply": ("below", "above"), "square": ("below", "above"), "add": ("above",), "half": ("below",),
              "recip": ("above",)}
    if tally.report(needed):
        return 1
    print("operator vectors: %d per operator in %s" % (args.count, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
