"""Telluride-MTSE test cases"""

import argparse
import os
import sys

# limit BLAS threads on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtse_model as model  # noqa: E402
import tapers  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

MINUS1_TAPER = 3
MINUS1_INDEX = 100
STRONG_BIN = 100.25
QUIET_BIN = 356
FULL_SCALE_BIN = 37


def quantize(values):
    """Round to integers (floor(x + 0.5)) and saturate to 16 bits."""
    return np.clip(np.floor(np.asarray(values) + 0.5), -32768, 32767).astype(np.int64)


def complex_noise(rng, count, rms):
    """Complex Gaussian noise whose rounded components have about the given rms."""
    spread = np.sqrt(max(rms * rms - 1.0 / 12.0, 0.0))
    return rng.normal(0.0, spread, count) + 1j * rng.normal(0.0, spread, count)


def tone(count, amplitude, cycles_per_frame, phase=0.0):
    """Complex tone at a frequency given in bins of the 512-point transform."""
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * cycles_per_frame * n / model.FRAME + phase))


def words_of(signal):
    return model.join_words(quantize(signal.real), quantize(signal.imag))


def standard_case(samples, note):
    return {"samples": samples, "taper": tapers.taper_words(),
            "leak": tapers.leak_bits(), "note": note}


def make_workload():
    rng = np.random.default_rng(1001)
    count = 1536
    signal = (tone(count, 4000.0, 60.3, 0.4)
              + tone(count, 300.0, 200.7, 1.1)
              + tone(count, 40.0, -150.2, 2.0)
              + complex_noise(rng, count, 8.0))
    return standard_case(words_of(signal), "three tones (4000, 300, 40 LSB) and 8 LSB rms noise")


def make_dc3():
    i = np.full(768, 3, dtype=np.int64)
    return standard_case(model.join_words(i, np.zeros_like(i)), "I = 3, Q = 0")


def make_noise(rms, seed):
    rng = np.random.default_rng(seed)
    return standard_case(words_of(complex_noise(rng, 768, rms)),
                         "complex Gaussian noise, %g LSB rms per component" % rms)


def make_zeros():
    return standard_case(np.zeros(768, dtype=np.int64), "all samples zero")


def make_step():
    rng = np.random.default_rng(2002)
    low = complex_noise(rng, 512, 2.0)
    high = complex_noise(rng, 512, 2000.0)
    return standard_case(words_of(np.concatenate([low, high])),
                         "2 LSB rms noise for samples 0 to 511, 2000 LSB rms from sample 512")


def clamp_sensitive(samples, taper, leak):
    """True when clamping the mirrored product to -32768 instead of -32767 changes the spectrum."""
    result = model.spectrum(samples, taper, leak)
    mirror = model.FRAME - 1 - MINUS1_INDEX
    yi, yq = (v.copy() for v in result["products"][MINUS1_TAPER])
    if yi[mirror] != -32767:
        return False
    yi[mirror] = -32768
    yq[mirror] = -32768
    (oi, oq), exponent, _ = model.fft_frame(model.load_points(yi, yq))
    eigen = result["eigen"].copy()
    eigen[MINUS1_TAPER] = model.power16(oi, oq, exponent)
    wrong = model.weight_frame(eigen, result["sigma"], leak)["value"]
    return not np.array_equal(wrong, result["spectrum"])


def make_minus1():
    rng = np.random.default_rng(3003)
    samples = words_of(complex_noise(rng, 512, 4.0))
    i, q = model.split_words(samples)
    mirror = model.FRAME - 1 - MINUS1_INDEX
    i[mirror] = -32768
    q[mirror] = -32768
    i[MINUS1_INDEX] = -32768
    coeff = tapers.quantize()
    coeff[MINUS1_TAPER, MINUS1_INDEX] = -32768
    taper = tapers.taper_words(coeff)
    leak = tapers.leak_bits()

    # pick the pass-1 partner of the mirrored sample so that the clamp value shows
    partner = mirror ^ model.HALF
    for value in range(1, 2000):
        i[partner] = value
        if clamp_sensitive(model.join_words(i, q), taper, leak):
            break
    else:
        raise RuntimeError("no partner sample makes the minus1 case sensitive to the clamp")
    return {"samples": model.join_words(i, q), "taper": taper, "leak": leak,
            "note": "taper %d stored 0x8000 at h = %d, sample -32768 at n = %d (I, Q) and "
                    "n = %d (I), I = %d at n = %d"
                    % (MINUS1_TAPER, MINUS1_INDEX, mirror, MINUS1_INDEX, value, partner)}


def make_strongtone():
    rng = np.random.default_rng(6006)
    signal = tone(768, 16384.0, STRONG_BIN, 0.3) + complex_noise(rng, 768, 32.0)
    return standard_case(words_of(signal),
                         "tone of 16384 LSB at bin %g (sigma^2 near 2^28) and 32 LSB rms noise"
                         % STRONG_BIN)


