"""Telluride-MTSE model accuracy"""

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

# dB below the frame's peak of the bins that are counted, and an absolute floor in LSB^2
FLOORS_BELOW_PEAK_DB = (40.0, 80.0)
FLOOR_LSB2 = 1.0
DC3_BIN0 = 2267.0
DC3_TOLERANCE_DB = 1.0

# The rounding of the taper product adds about 512 * 2 / (12 * 64) = 1.3 LSB^2 to every bin,
# so 1 LSB rms noise (2 LSB^2) reads about 1.5 dB high and gets a wider limit.
NOISE_CASES = (("noise1", 1.0, 2.0), ("noise2", 2.0, 1.0), ("noise4", 4.0, 1.0))


def ieee_values(words):
    return np.asarray(words, dtype=np.int64).astype(np.uint32).view(np.float32).astype(np.float64)


def exact_estimate(frame, taper_set, mu):
    """Double-precision adaptive multitaper estimate of one frame, in LSB^2."""
    i, q = model.split_words(frame)
    x = i.astype(np.float64) + 1j * q.astype(np.float64)
    spectra = np.abs(np.fft.fft(taper_set * x[None, :], axis=1)) ** 2
    variance = np.mean(np.abs(x) ** 2)
    lam = 1.0 - mu
    estimate = 0.5 * (spectra[0] + spectra[1])
    for _ in range(model.ITERATIONS):
        denominator = lam[:, None] * estimate[None, :] + mu[:, None] * variance
        safe = np.where(denominator > 0, denominator, 1.0)
        d = np.where(denominator > 0, np.sqrt(lam)[:, None] * estimate[None, :] / safe, 0.0)
        w = d * d
        total = w.sum(axis=0)
        safe = np.where(total > 0, total, 1.0)
        estimate = np.where(total > 0, (w * spectra).sum(axis=0) / safe, 0.0)
    return estimate, spectra, variance


def load_case(folder):
    read = lambda name: model.read_hex(os.path.join(folder, name))  # noqa: E731
    case = {name: read(name + ".hex")
            for name in ("samples", "taper", "leak", "spectra", "eigen", "sigma", "count")}
    frames = int(case["count"][1])
    if case["spectra"].size != frames * model.FRAME:
        raise ValueError("%s: spectra.hex does not hold %d frames" % (folder, frames))
    return case


def case_tapers(case):
    """Float64 tapers for a case: the Slepian tapers, or the stored words where they differ."""
    if np.array_equal(case["taper"], tapers.taper_words()):
        return tapers.slepian(), "Slepian"
    coeff = model.taper_coefficients(case["taper"]).astype(np.float64)
    n = np.arange(model.FRAME)
    h = model.stored_index(n)
    full = np.array([coeff[k][h] * np.where((k % 2 == 1) & (n >= model.HALF), -1.0, 1.0)
                     for k in range(model.TAPERS)])
    return full / (tapers.STORED_GAIN * 32768.0), "stored"


def compare(name, folder):
    """Error statistics of one case; returns a dict of figures."""
    case = load_case(folder)
    taper_set, taper_kind = case_tapers(case)
    mu = np.array(case["leak"], dtype=np.int64).astype(np.uint32).view(np.float32)
    mu = mu.astype(np.float64)
    frames = model.cut_frames(case["samples"])
    results = []
    for n, frame in enumerate(frames):
        exact, spectra, variance = exact_estimate(frame, taper_set, mu)
        got = ieee_values(case["spectra"][n * model.FRAME:(n + 1) * model.FRAME])
        results.append((exact, got, spectra, variance))

    figures = []
    for below in FLOORS_BELOW_PEAK_DB:
        errors, counted, zeros = [], 0, 0
        for exact, got, _, _ in results:
            floor = max(exact.max() * 10 ** (-below / 10), FLOOR_LSB2)
            keep = exact >= floor
            counted += int(keep.sum())
            zeros += int(np.sum(got[keep] == 0))
            live = keep & (got > 0)
            errors.append(10 * np.log10(got[live] / exact[live]))
        err = np.concatenate(errors)
        if err.size:
            figures.append((counted, zeros, float(np.median(np.abs(err))),
                            float(np.max(np.abs(err)))))
        else:
            figures.append((counted, zeros, 0.0, 0.0))
    return {"frames": len(frames), "tapers": taper_kind, "figures": figures,
            "results": results, "case": case}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default=CASES, help="cases folder (default tests/cases)")
    args = parser.parse_args()

    names = sorted(d for d in os.listdir(args.cases)
                   if os.path.isdir(os.path.join(args.cases, d)))
    if not names:
        print("FAIL: no cases in %s" % args.cases)
        return 1

    # per-case error statistics
    print("error of the model against double precision, in dB, over the bins whose exact")
    print("estimate is at least %g LSB^2 and within the given dB of its frame's peak"
          % FLOOR_LSB2)
    header = "%-10s %6s %8s" % ("", "", "")
    columns = "%-10s %6s %8s" % ("case", "frames", "tapers")
    for below in FLOORS_BELOW_PEAK_DB:
        header += " | %-28s" % ("within %.0f dB of the peak" % below)
        columns += " | %5s %5s %8s %8s" % ("bins", "zeros", "median", "worst")
    print(header)
    print(columns)
    stats = {}
    for name in names:
        s = compare(name, os.path.join(args.cases, name))
        stats[name] = s
        line = "%-10s %6d %8s" % (name, s["frames"], s["tapers"])
        for counted, zeros, median, worst in s["figures"]:
            line += " | %5d %5d %8.3f %8.3f" % (counted, zeros, median, worst)
        print(line)

    failures = []

    # R1: 3-LSB DC keeps a non-zero bin 0
    if any(n not in stats for n in ("dc3", "noise1", "noise2", "noise4")):
        print("FAIL: cases dc3, noise1, noise2 and noise4 are needed")
        return 1
    dc3 = stats["dc3"]
    eigen0 = model.power16_value(dc3["case"]["eigen"][0])
    exact, got, spectra, _ = dc3["results"][0]
    print("dc3: S_0 bin 0 %.1f LSB^2 (double precision %.1f, design review %.0f), "
          "output bin 0 %.1f (double precision %.1f)"
          % (eigen0, spectra[0][0], DC3_BIN0, got[0], exact[0]))
    if not (got[0] > 0 and abs(10 * np.log10(eigen0 / DC3_BIN0)) < DC3_TOLERANCE_DB):
        failures.append("dc3 bin 0")

    # R1: noise level of 1, 2 and 4 LSB rms
    for name, rms, limit in NOISE_CASES:
        s = stats[name]
        level = np.mean([r[1].mean() for r in s["results"]])
        variance = np.mean([r[3] for r in s["results"]])
        offset = 10 * np.log10(level / variance)
        print("%s: mean spectrum %.3f LSB^2, exact noise variance %.3f (nominal %.1f), "
              "%+.2f dB (limit %.1f dB)"
              % (name, level, variance, 2 * rms * rms, offset, limit))
        if abs(offset) > limit:
            failures.append(name)

    if failures:
        print("FAIL: %s" % ", ".join(failures))
        return 1
    print("PASS: accuracy of %d cases reported, R1 checks met" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
