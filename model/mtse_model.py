"""Telluride-MTSE bit-exact model"""

import os
import sys

# limit BLAS threads on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

FRAME = 512
HALF = 256
TAPERS = 4
PASSES = 9
START_EXPONENT = -3

I64 = np.int64


# Sample words

def to_signed16(values):
    """Read 16-bit two's complement fields as signed integers."""
    v = np.asarray(values, dtype=I64) & 0xFFFF
    return np.where(v >= 0x8000, v - 0x10000, v)


def split_words(words):
    """Split 32-bit words {Q[15:0], I[15:0]} into signed (i, q) arrays."""
    w = np.asarray(words, dtype=I64)
    return to_signed16(w), to_signed16(w >> 16)


def join_words(i, q):
    """Pack signed (i, q) into 32-bit words {Q[15:0], I[15:0]}."""
    i = np.asarray(i, dtype=I64) & 0xFFFF
    q = np.asarray(q, dtype=I64) & 0xFFFF
    return (q << 16) | i


def bitrev9(n):
    """Nine-bit reversal of a frame index (scalar or array)."""
    n = np.asarray(n, dtype=I64)
    r = np.zeros_like(n)
    for bit in range(PASSES):
        r |= ((n >> bit) & 1) << (PASSES - 1 - bit)
    return int(r) if r.ndim == 0 else r


# Taper multiply

def taper_coefficients(taper_words):
    """Unpack the 512 taper memory words into signed coefficients c[k][h], shape (4, 256).

    Word {p, n} holds taper 2p in bits 15:0 and taper 2p+1 in bits 31:16 at index n.
    """
    w = np.asarray(taper_words, dtype=I64)
    if w.shape != (FRAME,):
        raise ValueError("taper memory needs 512 words, got %s" % (w.shape,))
    coeff = np.zeros((TAPERS, HALF), dtype=I64)
    for p in range(2):
        block = w[p * HALF:(p + 1) * HALF]
        coeff[2 * p] = to_signed16(block)
        coeff[2 * p + 1] = to_signed16(block >> 16)
    return coeff


def stored_index(n):
    """Stored coefficient index h of frame index n."""
    n = np.asarray(n, dtype=I64)
    return np.where(n < HALF, n, FRAME - 1 - n)


def taper_sign(k, n):
    """Sign applied to the product: -1 for odd k in the second half, else +1."""
    n = np.asarray(n, dtype=I64)
    return np.where((k % 2 == 1) & (n >= HALF), -1, 1)


def taper_multiply(x_iq, coeff, k, n):
    """Taper multiply of one or more samples.

    x_iq is (i, q) with signed sample values, coeff the stored signed coefficient c[k][h]
    already selected for frame index n, k the taper and n the frame index (0 to 511).
    Returns (yi, yq): p = sign * x * c, y = (p + 2^14) >> 15, saturated to +-32767.
    """
    sign = taper_sign(k, n)
    c = np.asarray(coeff, dtype=I64)
    out = []
    for x in x_iq:
        p = sign * np.asarray(x, dtype=I64) * c
        y = (p + (1 << 14)) >> 15
        y = np.clip(y, -32767, 32767)
        out.append(int(y) if y.ndim == 0 else y)
    return tuple(out)


def taper_frame(frame_i, frame_q, coeff, k):
    """Products of a whole frame for taper k, in frame index order n = 0 to 511."""
    n = np.arange(FRAME, dtype=I64)
    c = coeff[k][stored_index(n)]
    return taper_multiply((frame_i, frame_q), c, k, n)


def load_points(yi, yq):
    """Place frame products at FFT points: product n goes to point bitrev9(n)."""
    order = bitrev9(np.arange(FRAME))
    pi = np.zeros(FRAME, dtype=I64)
    pq = np.zeros(FRAME, dtype=I64)
    pi[order] = yi
    pq[order] = yq
    return pi, pq


# FFT

