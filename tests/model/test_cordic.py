# CORDIC model tests

import math

import pytest

from model import cordic

EDGE_ANGLES = [0, 90, -90, 150, -150, 179, -179, 180, 45, -45, 99.9, -99.9, 100, -100, 135, -135]
SWEEP = [degrees / 4 for degrees in range(-720, 720, 7)]


def angle_error(measured, degrees, bits):
    turn = 1 << bits
    expected = round(degrees / 360 * turn) % turn
    difference = (measured - expected) % turn
    return min(difference, turn - difference)


@pytest.mark.parametrize("degrees", EDGE_ANGLES + SWEEP)
@pytest.mark.parametrize("radius", [2048, 400, 11000])
def test_vector_angle_over_circle(degrees, radius):
    corr_i = round(radius * math.cos(math.radians(degrees)))
    corr_q = round(radius * math.sin(math.radians(degrees)))
    angle, x, y = cordic.vector(corr_i, corr_q)

    # the last micro-rotation leaves about 5 LSB, and the truncated shifts about 5/radius radians
    limit = 6 + 65536 * (5.0 / radius) / (2 * math.pi)
    assert angle_error(angle, degrees, 16) <= limit
    assert abs(x - cordic.GAIN * math.hypot(corr_i, corr_q)) <= 16
    assert abs(y) <= 16


@pytest.mark.parametrize("corr_i, corr_q", [(-2048, 0), (-2048, -1), (-2048, 1), (0, 0), (0, -5), (16383, 0),
                                            (-16384, -16384), (16383, 16383), (-16384, 16383)])
def test_vector_edges_stay_in_range(corr_i, corr_q):
    angle, x, y = cordic.vector(corr_i, corr_q)
    assert 0 <= angle < 65536
    assert -(1 << 17) <= x < (1 << 17)
    assert -(1 << 17) <= y < (1 << 17)
    if corr_i or corr_q:
        assert x > 0


@pytest.mark.parametrize("degrees", EDGE_ANGLES + SWEEP)
@pytest.mark.parametrize("in_phase, quadrature", [(32, 32), (-45, 3), (127, -128), (-128, -128), (5, -7)])
def test_rotate_over_circle(degrees, in_phase, quadrature):
    angle = round(degrees / 360 * 16384) % 16384
    x, y = cordic.rotate(in_phase, quadrature, angle)
    turn = complex(math.cos(-2 * math.pi * angle / 16384), math.sin(-2 * math.pi * angle / 16384))
    expected = complex(in_phase, quadrature) * 64 * cordic.GAIN * turn
    radius = abs(complex(in_phase, quadrature)) * 64 * cordic.GAIN
    # ten micro-rotations leave about atan(2^-9) of angle error
    limit = radius * 2.5 * math.atan(2.0**-9) + 24
    assert abs(complex(x, y) - expected) <= limit


def test_rotate_handles_half_turn_wrap():
    x, y = cordic.rotate(32, 0, 8192)
    assert x < -3300 and abs(y) < 16


def test_tables_follow_the_arctangent():
    assert cordic.VECTOR_TABLE[0] == 8192
    assert cordic.ROTATE_TABLE[0] == 2048
    assert len(cordic.VECTOR_TABLE) == 12
    assert len(cordic.ROTATE_TABLE) == 10
