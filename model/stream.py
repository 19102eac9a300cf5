# Superframe stream generator

from dataclasses import dataclass

import numpy as np

SUPERFRAME_SYMBOLS = 7168
SUPERFRAME_WORDS = 1792
PILOT_SPACING = 1024
PILOTS_PER_SUPERFRAME = 7
PILOT_SYMBOLS = 32
HEADER_SYMBOLS = 64
NOMINAL_LEVEL = 32
RESERVED_FORMATS = (0x00, 0x40)

# point (1+j)*j^m for codes 0..3 with m = 0, 1, 3, 2
QPSK_POINTS = np.array([1 + 1j, -1 + 1j, 1 - 1j, -1 - 1j])


def parity(value):
    return bin(value).count("1") & 1


def header_bits(format_value):
    top = (format_value >> 6) & 1
    low = format_value & 0x3F
    return np.array([top ^ parity(low & k) for k in range(HEADER_SYMBOLS)], dtype=np.int64)


def header_symbols(format_value):
    return (1 - 2 * header_bits(format_value)) * (1 + 1j)


def make_patterns(rng):
    return rng.integers(0, 4, size=(16, PILOT_SYMBOLS))


def pattern_word(codes):
    word = 0
    for k, code in enumerate(codes):
        word |= int(code) << (2 * k)
    return word


@dataclass
class Superframe:
    format: int
    header_format: int = None
    header_faded: bool = False
    faded_pilots: tuple = ()
    payload_runs: bool = False

    @property
    def corrupted(self):
        return self.header_faded or (self.header_format is not None and self.header_format != self.format)


@dataclass
class Segment:
    pattern: int
    lead_symbols: int
    superframes: list
    tail_words: int = 100
    phase_degrees: float = 0.0
    frequency: float = 0.0
    noise: float = 4.0
    level: float = NOMINAL_LEVEL
    seed: int = 1


@dataclass
class BuiltSegment:
    symbols: np.ndarray
    pilot_starts: list
    pilot_present: list
    superframe_starts: list


def build_segment(segment, patterns):
    rng = np.random.default_rng(segment.seed)
    count = len(segment.superframes)
    virtual_length = (count + 1) * SUPERFRAME_SYMBOLS
    clean = QPSK_POINTS[rng.integers(0, 4, size=virtual_length)]
    gain = np.ones(virtual_length)
    pattern = QPSK_POINTS[patterns[segment.pattern]]

    # pilots of the partial superframe ahead of the first start
    for k in range(PILOTS_PER_SUPERFRAME):
        start = k * PILOT_SPACING
        clean[start:start + PILOT_SYMBOLS] = pattern

    # listed superframes
    for index, frame in enumerate(segment.superframes):
        base = (index + 1) * SUPERFRAME_SYMBOLS
        for k in range(PILOTS_PER_SUPERFRAME):
            start = base + k * PILOT_SPACING
            clean[start:start + PILOT_SYMBOLS] = pattern
            if k in frame.faded_pilots:
                gain[start:start + PILOT_SYMBOLS] = 0.0
            if frame.payload_runs and k > 0:
                run = start + PILOT_SYMBOLS
                clean[run:run + 2 * HEADER_SYMBOLS] = (1 + 1j) * (1 if k % 2 else -1)
        header_format = frame.format if frame.header_format is None else frame.header_format
        header = base + PILOT_SYMBOLS
        clean[header:header + HEADER_SYMBOLS] = header_symbols(header_format)
        if frame.header_faded:
            gain[header:header + HEADER_SYMBOLS] = 0.0

    # cut to the lead, the listed superframes and the tail
    first = SUPERFRAME_SYMBOLS - segment.lead_symbols
    length = 4 * ((segment.lead_symbols + (count - 1) * SUPERFRAME_SYMBOLS) // 4 + segment.tail_words)
    clean = clean[first:first + length]
    gain = gain[first:first + length]

    # carrier, level and noise
    n = np.arange(length)
    angle = np.deg2rad(segment.phase_degrees) + 2 * np.pi * segment.frequency * n
    noise = rng.normal(0.0, segment.noise, size=(length, 2))
    received = segment.level * gain * clean * np.exp(1j * angle)
    in_phase = np.clip(np.rint(received.real + noise[:, 0]), -128, 127).astype(np.int64)
    quadrature = np.clip(np.rint(received.imag + noise[:, 1]), -128, 127).astype(np.int64)
    symbols = in_phase + 1j * quadrature

    # pilot comb in segment symbol positions
    pilot_starts = []
    pilot_present = []
    for frame_index in range(-1, count):
        for k in range(PILOTS_PER_SUPERFRAME):
            start = (frame_index + 1) * SUPERFRAME_SYMBOLS + k * PILOT_SPACING - first
            if start < 0 or start + PILOT_SYMBOLS > length:
                continue
            faded = frame_index >= 0 and k in segment.superframes[frame_index].faded_pilots
            pilot_starts.append(start)
            pilot_present.append(not faded)
    superframe_starts = [segment.lead_symbols + i * SUPERFRAME_SYMBOLS for i in range(count)]
    return BuiltSegment(symbols, pilot_starts, pilot_present, superframe_starts)


def symbols_to_words(symbols):
    in_phase = symbols.real.astype(np.int64) & 0xFF
    quadrature = symbols.imag.astype(np.int64) & 0xFF
    lanes = (in_phase | (quadrature << 8)).reshape(-1, 4)
    words = []
    for row in lanes:
        words.append(int(row[0]) | int(row[1]) << 16 | int(row[2]) << 32 | int(row[3]) << 48)
    return words


def word_to_symbols(word):
    result = []
    for lane in range(4):
        value = (word >> (16 * lane)) & 0xFFFF
        in_phase = value & 0xFF
        quadrature = value >> 8
        in_phase -= 256 if in_phase & 0x80 else 0
        quadrature -= 256 if quadrature & 0x80 else 0
        result.append((in_phase, quadrature))
    return result


def insert_gaps(words, rng, probability, longest=4):
    lines = []
    for word in words:
        if probability > 0 and rng.random() < probability:
            for _ in range(int(rng.integers(1, longest + 1))):
                lines.append((0, int(rng.integers(0, 2**63))))
        lines.append((1, word))
    return lines
