# Phase tracker loop

from model import cordic
from model.fixed import saturate, unsigned, wrap

PHASE_WIDTH = 24
FREQUENCY_WIDTH = 20
ERROR_WIDTH = 16
KP = 1
KI = 12
WORD_INDEX_WIDTH = 11


def phase_error(angle, phase_at_peak):
    return wrap(angle - (phase_at_peak >> 8), ERROR_WIDTH)


def loop_filter(error, count, kp=KP, ki=KI):
    """Return (phase correction, frequency correction) for the measurement with this count."""
    scaled = error << 8
    if count == 0:
        return scaled, 0
    if count == 1:
        return scaled, scaled >> 10
    return scaled >> kp, scaled >> ki


class Tracker:
    """One slot's loop: phase of lane 0 of the newest valid word, frequency per symbol."""

    def __init__(self, kp=KP, ki=KI):
        self.kp = kp
        self.ki = ki
        self.clear()

    def clear(self):
        self.phase = 0
        self.frequency = 0
        self.count = 0

    def advance(self):
        self.phase = unsigned(self.phase + 4 * self.frequency, PHASE_WIDTH)

    def phase_at(self, words_back):
        return unsigned(self.phase - 4 * self.frequency * (words_back % (1 << WORD_INDEX_WIDTH)), PHASE_WIDTH)

    def measure(self, corr_i, corr_q, words_back):
        """Return the corrections for a peak words_back valid words ago."""
        angle, _, _ = cordic.vector(corr_i, corr_q)
        error = phase_error(angle, self.phase_at(words_back))
        correction = loop_filter(error, self.count, self.kp, self.ki)
        self.count += 1
        return correction, angle, error

    def apply(self, correction, advance):
        phase_correction, frequency_correction = correction
        step = 4 * self.frequency if advance else 0
        self.phase = unsigned(self.phase + step + phase_correction, PHASE_WIDTH)
        self.frequency = saturate(wrap(self.frequency + frequency_correction, FREQUENCY_WIDTH + 2),
                                  FREQUENCY_WIDTH)
