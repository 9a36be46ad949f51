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


def wrap(exponent):
    return exponent & ((1 << EXPONENT_BITS) - 1)


def pack(*fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def float_fields(value):
    return [(value[0], 16), (wrap(value[1]), 10)]


def random_float(rng, low, high):
    choice = rng.random()
    if choice < 0.05:
        return (0, 0)
    if choice < 0.10:
        return (1 << 15, rng.randint(low, high))
    if choice < 0.15:
        return (0xFFFF, rng.randint(low, high))
    return (rng.randint(1 << 15, 0xFFFF), rng.randint(low, high))


def near_exponent(rng, base):
    return base + rng.choice([0, 0, 1, -1, 15, 16, 17, -15, -16, -17, rng.randint(-20, 20)])


def multiply_cases(rng, count):
    edges = [((0, 0), (0, 0)), ((1 << 15, 0), (1 << 15, 0)), ((0xFFFF, 0), (0xFFFF, 0)),
             ((0xFFFF, 255), (0xFFFF, 255)), ((1 << 15, -256), (1 << 15, -255)),
             ((0, 0), (0xFFFF, 100)), ((0x8001, -200), (0, 0)), ((0xB505, 3), (0xB505, -3)),
             ((0xB504, 3), (0xB504, -3))]
    cases = list(edges)
    while len(cases) < count:
        cases.append((random_float(rng, -255, 255), random_float(rng, -255, 255)))
    return cases


def add_cases(rng, count):
    edges = [((0, 0), (0, 0)), ((0, 0), (0x8000, -511)), ((0x8000, 510), (0, 0)),
             ((0xFFFF, 0), (0xFFFF, 0)), ((0xFFFF, 0), (0x0001 | 0x8000, -15)),
             ((0xFFFF, 0), (0xFFFF, -16)), ((0xFFFF, 0), (0xFFFF, -15)),
             ((0x8000, -511), (0x8000, 510)), ((0x8000, 510), (0xFFFF, 510)),
             ((0x8000, -300), (0xFFFF, -301))]
    cases = list(edges)
    while len(cases) < count:
        a = random_float(rng, -510, 509)
        b = random_float(rng, -510, 509)
        if rng.random() < 0.6 and b[0] != 0:
            b = (b[0], max(-511, min(509, near_exponent(rng, a[1]))))
        cases.append((a, b))
    return cases


def recip_cases(rng, count):
    edges = [(0, 0), (1 << 15, 0), (1 << 15, 510), (1 << 15, -510), (0xFFFF, 0), (0x8001, 0),
             (0xFFFF, -511), (0xFFFF, 510), (0x8001, -511), (0xAAAA, 17), (0xC000, -3)]
    cases = list(edges)
    cases.extend((m, rng.randint(-510, 510)) for m in range(1 << 15, 1 << 16))
    while len(cases) < count:
        cases.append(random_float(rng, -510, 510))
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

    with open(os.path.join(args.out, "multiply.hex"), "w") as handle:
        for a, b in multiply_cases(rng, args.count)[:args.count]:
            product = model.wf_mul(a, b)
            handle.write("%020x\n" % pack(*float_fields(a), *float_fields(b), *float_fields(product)))

    with open(os.path.join(args.out, "add.hex"), "w") as handle:
        for a, b in add_cases(rng, args.count)[:args.count]:
            total = model.wf_add(a, b)
            handle.write("%020x\n" % pack(*float_fields(a), *float_fields(b), *float_fields(total)))

    with open(os.path.join(args.out, "recip.hex"), "w") as handle:
        for a in recip_cases(rng, args.count)[:args.count]:
            handle.write("%014x\n" % pack(*float_fields(a), *float_fields(model.wf_recip(a))))

    with open(os.path.join(args.out, "leak.hex"), "w") as handle:
        for bits in leak_cases(rng, args.count)[:args.count]:
            mu, lam = model.leak_decode(bits)
            handle.write("%021x\n" % pack((bits, 32), *float_fields(lam), *float_fields(mu)))

    print("operator vectors: %d per operator in %s" % (args.count, args.out))


if __name__ == "__main__":
    main()
