# Acquisition tests on generated streams

import math

import numpy as np
import pytest

from model.stream import Segment, Superframe, build_segment, make_patterns, symbols_to_words
from model.system import OUTPUT_DELAY, SUPERFRAME_WORDS, System

PATTERNS = make_patterns(np.random.default_rng(2026))


def acquire(hypotheses, pattern, lead, lane, phase, frequency, seed):
    dwells = math.ceil(16 / hypotheses)
    frames = [Superframe(0x35) for _ in range(dwells + 2)]
    segment = Segment(pattern, lead + lane, frames, tail_words=100, phase_degrees=phase,
                      frequency=frequency, noise=5.0, seed=seed)
    built = build_segment(segment, PATTERNS)
    lines = [(1, word) for word in symbols_to_words(built.symbols)]
    return System(PATTERNS, hypotheses).run(lines), dwells


@pytest.mark.parametrize("hypotheses", [2, 3, 4, 5, 6])
@pytest.mark.parametrize("lead, lane, phase, frequency", [(100, 0, 170.0, 2.0**-14), (3000, 1, -100.0, -2.0**-14),
                                                          (5200, 2, 10.0, 2.0**-16), (7000, 3, -179.0, 0.0)])
def test_acquisition_within_bound(hypotheses, lead, lane, phase, frequency):
    # pattern 15 is in the last dwell for every slot count
    result, dwells = acquire(hypotheses, 15, lead, lane, phase, frequency, seed=hypotheses * 10 + lane)
    assert result.first_locked_output is not None
    acquisition = result.first_locked_output + OUTPUT_DELAY
    assert acquisition <= (dwells + 1) * SUPERFRAME_WORDS
    assert result.detections[0][1] == 15


@pytest.mark.parametrize("hypotheses", [3, 5, 6])
def test_idle_slots_never_detect(hypotheses):
    result, _ = acquire(hypotheses, 15, 3000, 2, 45.0, 0.0, seed=3)
    assert len(result.detections) == 1
    assert result.losses == []
