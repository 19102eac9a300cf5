# Header de-rotation and Hadamard decoding

from model import cordic
from model.fixed import unsigned, wrap

SOFT_WIDTH = 12
BIN_WIDTH = 18
HEADER_SYMBOLS = 64
HEADER_THRESHOLD = 3360
ROTATE_ANGLE_WIDTH = 14


def lane_angle(phase, frequency, lane):
    """Angle of lane s of the word that entered 16 valid words ago, rounded to 14 bits."""
    value = unsigned(phase - 64 * frequency + lane * frequency, 24)
    return unsigned((value + (1 << 9)) >> 10, ROTATE_ANGLE_WIDTH)


def soft_value(in_phase, quadrature, angle):
    x, y = cordic.rotate(in_phase, quadrature, angle)
    return wrap((x + y) >> 6, SOFT_WIDTH)


def parity(value):
    return bin(value).count("1") & 1


def hadamard(soft_values):
    bins = []
    for r in range(HEADER_SYMBOLS):
        total = 0
        for k, value in enumerate(soft_values):
            total += -value if parity(r & k) else value
        bins.append(wrap(total, BIN_WIDTH))
    return bins


def bin_search(bins, threshold=HEADER_THRESHOLD):
    """Return (passes, format, row, magnitude)."""
    best = 0
    best_magnitude = -1
    for r, value in enumerate(bins):
        value_magnitude = abs(value)
        if value_magnitude > best_magnitude:
            best = r
            best_magnitude = value_magnitude
    format_value = (int(bins[best] < 0) << 6) | best
    passes = best_magnitude > threshold and best != 0
    return passes, format_value, best, best_magnitude


def decode(soft_values, threshold=HEADER_THRESHOLD):
    return bin_search(hadamard(soft_values), threshold)
