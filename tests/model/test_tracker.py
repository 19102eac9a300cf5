# Phase tracker loop tests

from model import tracker
from model.tracker import Tracker


def test_first_measurement_sets_the_phase_only():
    loop = Tracker()
    correction, angle, error = loop.measure(0, 2048, 0)
    assert correction == (error << 8, 0)
    loop.apply(correction, False)
    assert abs(loop.phase - (1 << 22)) < 256 * 8
    assert loop.frequency == 0


def test_second_measurement_sets_the_frequency():
    loop = Tracker()
    loop.apply(loop.measure(2048, 0, 0)[0], False)
    for _ in range(256):
        loop.advance()
    # the carrier moved 1/32 turn in 1,024 symbols
    corr = (round(2048 * 0.98079), round(2048 * 0.19509))
    correction, _, error = loop.measure(*corr, 0)
    assert correction[1] == (error << 8) >> 10
    loop.apply(correction, False)
    assert abs(loop.frequency - (1 << 24) // 32 // 1024) <= 4


def test_later_measurements_use_the_gains():
    assert tracker.loop_filter(100, 2) == ((100 << 8) >> 1, (100 << 8) >> 12)
    assert tracker.loop_filter(-100, 5, kp=3, ki=10) == ((-100 << 8) >> 3, (-100 << 8) >> 10)


def test_error_wraps_to_sixteen_bits():
    assert tracker.phase_error(0x0010, 0xFFF000) == 0x20
    assert tracker.phase_error(0x8000, 0) == -0x8000


def test_frequency_saturates():
    loop = Tracker()
    loop.frequency = (1 << 19) - 10
    loop.apply((0, 1000), False)
    assert loop.frequency == (1 << 19) - 1
    loop.frequency = -(1 << 19) + 10
    loop.apply((0, -1000), False)
    assert loop.frequency == -(1 << 19) + 1


def test_phase_at_peak_word_looks_back():
    loop = Tracker()
    loop.frequency = 100
    loop.phase = 5000
    assert loop.phase_at(3) == 5000 - 1200