def make_short():
    rng = np.random.default_rng(4004)
    return standard_case(words_of(complex_noise(rng, 512, 8.0)), "8 LSB rms noise, one frame")


def make_leakrange():
    case = make_workload()
    case["samples"] = case["samples"][:model.FRAME]
    case["leak"] = [0x00000000, 0x3E800000, 0x00000000, 0x3E800000]
    case["note"] = ("first frame of the workload with mu = 0, 0.25, 0, 0.25, which decodes a zero "
                    "register (lambda = 1) beside large leakage")
    return case


def make_tiny():
    i = np.zeros(6 * model.HALF, dtype=np.int64)
    q = np.zeros_like(i)

    # place unit samples so that T = S0 + S1 is 1, 2, 3, 2 and 1 in frames 0 to 4
    i[230] = 1
    i[2 * model.HALF + 20] = -1
    q[2 * model.HALF + 20] = 1
    q[3 * model.HALF + 40] = -1
    i[4 * model.HALF + 150] = 1
    return standard_case(model.join_words(i, q),
                         "all zero but unit samples, so that T = 1, 2, 3, 2, 1 in frames 0 to 4")


def make_fullscale():
    n = np.arange(model.FRAME)
    signal = 32767.0 * np.exp(1j * (2 * np.pi * FULL_SCALE_BIN * n / model.FRAME + 0.2))
    i = np.concatenate([np.full(model.FRAME, -32768), quantize(signal.real)])
    q = np.concatenate([np.full(model.FRAME, -32768), quantize(signal.imag)])
    return standard_case(model.join_words(i, q),
                         "I = Q = -32768 for samples 0 to 511 (T = 2^40), then a full-scale tone "
                         "on bin %d" % FULL_SCALE_BIN)


def leak_signal():
    rng = np.random.default_rng(7007)
    return words_of(tone(model.FRAME, 1000.0, 80.4, 0.7) + complex_noise(rng, model.FRAME, 8.0))


def make_leakorder():
    return {"samples": leak_signal(), "taper": tapers.taper_words(),
            "leak": [0x3F000000, 0x3E800000, 0x3A83126F, 0x00000000],
            "note": "tone of 1000 LSB and 8 LSB rms noise with mu = 0.5, 0.25, 1e-3, 0, so that "
                    "later tapers carry the larger weights in noise bins"}


def make_leakcodes():
    return {"samples": leak_signal(), "taper": tapers.taper_words(),
            "leak": [0x3F800000, 0x7F800000, 0x2F000000, 0xB8D1B717],
            "note": "tone of 1000 LSB and 8 LSB rms noise with LEAK = 1.0, infinity, 2^-33 and "
                    "-1e-4 (mu = 1, 1, 2^-33 with lambda = 1, and 1e-4 with the sign ignored)"}


BUILDERS = {
    "workload": make_workload,
    "dc3": make_dc3,
    "noise1": lambda: make_noise(1.0, 5001),
    "noise2": lambda: make_noise(2.0, 5002),
    "noise4": lambda: make_noise(4.0, 5004),
    "zeros": make_zeros,
    "step": make_step,
    "minus1": make_minus1,
    "strongtone": make_strongtone,
    "short": make_short,
    "leakrange": make_leakrange,
    "tiny": make_tiny,
    "fullscale": make_fullscale,
    "leakorder": make_leakorder,
    "leakcodes": make_leakcodes,
}


def case_files(case):
    """Every file of a case (name -> (values, hex digits)) and the weighting's exponent range."""
    files = {
        "samples.hex": (case["samples"], 8),
        "taper.hex": (case["taper"], 8),
        "leak.hex": (case["leak"], 8),
    }
    results = model.run(case["samples"], case["taper"], case["leak"])
    files.update(model.expected_files(case["samples"], case["taper"], case["leak"], results))
    ranges = [r["weighting"]["exponent_range"] for r in results]
    low = min((r[0] for r in ranges), default=0)
    high = max((r[1] for r in ranges), default=0)
    return files, low, high


def quiet_bin_weights(case):
    """d_k of the last iteration at the quiet bin of frame 0, as floats."""
    result = model.spectrum(case["samples"][:model.FRAME], case["taper"], case["leak"])
    weights = result["weighting"]["weights"]
    return [float(np.sqrt(model.wf_value((w[0][QUIET_BIN], w[1][QUIET_BIN]))))
            for w in weights]


def step_sensitivity(case):
    """Bins of frame 0 that change when it is weighted with frame 1's noise variance."""
    results = model.run(case["samples"], case["taper"], case["leak"])
    wrong = model.weight_frame(results[0]["eigen"], results[1]["sigma"], case["leak"])["value"]
    return int(np.sum(wrong != results[0]["spectrum"]))


