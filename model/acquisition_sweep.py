#!/usr/bin/env python3
# Acquisition time over start pilot places

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.make_cases import PATTERN_SEED, build_case  # noqa: E402
from model.stream import SUPERFRAME_SYMBOLS, Segment, Superframe, make_patterns  # noqa: E402
from model.system import OUTPUT_DELAY, System  # noqa: E402

PATTERNS = make_patterns(np.random.default_rng(PATTERN_SEED))


# acquisition in valid words for a stream whose first superframe starts at a symbol
def acquisition(arguments):
    pattern, hypotheses, start = arguments
    lead = start
    whole = 0
    while lead > SUPERFRAME_SYMBOLS:
        lead -= SUPERFRAME_SYMBOLS
        whole += 1
    segment = Segment(pattern, lead, [Superframe(0x2B) for _ in range(whole + 3)], tail_words=100,
                      phase_degrees=10.0, frequency=2.0**-15, noise=4.0, seed=5)
    built = build_case(dict(segments=[segment]), PATTERNS, hypotheses)
    run = System(PATTERNS, hypotheses).run(built["lines"])
    if run.first_locked_output is None:
        return start, -1, -1
    detection = run.detections[0][0] if run.detections else -1
    return start, run.first_locked_output + OUTPUT_DELAY, detection


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", type=int, default=15)
    parser.add_argument("--hypotheses", type=int, default=2)
    parser.add_argument("--first", type=int, default=9600, help="first start symbol")
    parser.add_argument("--count", type=int, default=SUPERFRAME_SYMBOLS, help="start places, one symbol apart")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    # sweep the start symbol
    print(f"sweep: pattern {arguments.pattern}, P = {arguments.hypotheses}, start symbols "
          f"{arguments.first} to {arguments.first + arguments.count - 1}", flush=True)
    places = [(arguments.pattern, arguments.hypotheses, start)
              for start in range(arguments.first, arguments.first + arguments.count)]
    worst = None
    missing = 0
    with Pool(arguments.workers) as pool:
        for done, (start, words, detection) in enumerate(pool.imap(acquisition, places, chunksize=16), 1):
            if words < 0:
                missing += 1
            elif worst is None or words > worst[1]:
                worst = (start, words, detection)
            if done % 1024 == 0:
                print(f"sweep: {done} places, worst so far {worst[1] if worst else 'none'} words", flush=True)

    # report the slowest place
    if missing or worst is None:
        print(f"sweep: FAIL, {missing} places never locked")
        sys.exit(1)
    start, words, detection = worst
    print(f"sweep: slowest start symbol {start} (word {start // 4}, lane {start % 4}), comb found at word "
          f"{detection}, first locked word after {words} valid words "
          f"({words / (SUPERFRAME_SYMBOLS // 4):.2f} superframes)")


if __name__ == "__main__":
    main()
