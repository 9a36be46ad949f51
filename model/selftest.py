"""Telluride-MTSE model self-test"""

import argparse
import math
import os
import sys
from fractions import Fraction

# limit BLAS threads on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtse_model as model  # noqa: E402
import tapers  # noqa: E402

failures = []


def check(name, ok, detail=""):
    print("%-4s %s%s" % ("ok" if ok else "FAIL", name, (": " + detail) if detail else ""))
    if not ok:
        failures.append(name)


# Scalar reference

def ref_taper(x, c, k, n):
    p = (-1 if (k % 2 and n >= 256) else 1) * x * c
    return max(-32767, min(32767, (p + (1 << 14)) >> 15))


def ref_twiddle(k):
    table = [math.floor(32767 * math.cos(2 * math.pi * j / 512) + 0.5) for j in range(129)]
    if k <= 128:
        return table[k], table[128 - k]
    return -table[256 - k], table[k - 128]


def ref_fft(points):
    re = [int(v) for v in points[0]]
    im = [int(v) for v in points[1]]
    exponent = -3
    for q in range(1, 10):
        values = re + im
        if min(values) >= -8192 and max(values) <= 8191:
            d = 0
        elif min(values) >= -16384 and max(values) <= 16383:
            d = 1
        else:
            d = 2
        exponent += d
        half = 1 << (q - 1)
        for i in range(256):
            j = i % half
            a = (i // half) * (1 << q) + j
            b = a + half
            c, s = ref_twiddle(j << (9 - q))
            tr = re[b] * c + im[b] * s
            ti = im[b] * c - re[b] * s
            bias = 1 << (14 + d)
            ar, ai = re[a] << 15, im[a] << 15
            re[a], im[a] = (ar + tr + bias) >> (15 + d), (ai + ti + bias) >> (15 + d)
            re[b], im[b] = (ar - tr + bias) >> (15 + d), (ai - ti + bias) >> (15 + d)
    return re, im, exponent


def ref_power(p, t):
    if p == 0:
        return 0
    m = p.bit_length() - 1
    e = m + t + 16
    if e > 63:
        return 0xFFFF
    if e < 1:
        return 0
    frac = (p >> (m - 10)) if m >= 10 else (p << (10 - m))
    return (e << 10) | (frac & 1023)


def ref_mul(a, b):
    if a[0] == 0 or b[0] == 0:
        return (0, 0)
    p = a[0] * b[0]
    if p >= 1 << 31:
        return (p >> 16, a[1] + b[1] + 1)
    return (p >> 15, a[1] + b[1])


def ref_add(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    x, y = (a, b) if a[1] >= b[1] else (b, a)
    g = x[1] - y[1]
    s = x[0] + (y[0] >> g if g < 16 else 0)
    return (s >> 1, x[1] + 1) if s >= 1 << 16 else (s, x[1])


def ref_recip(a):
    if a[0] == 0:
        return (65535, 255)
    if a[0] == 1 << 15:
        return (1 << 15, -a[1])
    return ((1 << 31) // a[0], -a[1] - 1)


def ref_from_power(code):
    big_e = code >> 10
    return (0, 0) if big_e == 0 else (((code & 1023) + 1024) * 32, big_e - 16)


def ref_weight(s16, sigma, leaks):
    spectra = [ref_from_power(int(v)) for v in s16]
    var = ref_from_power(int(sigma))
    decoded = [model.leak_decode(b) for b in leaks]
    estimate = ref_add(spectra[0], spectra[1])
    if estimate[0]:
        estimate = (estimate[0], estimate[1] - 1)
    for _ in range(4):
        total_w, total_n = (0, 0), (0, 0)
        for k in range(4):
            mu, lam = decoded[k]
            d = ref_add(ref_mul(lam, estimate), ref_mul(mu, var))
            u = ref_mul(estimate, ref_recip(d))
            w = ref_mul(lam, ref_mul(u, u))
            total_w = ref_add(total_w, w)
            total_n = ref_add(total_n, ref_mul(w, spectra[k]))
        estimate = (0, 0) if total_w[0] == 0 else ref_mul(total_n, ref_recip(total_w))
    m, e = estimate
    if m == 0 or e + 127 <= 0:
        return 0
    if e + 127 >= 255:
        return 0x7F7FFFFF
    return ((e + 127) << 23) | ((m & 0x7FFF) << 8)


def exact(value):
    m, e = value
    return Fraction(m) * Fraction(2) ** (e - 15)


def truncate(x):
    """Working float of a positive rational, truncated to a 16-bit significand."""
    e = x.numerator.bit_length() - x.denominator.bit_length()
    while Fraction(2) ** e > x:
        e -= 1
    while Fraction(2) ** (e + 1) <= x:
        e += 1
    return (math.floor(x / Fraction(2) ** (e - 15)), e)


# Checks

def check_twiddles():
    c = model.twiddle_table()
    exact_c = 32767 * np.cos(2 * np.pi * np.arange(129) / 512)
    tie = np.min(np.abs(np.abs(exact_c - np.floor(exact_c)) - 0.5))
    check("twiddle table within 0.5 of 32767 cos and clear of ties",
          np.all(np.abs(c - exact_c) <= 0.5) and tie > 1e-6, "closest tie %.2e" % tie)
    good = all(model.twiddle(k) == ref_twiddle(k) for k in range(256))
    check("twiddle pairs for k = 0 to 255", good)


def check_taper_multiply(rng):
    x = np.concatenate([rng.integers(-32768, 32768, 3000), [-32768, 32767, -32768, -1, 0]])
    c = np.concatenate([rng.integers(-32768, 32768, 3000), [-32768, -32768, 32767, -32768, 5]])
    n = np.concatenate([rng.integers(0, 512, 3000), [411, 100, 300, 511, 7]])
    good = True
    for k in range(4):
        yi, yq = model.taper_multiply((x, -x), c, k, n)
        want_i = [ref_taper(int(a), int(b), k, int(m)) for a, b, m in zip(x, c, n)]
        want_q = [ref_taper(-int(a), int(b), k, int(m)) for a, b, m in zip(x, c, n)]
        good &= list(yi) == want_i and list(yq) == want_q
    check("taper multiply against scalar code (3,005 x 4 tapers)", good)
    corner = (model.taper_multiply((-32768, 0), -32768, 3, 411)[0],
              model.taper_multiply((-32768, 0), -32768, 3, 100)[0],
              model.taper_multiply((-32768, 0), -32768, 2, 411)[0])
    check("taper multiply saturates the -1.0 mirror symmetrically", corner == (-32767, 32767, 32767),
          "got %s" % (corner,))


def fft_signals(rng):
    n = np.arange(512)
    tone = 9000 * np.exp(2j * np.pi * 37.3 * n / 512) + 200 * np.exp(-2j * np.pi * 120 * n / 512)
    full = rng.integers(-32767, 32768, 512) + 1j * rng.integers(-32767, 32768, 512)
    small = rng.integers(-3, 4, 512) + 1j * rng.integers(-3, 4, 512)
    edge = np.where(n % 2, 32767, -32767) * (1 + 1j)
    return {"tone": tone, "full scale": full, "small": small, "alternating": edge}


def fft_bound(history, shifts, first):
    """Max-norm error bound of the fixed-point FFT against the exact DFT, in output units."""
    k = np.arange(256)
    c, s = model.twiddle(k)
    delta = np.max(np.abs((c - 1j * s) / 32768.0 - np.exp(-2j * np.pi * k / 512)))
    error = 0.0
    inputs = [first] + history[:-1]
    for (pi, pq), d in zip(inputs, shifts):
        peak = np.max(np.abs(pi + 1j * pq))
        error = (error * (2 + delta) + peak * delta) / 2 ** d + np.sqrt(0.5)
    return error


def check_fft(rng):
    for name, signal in fft_signals(rng).items():
        yi = np.clip(np.round(signal.real), -32767, 32767).astype(np.int64)
        yq = np.clip(np.round(signal.imag), -32767, 32767).astype(np.int64)
        points = model.load_points(yi, yq)
        (oi, oq), exponent, shifts, history = model.fft_frame(points, trace=True)
        ri, rq, rexp = ref_fft(points)
        check("FFT %s against scalar code" % name,
              list(oi) == ri and list(oq) == rq and exponent == rexp,
              "e_b %d, shifts %s" % (exponent, "".join(map(str, shifts))))
        scale = 2.0 ** (exponent + 3)
        reference = np.fft.fft(yi + 1j * yq) / scale
        error = np.max(np.abs(oi + 1j * oq - reference))
        bound = fft_bound(history, shifts, points)
        check("FFT %s against numpy within the rounding bound" % name, error <= bound,
              "max error %.2f, bound %.2f output LSB" % (error, bound))
        peak = max(np.max(np.abs(h)) for pair in history for h in pair)
        check("FFT %s keeps every result within 19,780" % name, peak <= 19780, "peak %d" % peak)


def check_power(rng):
    values = np.concatenate([rng.integers(0, 1 << 41, 2000), rng.integers(0, 4096, 500),
                             [0, 1, 1023, 1024, 2047, 1 << 40, (1 << 41) - 1]])
    good = True
    for t in (-9, -6, 0, 7, 30):
        codes = model.to_power16(values, t)
        good &= all(int(a) == ref_power(int(p), t) for a, p in zip(codes, values))
        for code, p in zip(codes, values):
            x = Fraction(int(p)) * Fraction(2) ** t
            if code == 0 or code == 0xFFFF:
                continue
            v = exact(ref_from_power(int(code)))
            good &= v <= x < v + Fraction(2) ** ((int(code) >> 10) - 26)
    check("power format conversion truncates exactly (2,507 values x 5 scales)", good)
    i = rng.integers(-19780, 19781, 1000)
    q = rng.integers(-19780, 19781, 1000)
    good = list(model.power16(i, q, 4)) == [ref_power(int(a * a + b * b), 8) for a, b in zip(i, q)]
    check("eigenspectrum value with t = 2 e_b", good)
    frame_i = rng.integers(-32768, 32768, 512)
    frame_q = rng.integers(-32768, 32768, 512)
    total = int(np.sum(frame_i * frame_i + frame_q * frame_q))
    check("noise variance with t = -9", model.sigma16(frame_i, frame_q) == ref_power(total, -9))


def random_wf(rng, count, low=-40, high=40, zeros=0.05):
    m = rng.integers(1 << 15, 1 << 16, count)
    e = rng.integers(low, high, count)
    zero = rng.random(count) < zeros
    m[zero] = 0
    e[zero] = 0
    m[:4] = [1 << 15, 65535, 1 << 15, 0]
    return m, e


def check_working_float(rng):
    count = 4000
    a = random_wf(rng, count)
    b = random_wf(rng, count)
    b[1][:count // 2] = a[1][:count // 2] + rng.integers(-17, 18, count // 2)
    pairs = [((int(a[0][i]), int(a[1][i])), (int(b[0][i]), int(b[1][i]))) for i in range(count)]

    def run(op, ref):
        got = op(a, b)
        return all((int(got[0][i]), int(got[1][i])) == ref(x, y) for i, (x, y) in enumerate(pairs))

    check("mul against scalar code", run(model.wf_mul, ref_mul))
    check("add against scalar code", run(model.wf_add, ref_add))
    got = model.wf_recip(a)
    good = all((int(got[0][i]), int(got[1][i])) == ref_recip(x) for i, (x, _) in enumerate(pairs))
    check("recip against scalar code", good)

    mul_ok = add_ok = recip_ok = half_ok = True
    for x, y in pairs:
        if x[0] and y[0]:
            mul_ok &= model.wf_mul(x, y) == truncate(exact(x) * exact(y))
            s = model.wf_add(x, y)
            ulp = Fraction(2) ** (s[1] - 15)
            add_ok &= exact(s) <= exact(x) + exact(y) < exact(s) + 2 * ulp
            if x[1] == y[1]:
                add_ok &= s == truncate(exact(x) + exact(y))
            recip_ok &= model.wf_recip(x) == truncate(1 / exact(x))
            half_ok &= exact(model.wf_half(x)) == exact(x) / 2
        else:
            mul_ok &= model.wf_mul(x, y) == (0, 0)
            add_ok &= model.wf_add(x, y) == (y if x[0] == 0 else x)
    check("mul is the truncated exact product (rationals)", mul_ok)
    check("add is within two LSB below the exact sum, exact for equal exponents", add_ok)
    check("recip is the truncated exact reciprocal (rationals)", recip_ok)
    check("half is exact", half_ok)
    check("recip of zero saturates", model.wf_recip((0, 0)) == (65535, 255))


def check_leak(rng):
    good = True
    worst = 0.0
    bits = list(tapers.leak_bits())
    bits += [int(b) for b in rng.integers(0x20000000, 0x3F800000, 2000)]
    for b in bits:
        mu, lam = model.leak_decode(b)
        mu_value = float(exact(mu))
        one_minus = 1.0 - mu_value
        lam_value = float(exact(lam))
        error = abs(lam_value - one_minus)
        worst = max(worst, error / one_minus)
        good &= error <= one_minus * 2.0 ** -15 + 2.0 ** -32
        good &= lam[0] >> 15 == 1
        f32 = float(np.uint32(b).view(np.float32))
        good &= f32 - mu_value <= f32 * 2.0 ** -15
    check("lambda against 1 - mu in float64 (2,004 codes)", good,
          "worst relative error %.2e" % worst)
    specials = {0x00000000: ((0, 0), (1 << 15, 0)), 0x00400000: ((0, 0), (1 << 15, 0)),
                0x3F800000: ((1 << 15, 0), (0, 0)), 0x7F800000: ((1 << 15, 0), (0, 0)),
                0x7FC00000: ((1 << 15, 0), (0, 0)), 0xAFA197C5: model.leak_decode(0x2FA197C5)}
    good = all(model.leak_decode(b) == want for b, want in specials.items())
    check("LEAK special codes (zero, denormal, one, infinity, NaN, sign)", good)


def check_ieee(rng):
    m, e = random_wf(rng, 5000, -126, 128, 0.0)
    bits = model.wf_to_ieee((m, e))
    want = (m * np.exp2(e.astype(np.float64) - 15)).astype(np.float32).view(np.uint32)
    check("IEEE output against numpy float32", np.array_equal(bits.astype(np.uint32), want))
    edges = [model.wf_to_ieee(v) for v in ((1 << 15, 128), (65535, -127), (0, 0), (1 << 15, -126))]
    check("IEEE output saturation and underflow",
          edges == [0x7F7FFFFF, 0, 0, 0x00800000], "got %s" % [hex(v) for v in edges])


def check_weighting(rng):
    leaks = tapers.leak_bits()
    count = 300
    big_e = rng.integers(10, 50, (4, count))
    eigen = (big_e << 10) | rng.integers(0, 1024, (4, count))
    eigen[:, :20] = 0
    eigen[0, 20:40] = 0
    sigma = int(rng.integers(30, 48)) << 10 | int(rng.integers(0, 1024))
    got = model.weight_frame(eigen, sigma, leaks)["value"]
    want = [ref_weight(eigen[:, b], sigma, leaks) for b in range(count)]
    check("weighting against scalar code (300 bins)", [int(v) for v in got] == want)
    check("weight_bin of one bin", model.weight_bin(eigen[:, 50], sigma, leaks) == want[50])


def check_frame(rng):
    n = np.arange(512)
    signal = 2000 * np.exp(2j * np.pi * 77.6 * n / 512) + rng.normal(0, 6, 512) * (1 + 1j)
    words = model.join_words(np.round(signal.real), np.round(signal.imag))
    taper_words = tapers.taper_words()
    leaks = tapers.leak_bits()
    result = model.spectrum(words, taper_words, leaks)
    i, q = model.split_words(words)
    coeff = model.taper_coefficients(taper_words)
    eigen = []
    for k in range(4):
        h = [m if m < 256 else 511 - m for m in range(512)]
        yi = [ref_taper(int(i[m]), int(coeff[k][h[m]]), k, m) for m in range(512)]
        yq = [ref_taper(int(q[m]), int(coeff[k][h[m]]), k, m) for m in range(512)]
        points = ([0] * 512, [0] * 512)
        for m in range(512):
            r = int("{:09b}".format(m)[::-1], 2)
            points[0][r], points[1][r] = yi[m], yq[m]
        re, im, exponent = ref_fft(points)
        eigen.append([ref_power(a * a + b * b, 2 * exponent) for a, b in zip(re, im)])
    sigma = ref_power(int(np.sum(i * i + q * q)), -9)
    want = [ref_weight([eigen[k][b] for k in range(4)], sigma, leaks) for b in range(512)]
    check("whole frame against scalar code", [int(v) for v in result["spectrum"]] == want
          and result["sigma"] == sigma and np.array_equal(result["eigen"], np.array(eigen)))


def check_layouts():
    eigen = np.arange(4 * 512).reshape(4, 512) & 0xFFFF
    rams = model.eigen_memory(eigen)
    good = rams[1, 3] == (eigen[3, 3] << 16) | eigen[2, 3] and rams[0, 0] == (eigen[1, 0] << 16) | eigen[0, 0]
    good &= rams[1, 510] == (eigen[1, 511] << 16) | eigen[0, 511]
    check("eigenspectrum memory layout", bool(good))
    banks = model.fft_banks((np.arange(512), -np.arange(512)))
    located = sorted(int(w) & 0xFFFF for w in banks.ravel())
    good = located == list(range(512)) and banks[1, 0] == model.join_words(1, -1)
    good &= all(model.split_words(banks[bin(a).count("1") % 2, a >> 1])[0] == a for a in (7, 300, 511))
    check("FFT bank layout (parity bank, word a[8:1])", bool(good))


def check_tapers():
    h = tapers.slepian()
    good = np.allclose(np.sum(h * h, axis=1), 1.0, atol=1e-12)
    good &= all(np.array_equal(h[k][::-1], (-1) ** k * h[k]) for k in range(4))
    good &= h[0][:256].sum() > 0 and h[2][:256].sum() > 0 and h[1][40] > 0 and h[3][40] > 0
    check("tapers have unit energy, parity and the sign convention", bool(good))
    mu = tapers.leakage()
    check("mu_k against the sinc-kernel concentration", tapers.concentration_check() < 1e-13,
          ", ".join("%.3e" % v for v in mu))
    coeff = tapers.quantize()
    words = tapers.taper_words()
    good = words[5] == ((coeff[1][5] & 0xFFFF) << 16) | (coeff[0][5] & 0xFFFF)
    good &= words[256 + 200] == ((coeff[3][200] & 0xFFFF) << 16) | (coeff[2][200] & 0xFFFF)
    good &= np.array_equal(model.taper_coefficients(words), coeff)
    good &= np.array_equal(coeff, np.floor(8 * 32768 * h[:, :256] + 0.5))
    check("stored coefficients and taper memory words", bool(good),
          "peaks %s" % ", ".join(str(int(np.abs(c).max())) for c in coeff))


def check_frames():
    samples = np.arange(1300)
    frames = model.cut_frames(samples)
    good = len(frames) == 4 and all(frames[n][0] == 256 * n and len(frames[n]) == 512
                                    for n in range(4))
    good &= model.frame_count(511) == 0 and model.frame_count(512) == 1
    check("frame cutting (frame n is run samples 256n to 256n + 511)", good)


# Perturbations that a passing self-test must catch

def perturb(name):
    if name == "mul":
        # round to nearest instead of truncating
        def wf_mul(a, b):
            am, ae = model._pair(a)
            bm, be = model._pair(b)
            p = am * bm
            carry = p >= (1 << 31)
            m = np.where(carry, (p + (1 << 15)) >> 16, (p + (1 << 14)) >> 15)
            m = np.minimum(m, 65535)
            zero = (am == 0) | (bm == 0)
            return model._result(np.where(zero, 0, m), np.where(zero, 0, ae + be + carry))
        model.wf_mul = wf_mul
    elif name == "butterfly":
        # one LSB off in B'i at twiddle index 37
        original = model.butterfly

        def butterfly(a, b, k, d):
            (ar, ai), (br, bi) = original(a, b, k, d)
            return (ar, ai), (br, bi + (np.asarray(k) == 37))
        model.butterfly = butterfly
    elif name == "taper":
        # negate the 16-bit coefficient instead of the product, so 0x8000 wraps
        original = model.taper_multiply

        def taper_multiply(x_iq, coeff, k, n):
            negative = (k % 2 == 1) & (np.asarray(n) >= 256)
            coeff = np.where(negative, model.to_signed16(-np.asarray(coeff)), coeff)
            return original(x_iq, coeff, 0, n)
        model.taper_multiply = taper_multiply
    print("perturbed: %s" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--perturb", choices=("mul", "butterfly", "taper"),
                        help="break one rounding of the model (the test must fail)")
    parser.add_argument("--seed", type=int, default=12345)
    args = parser.parse_args()
    if args.perturb:
        perturb(args.perturb)
    rng = np.random.default_rng(args.seed)

    check_twiddles()
    check_taper_multiply(rng)
    check_fft(rng)
    check_power(rng)
    check_working_float(rng)
    check_leak(rng)
    check_ieee(rng)
    check_weighting(rng)
    check_frame(rng)
    check_layouts()
    check_tapers()
    check_frames()

    if failures:
        print("FAIL: %d check(s) failed: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("PASS: model self-test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