def twiddle_table():
    """C[j] = round(32767 cos(2 pi j / 512)) for j = 0 to 128, round(x) = floor(x + 0.5)."""
    j = np.arange(129)
    return np.floor(32767.0 * np.cos(2.0 * np.pi * j / FRAME) + 0.5).astype(I64)


TWIDDLE_C = twiddle_table()


def twiddle(k):
    """(c, s) approximating 32767 (cos, sin) of 2 pi k / 512, for k = 0 to 255."""
    k = np.asarray(k, dtype=I64)
    low = k <= 128
    kc_low = np.clip(k, 0, 128)
    kc_high = np.clip(256 - k, 0, 128)
    ks_low = np.clip(128 - k, 0, 128)
    ks_high = np.clip(k - 128, 0, 128)
    c = np.where(low, TWIDDLE_C[kc_low], -TWIDDLE_C[kc_high])
    s = np.where(low, TWIDDLE_C[ks_low], TWIDDLE_C[ks_high])
    if c.ndim == 0:
        return int(c), int(s)
    return c, s


def pass_shift(pi, pq):
    """Block floating-point shift d chosen from every I and Q value a pass will read."""
    lo = min(int(np.min(pi)), int(np.min(pq)))
    hi = max(int(np.max(pi)), int(np.max(pq)))
    if lo >= -8192 and hi <= 8191:
        return 0
    if lo >= -16384 and hi <= 16383:
        return 1
    return 2


def butterfly(a, b, k, d):
    """One butterfly. a and b are (re, im) of points A and B, k the twiddle index, d the shift.

    Returns (A', B') as (re, im) pairs. Works on scalars or equal-length arrays.
    """
    ar, ai = (np.asarray(v, dtype=I64) for v in a)
    br, bi = (np.asarray(v, dtype=I64) for v in b)
    c, s = twiddle(k)
    tr = br * c + bi * s
    ti = bi * c - br * s
    bias = 1 << (14 + d)
    shift = 15 + d
    a_re = ((ar << 15) + tr + bias) >> shift
    a_im = ((ai << 15) + ti + bias) >> shift
    b_re = ((ar << 15) - tr + bias) >> shift
    b_im = ((ai << 15) - ti + bias) >> shift
    if a_re.ndim == 0:
        return (int(a_re), int(a_im)), (int(b_re), int(b_im))
    return (a_re, a_im), (b_re, b_im)


