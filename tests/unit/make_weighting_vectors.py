#!/usr/bin/env python3
"""Buffer cases for mtse_weighting_tb: eigenspectra, configuration and the expected spectrum."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

import mtse_model as model  # noqa: E402

BINS = 512
LEAKRANGE = os.path.join(ROOT, "tests", "cases", "leakrange")

# IEEE bits of 3e-10, 3e-8, 1e-6 and 2e-5
SLEPIAN_LEAKS = [0x2FA4ED3F, 0x3300D959, 0x358637BD, 0x37A7C5AC]


def power(exponent, fraction):
    return (exponent << 10) | fraction


def random_power(rng, low=1, high=63, zero_share=0.05):
    if rng.random() < zero_share:
        return rng.choice([0, rng.randint(0, 1023)])
    return power(rng.randint(low, high), rng.randint(0, 1023))


def special_bins(rng):
    top = power(63, 1023)
    bottom = power(1, 0)
    one = power(16, 0)
    bins = [
        [0, 0, 0, 0], [0, 0, one, one], [0, 0, top, bottom], [0, 5, top, top],
        [top, top, top, top], [bottom, bottom, bottom, bottom], [top, bottom, top, bottom],
        [bottom, top, bottom, top], [top, 0, 0, 0], [0, top, 0, 0], [bottom, 0, 0, 0],
        [one, one, one, one], [one, one, 0, 0], [top, top, 0, 0], [0, 0, 0, top],
        [power(40, 512), power(40, 511), power(8, 1), power(60, 7)],
    ]
    while len(bins) < BINS:
        level = rng.randint(1, 63)
        bins.append([power(max(1, min(63, level + rng.randint(-3, 3))), rng.randint(0, 1023))
                     if rng.random() > 0.1 else 0 for _ in range(4)])
    rng.shuffle(bins)
    return bins


def random_bins(rng, low, high, zero_share):
    return [[random_power(rng, low, high, zero_share) for _ in range(4)] for _ in range(BINS)]


def random_leak(rng):
    pick = rng.random()
    if pick < 0.6:
        exponent = rng.randint(96, 126)
    elif pick < 0.8:
        exponent = rng.randint(0, 255)
    else:
        exponent = rng.choice([0, 1, 126, 127, 255])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def build_cases(rng):
    cases = []
    # Ordinary spectra with the tapers' own leakage
    cases.append(dict(leaks=SLEPIAN_LEAKS, sigma=power(30, 200), mode=0,
                      bins=random_bins(rng, 20, 44, 0.02)))
    # Special bins: zero first estimate, extremes, zero noise variance; the lambda of zero makes
    # D zero, so u squared leaves the exponent range and only the zero weight keeps it out
    cases.append(dict(leaks=[SLEPIAN_LEAKS[0], 0x3F800000, SLEPIAN_LEAKS[2], SLEPIAN_LEAKS[3]], sigma=0, mode=1,
                      bins=special_bins(rng)))
    # Tiny mu against a large noise variance, with unit spectra in part of the bins
    tiny = random_bins(rng, 10, 30, 0.0)
    for index in range(0, BINS, 3):
        tiny[index] = [power(16, 0)] * 4
    cases.append(dict(leaks=SLEPIAN_LEAKS, sigma=power(44, 0), mode=2, bins=tiny))
    # Every lambda zero, so every weight sum W is zero
    cases.append(dict(leaks=[0x3F800000, 0x7F800000, 0x7FC00000, 0x40000000], sigma=power(30, 0), mode=3,
                      bins=random_bins(rng, 1, 63, 0.05)))
    # Mu of zero and of one beside ordinary values
    cases.append(dict(leaks=[0x00000000, 0x80000000, 0x3F7FFFFF, SLEPIAN_LEAKS[3]], sigma=power(20, 1023), mode=1,
                      bins=special_bins(rng)))
    # Random leaks and full-range spectra
    cases.append(dict(leaks=[random_leak(rng) for _ in range(4)], sigma=random_power(rng, 1, 63, 0.0), mode=0,
                      bins=random_bins(rng, 1, 63, 0.05)))
    # LEAK of 0, 0.25, 0, 0.25 on the first frame of the workload
    cases.append(leakrange_case())
    # Mu of 0.25 on tapers 1 and 3 against a large noise variance. Where S_0 and S_2 are zero the
    # estimate shrinks about cubically per iteration, so weights fall below 2^-512 and are flushed.
    deep = random_bins(rng, 1, 63, 0.02)
    for index in range(0, BINS, 2):
        deep[index] = [0, power(rng.randint(1, 40), rng.randint(0, 1023)), 0,
                       power(rng.randint(1, 40), rng.randint(0, 1023))]
    cases.append(dict(leaks=[0x00000000, 0x3E800000, 0x00000000, 0x3E800000], sigma=power(50, 0), mode=1,
                      bins=deep))
    return cases


def leakrange_case():
    """The leakrange bench case, with the model's eigenspectra, noise variance and spectrum."""
    eigen = model.read_hex(os.path.join(LEAKRANGE, "eigen.hex"))
    sigma = model.read_hex(os.path.join(LEAKRANGE, "sigma.hex"))
    leaks = model.read_hex(os.path.join(LEAKRANGE, "leak.hex"))
    spectrum = model.read_hex(os.path.join(LEAKRANGE, "spectra.hex"))
    if eigen.size != 4 * BINS or sigma.size != 1 or leaks.size != 4 or spectrum.size != BINS:
        raise ValueError("%s: expected one frame of eigenspectra, noise variance, LEAK and spectrum" % LEAKRANGE)
    bins = eigen.reshape(4, BINS).T.tolist()
    return dict(leaks=[int(bits) for bits in leaks], sigma=int(sigma[0]), mode=0, bins=bins,
                expected=[int(value) for value in spectrum])


def case_words(case, buffer):
    eigen = np.array(case["bins"], dtype=np.int64).T
    words = [buffer, case["sigma"]] + list(case["leaks"]) + [case["mode"], 0]
    rams = model.eigen_memory(eigen)
    words += [int(word) for word in rams[0]] + [int(word) for word in rams[1]]
    limited = 0
    limit = model._limit

    # Count the results that the model flushes or saturates
    def counting_limit(m, e):
        nonlocal limited
        result = limit(m, e)
        limited += int(np.sum((result[0] != m) | (result[1] != e)))
        return result

    model._limit = counting_limit
    try:
        result = model.weight_frame(eigen, case["sigma"], case["leaks"])
    finally:
        model._limit = limit
    values = [int(value) for value in result["value"]]
    if "expected" in case and values != case["expected"]:
        bad = sum(1 for got, want in zip(values, case["expected"]) if got != want)
        raise ValueError("model gives %d of %d values unlike the case's spectrum" % (bad, BINS))
    words += case.get("expected", values)
    low, high = result["exponent_range"]
    print("case on buffer %d: exponents of intermediates from %d to %d, %d results flushed or saturated"
          % (buffer, low, high, limited))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cases = build_cases(rng)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    zeros = 0
    with open(args.out, "w") as handle:
        for index, case in enumerate(cases):
            words = case_words(case, index % 2)
            zeros += sum(1 for value in words[-BINS:] if value == 0)
            handle.write("".join("%08x\n" % word for word in words))
    print("weighting vectors: %d cases, %d zero results, in %s" % (len(cases), zeros, args.out))


if __name__ == "__main__":
    main()
