# Header decoder model tests

import math

import numpy as np
import pytest

from model import header
from model.stream import RESERVED_FORMATS, header_symbols

FORMATS = [value for value in range(128) if value not in RESERVED_FORMATS]


def decode_at(format_value, degrees, noise, rng, error_degrees=0.0):
    carrier = np.exp(1j * math.radians(degrees))
    symbols = header_symbols(format_value) * 32 * carrier
    symbols = symbols + rng.normal(0, noise, 64) + 1j * rng.normal(0, noise, 64)
    angle = round((degrees + error_degrees) / 360 * 16384) % 16384
    soft = [header.soft_value(int(np.clip(np.rint(s.real), -128, 127)), int(np.clip(np.rint(s.imag), -128, 127)),
                              angle) for s in symbols]
    return header.decode(soft)


@pytest.mark.parametrize("format_value", FORMATS)
def test_every_format_decodes(format_value):
    rng = np.random.default_rng(format_value)
    for degrees in (0.0, 97.0, -170.0, 180.0):
        passes, decoded, row, magnitude = decode_at(format_value, degrees, 6.0, rng)
        assert passes
        assert decoded == format_value
        assert row == format_value & 0x3F


def test_nominal_soft_value_and_peak():
    rng = np.random.default_rng(1)
    _, _, _, magnitude = decode_at(0x15, 33.0, 0.0, rng)
    assert 6500 < magnitude < 6900
    assert abs(header.soft_value(32, 32, 0)) in range(100, 110)


@pytest.mark.parametrize("reserved", RESERVED_FORMATS)
def test_reserved_row_never_passes(reserved):
    rng = np.random.default_rng(2)
    passes, _, row, magnitude = decode_at(reserved, 60.0, 4.0, rng)
    assert row == 0
    assert magnitude > header.HEADER_THRESHOLD
    assert not passes


def test_faded_header_fails_threshold():
    rng = np.random.default_rng(3)
    soft = [header.soft_value(int(rng.normal(0, 4)), int(rng.normal(0, 4)), 100) for _ in range(64)]
    passes, _, _, _ = header.decode(soft)
    assert not passes


def test_phase_error_of_seventy_degrees_fails():
    rng = np.random.default_rng(4)
    passes, _, _, magnitude = decode_at(0x2B, 170.0, 0.0, rng, error_degrees=-70.0)
    assert magnitude < header.HEADER_THRESHOLD
    assert not passes


def test_lane_angle_rounds_to_fourteen_bits():
    assert header.lane_angle(0x000200, 0, 0) == 1
    assert header.lane_angle(0x0001FF, 0, 0) == 0
    assert header.lane_angle(0xFFFE00, 0, 0) == 0
    assert header.lane_angle(0, 16, 3) == 16383
    assert header.lane_angle(64 * 1024, 1024, 0) == 0
