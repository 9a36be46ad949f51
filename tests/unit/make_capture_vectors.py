#!/usr/bin/env python3
"""Capture stimulus and expected frames from the specification's rules."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
try:
    import mtse_model
except ImportError:
    mtse_model = None

BUFFER = 768


def power_format(value, shift):
    """Convert a non-negative integer scaled by 2^shift to the 16-bit power format."""
    if value == 0:
        return 0
    msb = value.bit_length() - 1
    exponent = msb + shift + 16
    if exponent > 63:
        return (63 << 10) | 1023
    if exponent < 1:
        return 0
    if msb >= 10:
        fraction = (value >> (msb - 10)) & 0x3FF
    else:
        fraction = (value << (10 - msb)) & 0x3FF
    return (exponent << 10) | fraction


def draw_sample(rng, style):
    if style == "full":
        return rng.randint(-32768, 32767)
    if style == "extreme":
        return rng.choice([-32768, 32767, -32767, 0, 1, -1])
    if style == "small":
        return rng.randint(-4, 4)
    if style == "zero":
        return 0
    if style == "sparse":
        return rng.choice([-1, 1]) if rng.random() < 0.02 else 0
    return rng.randint(-300, 300)


def make_case(name, seed, runs):
    """runs: list of (sample count, spacing range, style) for consecutive runs."""
    rng = random.Random(seed)
    stimulus = []
    expected = []
    for run_index, (count, spacing, style) in enumerate(runs):
        samples = []
        for sample in range(count):
            gap = rng.randint(spacing[0], spacing[1])
            first = 1 if sample == 0 else 0
            i_value = draw_sample(rng, style)
            q_value = draw_sample(rng, style)
            samples.append((i_value, q_value))
            stimulus.append((first, gap, i_value & 0xFFFF, q_value & 0xFFFF))
        halves = count // 256
        for frame in range(halves - 1):
            total = 0
            frame_samples = samples[256 * frame:256 * frame + 512]
            for i_value, q_value in frame_samples:
                total += i_value * i_value + q_value * q_value
            sigma = power_format(total, -9)
            if mtse_model is not None:
                model_sigma = mtse_model.sigma16([s[0] for s in frame_samples],
                                                 [s[1] for s in frame_samples])
                if model_sigma != sigma:
                    sys.exit(f"{name}: frame {frame} sigma {sigma:04x}, model {model_sigma:04x}")
            expected.append((256 * (frame % 3), sigma))
    return stimulus, expected


CASES = {
    "paced": (1, [(1300, (60, 60), "full")]),
    "burst": (2, [(1800, (1, 1), "extreme"), (900, (1, 3), "full")]),
    "mixed": (3, [(600, (2, 9), "small"), (1100, (1, 12), "medium"),
                  (780, (1, 2), "sparse"), (520, (1, 2), "zero")]),
}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, (seed, runs) in CASES.items():
        stimulus, expected = make_case(name, seed, runs)
        with open(out / f"capture_{name}_stimulus.hex", "w") as handle:
            for first, gap, i_value, q_value in stimulus:
                handle.write(f"{first:01x}{gap:02x}{q_value:04x}{i_value:04x}\n")
        with open(out / f"capture_{name}_expected.hex", "w") as handle:
            for base, sigma in expected:
                handle.write(f"{base:03x}{sigma:04x}\n")
        with open(out / f"capture_{name}_counts.txt", "w") as handle:
            handle.write(f"{len(stimulus)} {len(expected)}\n")
        checked = "checked against the model" if mtse_model is not None else "model not found"
        print(f"capture reference {name}: {len(stimulus)} samples, {len(expected)} frames, {checked}")


if __name__ == "__main__":
    main()
