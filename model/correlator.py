# Pilot correlator

import numpy as np

from model.stream import QPSK_POINTS

WINDOW_SYMBOLS = 35
PAIR_SUM_WIDTH = 11
CORR_WIDTH = 15
MAGNITUDE_SHIFT = 7
PEAK_THRESHOLD = 16384
# rotation index m of each code: point (1+j)*j^m
ROTATION = (0, 1, 3, 2)


def pair_sums(window):
    """S[i][d] = v[i]*conj(q) + v[i+1]*conj(q*j^d) for the 34 pairs, as integer (I, Q) arrays."""
    v = np.asarray(window)
    q = 1 + 1j
    sums = np.zeros((WINDOW_SYMBOLS - 1, 4), dtype=complex)
    for d in range(4):
        sums[:, d] = v[:-1] * np.conj(q) + v[1:] * np.conj(q * 1j**d)
    return np.rint(sums.real).astype(np.int64), np.rint(sums.imag).astype(np.int64)


def correlate_from_pairs(window, codes):
    """C(o) for o = 0..3 built the way the hardware does, from the pair sums."""
    sums_i, sums_q = pair_sums(window)
    result = []
    for o in range(4):
        total_i = 0
        total_q = 0
        for m in range(16):
            a = ROTATION[codes[2 * m]]
            b = ROTATION[codes[2 * m + 1]]
            s_i = int(sums_i[o + 2 * m, (b - a) % 4])
            s_q = int(sums_q[o + 2 * m, (b - a) % 4])
            # multiply by (-j)^a
            for _ in range(a):
                s_i, s_q = s_q, -s_i
            total_i += s_i
            total_q += s_q
        result.append((total_i, total_q))
    return result


def correlate(window, codes):
    """C(o) = sum over k of v[o+k]*conj(pattern[k]) for o = 0..3."""
    v = np.asarray(window)
    pattern = np.conj(QPSK_POINTS[np.asarray(codes)])
    result = []
    for o in range(4):
        value = np.sum(v[o:o + 32] * pattern)
        result.append((int(round(value.real)), int(round(value.imag))))
    return result


def magnitude(corr_i, corr_q):
    return (corr_i * corr_i + corr_q * corr_q) >> MAGNITUDE_SHIFT


def peak(correlations, threshold=PEAK_THRESHOLD):
    """Return (hit, offset, corr_i, corr_q, magnitude) of the best offset, lowest on a tie."""
    best = 0
    best_magnitude = -1
    for o, (corr_i, corr_q) in enumerate(correlations):
        value = magnitude(corr_i, corr_q)
        if value > best_magnitude:
            best = o
            best_magnitude = value
    corr_i, corr_q = correlations[best]
    return best_magnitude > threshold, best, corr_i, corr_q, best_magnitude


class StreamCorrelator:
    """Correlations of every pattern at every word of a valid-word stream, precomputed."""

    def __init__(self, symbols, patterns):
        padded = np.concatenate([np.zeros(WINDOW_SYMBOLS - 3, dtype=complex), np.asarray(symbols)])
        real = np.rint(padded.real).astype(np.int64)
        imag = np.rint(padded.imag).astype(np.int64)
        windows_real = np.lib.stride_tricks.sliding_window_view(real, 32)
        windows_imag = np.lib.stride_tricks.sliding_window_view(imag, 32)
        points = QPSK_POINTS[np.asarray(patterns)]
        p_real = np.rint(points.real).astype(np.int64).T
        p_imag = np.rint(points.imag).astype(np.int64).T
        # v * conj(p) = (vr*pr + vi*pi) + j(vi*pr - vr*pi)
        self.corr_i = windows_real @ p_real + windows_imag @ p_imag
        self.corr_q = windows_imag @ p_real - windows_real @ p_imag
        self.magnitude = (self.corr_i**2 + self.corr_q**2) >> MAGNITUDE_SHIFT

    def at(self, word, pattern):
        """C(pattern, o) for o = 0..3 with word as the newest word of the window."""
        # window v[0] is symbol 4*word - 31; padding shifts by 32
        first = 4 * word - 31 + (WINDOW_SYMBOLS - 3)
        return [(int(self.corr_i[first + o, pattern]), int(self.corr_q[first + o, pattern])) for o in range(4)]

    def peak(self, word, pattern, threshold=PEAK_THRESHOLD):
        first = 4 * word - 31 + (WINDOW_SYMBOLS - 3)
        values = self.magnitude[first:first + 4, pattern]
        best = int(np.argmax(values))
        return (bool(values[best] > threshold), best, int(self.corr_i[first + best, pattern]),
                int(self.corr_q[first + best, pattern]), int(values[best]))