def pass_indices(q):
    """Point pair (a, b) and twiddle index k of the 256 butterflies of pass q, in order."""
    i = np.arange(HALF, dtype=I64)
    half = 1 << (q - 1)
    j = i % half
    a = (i // half) * (1 << q) + j
    return a, a + half, j * (1 << (PASSES - q))


def fft_frame(points, trace=False):
    """Run the nine passes on FFT memory contents.

    points is (pi, pq), the I and Q of points 0 to 511 after the load. Returns
    ((out_i, out_q), exponent, shifts), where point m of the output is bin m, exponent is the
    block exponent e_b (starting at -3) and shifts lists d of passes 1 to 9. With trace=True a
    fourth element lists (pi, pq) after every pass.
    """
    pi = np.array(points[0], dtype=I64)
    pq = np.array(points[1], dtype=I64)
    exponent = START_EXPONENT
    shifts = []
    history = []
    for q in range(1, PASSES + 1):
        d = pass_shift(pi, pq)
        exponent += d
        shifts.append(d)
        a, b, k = pass_indices(q)
        (ar, ai), (br, bi) = butterfly((pi[a], pq[a]), (pi[b], pq[b]), k, d)
        pi[a], pq[a], pi[b], pq[b] = ar, ai, br, bi
        if trace:
            history.append((pi.copy(), pq.copy()))
    if trace:
        return (pi, pq), exponent, shifts, history
    return (pi, pq), exponent, shifts


def fft_banks(points):
    """FFT memory words: (2, 256) array, point a in bank parity(a) at word a[8:1], {Q, I}."""
    a = np.arange(FRAME)
    parity = np.zeros(FRAME, dtype=I64)
    for bit in range(PASSES):
        parity ^= (a >> bit) & 1
    banks = np.zeros((2, HALF), dtype=I64)
    banks[parity, a >> 1] = join_words(points[0], points[1])
    return banks


# Power format

def msb_position(values):
    """Position of the most significant one of non-negative integers (-1 for zero)."""
    v = np.asarray(values, dtype=I64)
    pos = np.full(v.shape, -1, dtype=I64)
    rest = v.copy()
    for step in (32, 16, 8, 4, 2, 1):
        big = rest >= (1 << step)
        pos = np.where(big, pos + step, pos)
        rest = np.where(big, rest >> step, rest)
    pos = np.where(rest >= 1, pos + 1, pos)
    return pos


def to_power16(values, t):
    """Convert non-negative integers P scaled by 2^t to the 16-bit power format (truncating)."""
    p = np.asarray(values, dtype=I64)
    m = msb_position(p)
    big_e = m + t + 16
    frac = np.where(m >= 10, p >> np.maximum(m - 10, 0), p << np.maximum(10 - m, 0)) & 1023
    code = (big_e << 10) | frac
    code = np.where(big_e > 63, 0xFFFF, code)
    code = np.where((big_e < 1) | (p == 0), 0, code)
    return int(code) if code.ndim == 0 else code


def power16(i, q, exponent):
    """Eigenspectrum value of FFT output (i, q) with block exponent e_b: P = i^2 + q^2, t = 2 e_b."""
    i = np.asarray(i, dtype=I64)
    q = np.asarray(q, dtype=I64)
    return to_power16(i * i + q * q, 2 * exponent)


def power16_value(code):
    """Value of a power-format code as a float (for reading files)."""
    code = np.asarray(code, dtype=I64)
    big_e = code >> 10
    value = (1024 + (code & 1023)) * np.exp2(big_e - 26.0)
    return np.where(big_e == 0, 0.0, value)


def frame_sums(frame, frame_q=None):
    """Exact sums S0 and S1 of I^2 + Q^2 over the frame's two 256-sample halves.

    frame is 512 words {Q, I}, or the I values when frame_q holds the Q values.
    """
    if frame_q is None:
        i, q = split_words(frame)
    else:
        i = np.asarray(frame, dtype=I64)
        q = np.asarray(frame_q, dtype=I64)
    energy = i * i + q * q
    return int(energy[:HALF].sum()), int(energy[HALF:].sum())


def sigma16(frame, frame_q=None):
    """Noise variance of a frame in power format: T = S0 + S1 converted with t = -9.

    T can reach 2^40, one bit more than either sum.
    """
    s0, s1 = frame_sums(frame, frame_q)
    return to_power16(s0 + s1, -9)


# Working float

def _pair(value):
    m, e = value
    return np.asarray(m, dtype=I64), np.asarray(e, dtype=I64)


def _result(m, e):
    if np.ndim(m) == 0 and np.ndim(e) == 0:
        return int(m), int(e)
    return np.broadcast_arrays(np.asarray(m, dtype=I64), np.asarray(e, dtype=I64))


EXPONENT_MIN = -512
EXPONENT_MAX = 511


def _limit(m, e):
    """Flush a result below the exponent range to zero and saturate one above it."""
    m = np.asarray(m, dtype=I64)
    e = np.asarray(e, dtype=I64)
    low = (m != 0) & (e < EXPONENT_MIN)
    high = (m != 0) & (e > EXPONENT_MAX)
    m = np.where(low, 0, np.where(high, 65535, m))
    e = np.where(low, 0, np.where(high, EXPONENT_MAX, e))
    return _result(m, e)


def wf_from_power16(code):
    """Working float of a power-format code: m = (1024 + F) * 32, e = E - 16, zero stays zero."""
    code = np.asarray(code, dtype=I64)
    big_e = code >> 10
    zero = big_e == 0
    m = np.where(zero, 0, ((code & 1023) + 1024) * 32)
    e = np.where(zero, 0, big_e - 16)
    return _result(m, e)


def wf_mul(a, b):
    """Working-float product, truncated."""
    am, ae = _pair(a)
    bm, be = _pair(b)
    p = am * bm
    carry = p >= (1 << 31)
    m = np.where(carry, p >> 16, p >> 15)
    e = ae + be + carry
    zero = (am == 0) | (bm == 0)
    return _limit(np.where(zero, 0, m), np.where(zero, 0, e))


def wf_add(a, b):
    """Working-float sum of two non-negative values, truncated."""
    am, ae = _pair(a)
    bm, be = _pair(b)
    b_larger = be > ae
    xm = np.where(b_larger, bm, am)
    xe = np.where(b_larger, be, ae)
    ym = np.where(b_larger, am, bm)
    ye = np.where(b_larger, ae, be)
    g = xe - ye
    aligned = np.where(g >= 16, 0, ym >> np.minimum(g, 15))
    s = xm + aligned
    carry = s >= (1 << 16)
    m = np.where(carry, s >> 1, s)
    e = xe + carry
    m = np.where(am == 0, bm, np.where(bm == 0, am, m))
    e = np.where(am == 0, be, np.where(bm == 0, ae, e))
    return _limit(m, e)


def wf_half(a):
    """Working-float halving: e - 1 of a non-zero value."""
    m, e = _pair(a)
    return _limit(m, np.where(m == 0, e, e - 1))


def wf_recip(a):
    """Working-float reciprocal, truncated. Zero saturates to m = 65535, e = 255."""
    m, e = _pair(a)
    zero = m == 0
    power_of_two = m == (1 << 15)
    safe = np.where(zero, 1, m)
    rm = np.where(power_of_two, 1 << 15, (1 << 31) // safe)
    re = np.where(power_of_two, -e, -e - 1)
    return _limit(np.where(zero, 65535, rm), np.where(zero, 255, re))


def wf_value(a):
    """Float value m * 2^(e - 15) of a working float (for reading and checks)."""
    m, e = _pair(a)
    return m * np.exp2(e - 15.0)


def wf_to_ieee(a):
    """IEEE 754 single bits of a working float: X = e + 127, fraction m[14:0] and eight zeros."""
    m, e = _pair(a)
    x = e + 127
    bits = (x << 23) | ((m & 0x7FFF) << 8)
    bits = np.where(x >= 255, 0x7F7FFFFF, bits)
    bits = np.where((x <= 0) | (m == 0), 0, bits)
    return int(bits) if bits.ndim == 0 else bits


# Eigenvalue registers

def leak_decode(bits):
    """Decode a LEAK register (IEEE bits of mu_k) into working floats (mu, lam)."""
    bits = int(bits) & 0xFFFFFFFF
    x = (bits >> 23) & 0xFF
    f = bits & 0x7FFFFF
    one = (1 << 15, 0)
    if x == 0:
        return (0, 0), one
    if x >= 127:
        return one, (0, 0)
    mu = ((1 << 15) + (f >> 8), x - 127)
    u = (mu[0] << 17) >> (-mu[1])
    v = (1 << 32) - u
    z = v.bit_length() - 1
    lam = ((v << 15) >> z, z - 32)
    return mu, lam


# Adaptive weighting

ITERATIONS = 4


def weight_frame(eigen, sigma, leak_bits, trace=False):
    """Adaptive weighting of every bin of one frame.

    eigen is (4, N) power-format codes S_k of N bins, sigma the frame's power-format noise
    variance and leak_bits the four LEAK register values. Returns a dict with 'value' (IEEE
    bits per bin), 'estimate' (final S as (m, e)), 'weights' (w = d_k^2 of the last
    iteration, four (m, e) pairs) and 'exponent_range' (smallest and largest e of any non-zero
    intermediate). With trace=True, 'history' lists S after the first estimate and after each
    iteration. Every operation flushes or saturates at the exponent range -512 to 511.
    """
    codes = np.asarray(eigen, dtype=I64)
    spectra = [wf_from_power16(codes[k]) for k in range(TAPERS)]
    var = wf_from_power16(np.full(codes.shape[1], int(sigma), dtype=I64))
    decoded = [leak_decode(b) for b in leak_bits]
    mu = [d[0] for d in decoded]
    lam = [d[1] for d in decoded]
    seen = []

    def note(value):
        m, e = value
        live = m != 0
        if np.any(live):
            seen.append((int(e[live].min()), int(e[live].max())))
        return value

    estimate = note(wf_half(wf_add(spectra[0], spectra[1])))
    history = [estimate]
    weights = []
    for _ in range(ITERATIONS):
        total_w = (0, 0)
        total_n = (0, 0)
        weights = []
        for k in range(TAPERS):
            d = note(wf_add(note(wf_mul(lam[k], estimate)), note(wf_mul(mu[k], var))))
            r = note(wf_recip(d))
            u = note(wf_mul(estimate, r))
            w = note(wf_mul(lam[k], note(wf_mul(u, u))))
            total_w = note(wf_add(total_w, w))
            total_n = note(wf_add(total_n, note(wf_mul(w, spectra[k]))))
            weights.append(w)
        scaled = note(wf_mul(total_n, note(wf_recip(total_w))))
        zero = total_w[0] == 0
        estimate = (np.where(zero, 0, scaled[0]), np.where(zero, 0, scaled[1]))
        history.append(estimate)

    result = {
        "value": wf_to_ieee(estimate),
        "estimate": estimate,
        "weights": weights,
        "exponent_range": (min(s[0] for s in seen) if seen else 0,
                           max(s[1] for s in seen) if seen else 0),
    }
    if trace:
        result["history"] = history
    return result


def weight_bin(s16, sigma16_code, leak_bits):
    """Output word (IEEE bits) of one bin from its four power-format eigenspectrum values."""
    eigen = np.asarray(s16, dtype=I64).reshape(TAPERS, 1)
    return int(weight_frame(eigen, sigma16_code, leak_bits)["value"][0])


# Eigenspectrum memory layout

def eigen_memory(eigen):
    """Words of one eigenspectrum buffer: (2, 512) array, ram b mod 2 at word 2 (b div 2) + k div 2."""
    codes = np.asarray(eigen, dtype=I64)
    rams = np.zeros((2, FRAME), dtype=I64)
    for b in range(FRAME):
        for k in range(TAPERS):
            word = 2 * (b // 2) + k // 2
            rams[b % 2, word] |= codes[k, b] << (16 * (k % 2))
    return rams


# Frames and spectra

def frame_count(sample_count):
    """Number of complete frames in a run of sample_count samples."""
    return max(0, (sample_count - HALF) // HALF)


def cut_frames(samples):
    """Frames of a run: frame n is run samples 256n to 256n + 511."""
    words = np.asarray(samples, dtype=I64)
    return [words[HALF * n:HALF * n + FRAME] for n in range(frame_count(len(words)))]


def spectrum(frame_samples, taper_words, leak_bits, trace=False):
    """Whole processing of one frame.

    frame_samples are 512 words {Q, I}, taper_words the 512 taper memory words and leak_bits
    the four LEAK values. Returns a dict of intermediates: 'products' (per taper, (yi, yq) in
    frame order), 'fft' (per taper, output (i, q) in bin order), 'exponent' and 'shifts' per
    taper, 'eigen' (4, 512) power codes, 'sums' (S0, S1), 'sigma', the weighting result
    'weighting' and 'spectrum' (512 IEEE words).
    """
    fi, fq = split_words(frame_samples)
    if fi.shape != (FRAME,):
        raise ValueError("a frame needs 512 samples, got %d" % fi.shape[0])
    coeff = taper_coefficients(taper_words)
    products, outputs, exponents, shifts, traces = [], [], [], [], []
    eigen = np.zeros((TAPERS, FRAME), dtype=I64)
    for k in range(TAPERS):
        yi, yq = taper_frame(fi, fq, coeff, k)
        products.append((yi, yq))
        run = fft_frame(load_points(yi, yq), trace=trace)
        (oi, oq), exponent, passes = run[:3]
        if trace:
            traces.append(run[3])
        outputs.append((oi, oq))
        exponents.append(exponent)
        shifts.append(passes)
        eigen[k] = power16(oi, oq, exponent)
    sigma = sigma16(fi, fq)
    weighting = weight_frame(eigen, sigma, leak_bits, trace=trace)
    result = {
        "products": products,
        "fft": outputs,
        "exponent": exponents,
        "shifts": shifts,
        "eigen": eigen,
        "sums": frame_sums(fi, fq),
        "sigma": sigma,
        "weighting": weighting,
        "spectrum": weighting["value"],
    }
    if trace:
        result["passes"] = traces
    return result


def run(samples, taper_words, leak_bits):
    """Spectra of every complete frame of a run's sample stream, frame 0 first."""
    return [spectrum(frame, taper_words, leak_bits) for frame in cut_frames(samples)]


# Hex files

GENERATED = "// generated by model/make_cases.py"


def read_hex(path):
    """Read a $readmemh-style file of one hex value per line, skipping // comments."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, line.strip()))
    return np.array(values, dtype=I64)


def write_hex(path, values, digits, header=GENERATED):
    """Write one value per line with a fixed number of hex digits."""
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for v in np.asarray(values, dtype=I64).ravel():
            handle.write("%0*x\n" % (digits, int(v)))


def expected_files(samples, taper_words, leak_bits, results=None):
    """Expected output files of a case: name -> (values, hex digits)."""
    if results is None:
        results = run(samples, taper_words, leak_bits)
    spectra = np.concatenate([r["spectrum"] for r in results]) if results else []
    sigma = [r["sigma"] for r in results]
    eigen = np.concatenate([r["eigen"].ravel() for r in results]) if results else []
    count = [len(samples), len(results)]
    return {
        "spectra.hex": (spectra, 8),
        "sigma.hex": (sigma, 4),
        "eigen.hex": (eigen, 4),
        "count.hex": (count, 8),
    }


def check_case(folder, write=False):
    """Recompute a case folder from its inputs; return the number of mismatching files."""
    samples = read_hex(os.path.join(folder, "samples.hex"))
    taper_words = read_hex(os.path.join(folder, "taper.hex"))
    leak_bits = read_hex(os.path.join(folder, "leak.hex"))
    if len(leak_bits) != TAPERS:
        raise ValueError("%s: leak.hex needs 4 values" % folder)
    failures = 0
    for name, (values, digits) in expected_files(samples, taper_words, leak_bits).items():
        path = os.path.join(folder, name)
        if write:
            write_hex(path, values, digits, "// generated by model/mtse_model.py")
            print("wrote %s" % path)
            continue
        stored = read_hex(path)
        want = np.asarray(values, dtype=I64)
        if stored.shape != want.shape:
            print("FAIL %s: %d values, model gives %d" % (path, stored.size, want.size))
            failures += 1
            continue
        bad = np.flatnonzero(stored != want)
        if bad.size:
            first = bad[0]
            print("FAIL %s: %d of %d values differ, first at %d (file %x, model %x)"
                  % (path, bad.size, want.size, first, stored[first], want[first]))
            failures += 1
        else:
            print("ok   %s (%d values)" % (path, want.size))
    return failures


def main(argv):
    write = "--write" in argv
    folders = [a for a in argv if not a.startswith("--")]
    if not folders:
        print("usage: mtse_model.py CASE_FOLDER... [--write]")
        return 2
    failures = 0
    for folder in folders:
        failures += check_case(folder, write)
    if not write:
        print("%s: %d file(s) differ" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
