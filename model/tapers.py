"""Slepian tapers for Telluride-MTSE"""

import functools
import os

# limit BLAS threads on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

LENGTH = 512
HALF = 256
BANDWIDTH_PRODUCT = 4.0
COUNT = 4
STORED_GAIN = 8


@functools.lru_cache(maxsize=None)
def slepian():
    """Float64 Slepian tapers, shape (4, 512), length 512, NW = 4, unit energy.

    They are the leading eigenvectors of the symmetric tridiagonal matrix that commutes with
    the time-and-band limiting operator.

    Even tapers have a positive sum over their first half and odd tapers a positive first
    lobe (the first sample above 1e-3 of the peak is positive).
    """
    n = np.arange(LENGTH)
    w = BANDWIDTH_PRODUCT / LENGTH
    diagonal = ((LENGTH - 1 - 2 * n) / 2.0) ** 2 * np.cos(2 * np.pi * w)
    off = n[1:] * (LENGTH - n[1:]) / 2.0
    matrix = np.diag(diagonal) + np.diag(off, 1) + np.diag(off, -1)
    _, vectors = np.linalg.eigh(matrix)
    tapers = vectors[:, ::-1][:, :COUNT].T.copy()

    # force exact symmetry and the sign convention
    for k in range(COUNT):
        parity = 1 if k % 2 == 0 else -1
        h = 0.5 * (tapers[k] + parity * tapers[k][::-1])
        h /= np.sqrt(np.sum(h * h))
        if k % 2 == 0:
            sign = np.sign(np.sum(h[:HALF]))
        else:
            first = np.flatnonzero(np.abs(h) > 1e-3 * np.max(np.abs(h)))[0]
            sign = np.sign(h[first])
        tapers[k] = sign * h
    tapers.setflags(write=False)
    return tapers


def _stopband_energy(h, panels=128, nodes=64):
    """2 * integral of |H(f)|^2 over W <= f <= 1/2, by composite Gauss-Legendre quadrature."""
    w = BANDWIDTH_PRODUCT / LENGTH
    x, weight = np.polynomial.legendre.leggauss(nodes)
    edges = np.linspace(w, 0.5, panels + 1)
    n = np.arange(LENGTH)
    total = 0.0
    for lo, hi in zip(edges[:-1], edges[1:]):
        f = (x + 1) / 2 * (hi - lo) + lo
        spectrum = np.exp(-2j * np.pi * np.outer(f, n)) @ h
        total += np.sum(weight * np.abs(spectrum) ** 2) * (hi - lo) / 2
    return 2.0 * total


@functools.lru_cache(maxsize=None)
def leakage():
    """mu_k = 1 - lambda_k of the float64 tapers, as float64 (4,).

    The stopband energy is integrated directly instead of subtracting lambda_k from one,
    because lambda_0 lies within 3e-10 of one and the difference would keep only a few digits.
    """
    return np.array([_stopband_energy(h) for h in slepian()])


def concentration_check():
    """Largest |lambda_k + mu_k - 1| with lambda_k from the sinc kernel (a cross-check)."""
    n = np.arange(LENGTH)
    w = BANDWIDTH_PRODUCT / LENGTH
    d = n[:, None] - n[None, :]
    safe = np.where(d == 0, 1, d)
    kernel = np.where(d == 0, 2 * w, np.sin(2 * np.pi * w * d) / (np.pi * safe))
    return max(abs(h @ kernel @ h + mu - 1.0) for h, mu in zip(slepian(), leakage()))


def quantize(tapers=None):
    """Stored coefficients round(8 h 32768), saturated to 16 bits, for h = 0 to 255: (4, 256)."""
    if tapers is None:
        tapers = slepian()
    scaled = np.floor(STORED_GAIN * 32768.0 * np.asarray(tapers)[:, :HALF] + 0.5)
    return np.clip(scaled, -32768, 32767).astype(np.int64)


def taper_words(coeff=None):
    """The 512 taper memory words: word {p, n} = {c[2p+1][n], c[2p][n]}."""
    if coeff is None:
        coeff = quantize()
    coeff = np.asarray(coeff, dtype=np.int64) & 0xFFFF
    words = np.zeros(LENGTH, dtype=np.int64)
    for p in range(2):
        words[p * HALF:(p + 1) * HALF] = (coeff[2 * p + 1] << 16) | coeff[2 * p]
    return words


def leak_bits(mu=None):
    """IEEE single bits of mu_k (rounded to nearest), as four ints."""
    if mu is None:
        mu = leakage()
    return [int(b) for b in np.asarray(mu, dtype=np.float32).view(np.uint32)]


if __name__ == "__main__":
    coeff = quantize()
    for k, (h, mu, bits) in enumerate(zip(slepian(), leakage(), leak_bits())):
        print("taper %d: sum %+.6f peak %.6f stored peak %d mu %.6e (0x%08x)"
              % (k, h.sum(), np.abs(h).max(), np.abs(coeff[k]).max(), mu, bits))
    print("lambda + mu - 1 against the sinc kernel: %.1e" % concentration_check())