def rising_weights(case):
    """Additions W + w of the weighting in which w has the larger exponent and W is not zero."""
    result = model.spectrum(case["samples"][:model.FRAME], case["taper"], case["leak"])
    codes = np.asarray(result["eigen"])
    spectra = [model.wf_from_power16(codes[k]) for k in range(model.TAPERS)]
    var = model.wf_from_power16(np.full(codes.shape[1], int(result["sigma"]), dtype=np.int64))
    decoded = [model.leak_decode(b) for b in case["leak"]]
    estimate = model.wf_half(model.wf_add(spectra[0], spectra[1]))
    count = 0
    for _ in range(model.ITERATIONS):
        total_w = (0, 0)
        total_n = (0, 0)
        for k, (mu, lam) in enumerate(decoded):
            d = model.wf_add(model.wf_mul(lam, estimate), model.wf_mul(mu, var))
            u = model.wf_mul(estimate, model.wf_recip(d))
            w = model.wf_mul(lam, model.wf_mul(u, u))
            count += int(np.sum((np.asarray(total_w[0]) != 0) & (w[0] != 0) & (w[1] > total_w[1])))
            total_w = model.wf_add(total_w, w)
            total_n = model.wf_add(total_n, model.wf_mul(w, spectra[k]))
        scaled = model.wf_mul(total_n, model.wf_recip(total_w))
        zero = total_w[0] == 0
        estimate = (np.where(zero, 0, scaled[0]), np.where(zero, 0, scaled[1]))
    if not np.array_equal(model.wf_to_ieee(estimate), result["spectrum"]):
        raise RuntimeError("the weighting replay differs from the model")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare the files on disk instead of writing them")
    parser.add_argument("--out", default=CASES, help="cases folder (default tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to build (default all)")
    args = parser.parse_args()

    names = args.names or list(BUILDERS)
    unknown = [n for n in names if n not in BUILDERS]
    if unknown:
        print("unknown case(s): %s" % ", ".join(unknown))
        return 2

    failures = 0
    for name in names:
        case = BUILDERS[name]()
        folder = os.path.join(args.out, name)
        files, low, high = case_files(case)
        frames = files["count.hex"][0][1]
        print("%-10s %5d samples, %d frame(s): %s"
              % (name, len(case["samples"]), frames, case["note"]))

        # show where the weighting reaches the ends of the exponent range
        if low <= model.EXPONENT_MIN or high >= model.EXPONENT_MAX:
            print("  working-float exponent reaches the range limit (%d to %d)" % (low, high))

        # compare or write each file
        if not args.check:
            os.makedirs(folder, exist_ok=True)
        for file_name, (values, digits) in files.items():
            path = os.path.join(folder, file_name)
            if not args.check:
                model.write_hex(path, values, digits)
                continue
            if not os.path.exists(path):
                print("  FAIL %s missing" % path)
                failures += 1
                continue
            if not np.array_equal(model.read_hex(path), np.asarray(values, dtype=np.int64)):
                print("  FAIL %s differs" % path)
                failures += 1

        if name == "step":
            changed = step_sensitivity(case)
            print("  frame 0 with frame 1's noise variance changes %d bins" % changed)
            if changed == 0:
                failures += 1

        if name == "tiny":
            totals = [sum(model.frame_sums(f)) for f in model.cut_frames(case["samples"])]
            print("  T per frame: %s" % ", ".join(str(t) for t in totals))
            if not {1, 2, 3} <= set(totals):
                failures += 1

        if name == "fullscale":
            results = model.run(case["samples"], case["taper"], case["leak"])
            top = max(int(np.max(r["eigen"])) >> 10 for r in results)
            total = sum(results[0]["sums"])
            print("  frame 0: T = 2^%d, noise variance E = %d; largest eigenspectrum E = %d"
                  % (total.bit_length() - 1, results[0]["sigma"] >> 10, top))
            if total != 1 << 40:
                failures += 1

        if name in ("leakorder", "leakcodes"):
            print("  LEAK decodes to lambda = %s" % ", ".join(
                "%.6g" % model.wf_value(model.leak_decode(b)[1]) for b in case["leak"]))
            rising = rising_weights(case)
            print("  %d weight sums add a weight of larger exponent" % rising)
            if name == "leakorder" and rising == 0:
                failures += 1

        if name == "strongtone":
            d = quiet_bin_weights(case)
            print("  quiet bin %d, frame 0: d_k = %s" % (QUIET_BIN, ", ".join("%.4f" % v for v in d)))

    if args.check:
        print("%s: %d problem(s)" % ("FAIL" if failures else "PASS", failures))
    elif failures:
        print("FAIL: %d problem(s)" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
