# Correlator model tests

import numpy as np

from model import correlator
from model.stream import QPSK_POINTS, make_patterns


def test_pair_sums_give_the_direct_correlation():
    rng = np.random.default_rng(5)
    for _ in range(100):
        window = rng.integers(-128, 128, 35) + 1j * rng.integers(-128, 128, 35)
        codes = rng.integers(0, 4, 32)
        assert correlator.correlate(window, codes) == correlator.correlate_from_pairs(window, codes)


def test_pair_sums_fit_eleven_bits():
    for corner in (-128 - 128j, 127 + 127j, -128 + 127j, 127 - 128j):
        sums_i, sums_q = correlator.pair_sums(np.full(35, corner))
        assert np.abs(sums_i).max() < 1024
        assert np.abs(sums_q).max() < 1024


def test_pilot_peaks_at_the_offset_of_its_lane():
    patterns = make_patterns(np.random.default_rng(2026))
    rng = np.random.default_rng(6)
    for lane in range(4):
        symbols = QPSK_POINTS[rng.integers(0, 4, 400)] * 32
        start = 200 + lane
        symbols[start:start + 32] = QPSK_POINTS[patterns[3]] * 32 * np.exp(1j * 2.0)
        stream = correlator.StreamCorrelator(np.rint(symbols.real) + 1j * np.rint(symbols.imag), patterns)
        hits = [(word, stream.peak(word, 3)) for word in range(100) if stream.peak(word, 3)[0]]
        assert len(hits) == 1
        word, (_, offset, corr_i, corr_q, magnitude) = hits[0]
        assert word == (start + 31) // 4
        assert offset == (lane + 3) % 4
        assert abs(abs(complex(corr_i, corr_q)) - 2048) < 40
        assert magnitude > correlator.PEAK_THRESHOLD
