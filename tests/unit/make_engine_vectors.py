#!/usr/bin/env python3
"""Vectors for the taper, FFT and power unit testbenches, from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import mtse_model as model  # noqa: E402
import tapers  # noqa: E402

FULL = 32767
EDGES = [-32768, -16385, -16384, -8193, -8192, 8191, 8192, 16383, 16384, 32767]


def word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(value) & mask:0{digits}x}\n" for value in values))


def pairs(rng, count, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


# FFT frames, in load order

def fft_frames(rng, count):
    fixed = [
        ("zero", [(0, 0)] * 512),
        ("dc full scale negative", [(-32768, -32768)] * 512),
        ("dc full scale positive", [(FULL, FULL)] * 512),
        ("nyquist full scale", [(FULL, -32768) if n % 2 else (-32768, FULL) for n in range(512)]),
        ("impulse", [(FULL, -32768) if n == 0 else (0, 0) for n in range(512)]),
        ("tiny", pairs(rng, 512, -1, 1)),
        ("one lsb", [(1, 0) if n == 37 else (0, 0) for n in range(512)]),
        ("quarter edges", [(rng.choice(EDGES[3:7]), rng.choice(EDGES[3:7])) for _ in range(512)]),
        ("half edges", [(rng.choice(EDGES[1:9]), rng.choice(EDGES[1:9])) for _ in range(512)]),
        ("just inside quarter", [(rng.choice([-8192, 8191]), rng.choice([-8192, 8191])) for _ in range(512)]),
        ("just inside half", [(rng.choice([-16384, 16383]), rng.choice([-16384, 16383])) for _ in range(512)]),
    ]
    for name, samples in fixed[:count]:
        yield name, samples
    for index in range(count - len(fixed)):
        kind = index % 4
        if kind == 0:
            bits = rng.randint(1, 16)
            low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
            yield f"uniform {bits} bits", pairs(rng, 512, low, high)
        elif kind == 1:
            tone = rng.uniform(0, 512)
            amplitude = rng.choice([3, 100, 8000, 20000, FULL])
            phase = rng.uniform(0, 2 * math.pi)
            yield f"tone {tone:.1f} amplitude {amplitude}", [
                (round(amplitude * math.cos(2 * math.pi * tone * n / 512 + phase)),
                 round(amplitude * math.sin(2 * math.pi * tone * n / 512 + phase))) for n in range(512)]
        elif kind == 2:
            yield "full scale random", pairs(rng, 512, -32768, FULL)
        else:
            yield "edges random", [(rng.choice(EDGES), rng.choice(EDGES)) for _ in range(512)]


def make_fft(out, frames, seed):
    rng = random.Random(seed)
    loads, bins, exponents = [], [], []
    for number, (name, samples) in enumerate(fft_frames(rng, frames)):
        load_i = np.array([i for i, _ in samples], dtype=np.int64)
        load_q = np.array([q for _, q in samples], dtype=np.int64)
        (out_i, out_q), exponent, shifts = model.fft_frame(model.load_points(load_i, load_q))
        loads += [word(i, q) for i, q in samples]
        bins += list(model.join_words(out_i, out_q))
        exponents.append(exponent)
        print(f"fft frame {number}: {name}, shifts {shifts}, block exponent {exponent}")
    write_hex(out / "fft_load.hex", loads, 8)
    write_hex(out / "fft_bins.hex", bins, 8)
    write_hex(out / "fft_exponent.hex", exponents, 2)
    write_hex(out / "fft_frames.hex", [frames], 4)


# Taper multiply cases

def random_taper_memory(rng):
    """Random coefficients with -1.0, 1.0 - 2^-15, 0 and -2^-15 at known places."""
    words = [rng.randint(0, 0xFFFFFFFF) for _ in range(512)]
    for address in (5, 200, 256 + 9, 256 + 255):
        words[address] = 0x80008000
    words[0] = 0x7FFF8000
    words[1] = 0x00000000
    words[2] = 0xFFFF0001
    words[256] = 0x80007FFF
    return words


def make_taper(out, cases, seed):
    rng = random.Random(seed)
    slepian = [int(value) for value in tapers.taper_words()]
    memories, setups, captures, expected = [], [], [], []
    kinds = ["random", "full scale negative", "full scale positive", "tiny"]
    for case in range(cases):
        k = case % 4
        base = 256 * ((case // 4) % 3)
        kind = kinds[(case // 12) % 4]
        memory = slepian if (case // 4) % 2 else random_taper_memory(rng)
        if kind == "random":
            buffer = pairs(rng, 768, -32768, FULL)
        elif kind == "full scale negative":
            buffer = [(-32768, -32768)] * 768
        elif kind == "full scale positive":
            buffer = [(FULL, -32768)] * 768
        else:
            buffer = pairs(rng, 768, -6, 6)
        coefficients = model.taper_coefficients(memory)
        frame = [buffer[(base + n) % 768] for n in range(512)]
        product_i, product_q = model.taper_frame(np.array([i for i, _ in frame]),
                                                 np.array([q for _, q in frame]), coefficients, k)
        memories += memory
        setups += [k, base]
        captures += [word(i, q) for i, q in buffer]
        expected += list(model.join_words(product_i, product_q))
        source = "Slepian" if memory is slepian else "random"
        print(f"taper case {case}: taper {k}, frame base {base}, {kind} samples, {source} tapers")
    write_hex(out / "taper_memory.hex", memories, 8)
    write_hex(out / "taper_setup.hex", setups, 4)
    write_hex(out / "taper_capture.hex", captures, 8)
    write_hex(out / "taper_expected.hex", expected, 8)
    write_hex(out / "taper_cases.hex", [cases], 4)


# Power cases

def make_power(out, cases, seed):
    rng = random.Random(seed)
    exponents = list(range(-3, 16)) + [-32, -20, -12, -11, -10, 20, 31]
    setups, data, expected = [], [], []
    for case in range(cases):
        k = case % 4
        buffer = (case // 4) % 2
        exponent = exponents[case % len(exponents)]
        kind = case % 5
        bins = []
        for _ in range(512):
            if kind == 0:
                bins.append((rng.randint(-32768, FULL), rng.randint(-32768, FULL)))
            elif kind == 1:
                limit = (1 << rng.randint(0, 16)) >> 1
                bins.append((rng.randint(-limit, max(limit - 1, 0)), rng.randint(-limit, max(limit - 1, 0))))
            elif kind == 2:
                bins.append((rng.choice([-32768, FULL, 0, 1, -1]), rng.choice([-32768, FULL, 0, 1, -1])))
            elif kind == 3:
                bins.append((rng.randint(-3, 3), rng.randint(-3, 3)))
            else:
                bins.append((0, 0) if rng.random() < 0.5 else (rng.randint(-32768, FULL), 0))
        values = model.power16(np.array([i for i, _ in bins]), np.array([q for _, q in bins]), exponent)
        setups += [k, buffer, exponent]
        data += [word(i, q) for i, q in bins]
        expected += list(values)
        print(f"power case {case}: taper {k}, buffer {buffer}, block exponent {exponent}")
    write_hex(out / "power_setup.hex", setups, 2)
    write_hex(out / "power_data.hex", data, 8)
    write_hex(out / "power_expected.hex", expected, 4)
    write_hex(out / "power_cases.hex", [cases], 4)


# Taper, FFT and power in a chain

def chain_frames(rng, count):
    """Yield (name, 768-sample buffer) with the kinds of input the design review names."""
    fixed = [
        ("dc 3 lsb", [(3, 3)] * 768),
        ("zero", [(0, 0)] * 768),
        ("full scale negative", [(-32768, -32768)] * 768),
    ]
    for name, buffer in fixed[:count]:
        yield name, buffer
    for index in range(count - len(fixed)):
        kind = index % 3
        if kind == 0:
            rms = rng.choice([1, 2, 4, 100, 3000])
            yield f"noise {rms} lsb rms", [
                tuple(max(-32768, min(FULL, math.floor(rng.gauss(0, rms) + 0.5))) for _ in range(2))
                for _ in range(768)]
        elif kind == 1:
            tone = rng.uniform(0, 512)
            amplitude = rng.choice([5, 1000, FULL])
            yield f"tone {tone:.2f} amplitude {amplitude}", [
                (math.floor(amplitude * math.cos(2 * math.pi * tone * n / 512) + 0.5),
                 math.floor(amplitude * math.sin(2 * math.pi * tone * n / 512) + 0.5)) for n in range(768)]
        else:
            yield "full scale random", pairs(rng, 768, -32768, FULL)


def make_chain(out, frames, seed):
    rng = random.Random(seed)
    slepian = [int(value) for value in tapers.taper_words()]
    leak = [int(value) for value in tapers.leak_bits()]
    setups, captures, memories, eigens = [], [], [], []
    for number, (name, buffer) in enumerate(chain_frames(rng, frames)):
        base = 256 * (number % 3)
        half = number % 2
        memory = slepian if number % 4 != 3 else random_taper_memory(rng)
        frame = [word(*buffer[(base + n) % 768]) for n in range(512)]
        result = model.spectrum(np.array(frame), np.array(memory), np.array(leak))
        rams = model.eigen_memory(result["eigen"])
        setups += [base, half]
        captures += [word(i, q) for i, q in buffer]
        memories += memory
        eigens += list(rams[0]) + list(rams[1])
        print(f"chain frame {number}: {name}, frame base {base}, buffer {half}, "
              f"block exponents {result['exponent']}")
    write_hex(out / "chain_setup.hex", setups, 4)
    write_hex(out / "chain_capture.hex", captures, 8)
    write_hex(out / "chain_taper.hex", memories, 8)
    write_hex(out / "chain_eigen.hex", eigens, 8)
    write_hex(out / "chain_frames.hex", [frames], 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["fft", "taper", "power", "chain"])
    parser.add_argument("out", type=Path)
    parser.add_argument("--count", type=int, default=40, help="frames or cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.unit == "fft":
        make_fft(args.out, args.count, args.seed)
    elif args.unit == "taper":
        make_taper(args.out, args.count, args.seed)
    elif args.unit == "power":
        make_power(args.out, args.count, args.seed)
    else:
        make_chain(args.out, args.count, args.seed)


if __name__ == "__main__":
    main()
