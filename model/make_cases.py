#!/usr/bin/env python3
# Test case writer

import argparse
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import events  # noqa: E402
from model.system import System, superframe_tags  # noqa: E402
from model.stream import (RESERVED_FORMATS, Segment, Superframe, build_segment,  # noqa: E402
                          insert_gaps, make_patterns, pattern_word, symbols_to_words)

PATTERN_SEED = 2026


# take the slot count from the RTL package
def package_hypotheses():
    package = Path(__file__).resolve().parent.parent / "rtl" / "fid_pkg.sv"
    match = re.search(r"parameter int HYPOTHESES = (\d+);", package.read_text())
    return int(match.group(1))


DEFAULT_HYPOTHESES = package_hypotheses()

LEAD_SYMBOLS = 3000
RATE_SWITCH_GAP_LINES = 32


def random_format(rng, avoid=()):
    while True:
        value = int(rng.integers(0, 128))
        if value not in RESERVED_FORMATS and value not in avoid:
            return value


def plain_frames(count, format_value):
    return [Superframe(format_value) for _ in range(count)]


def case_definitions():
    cases = {}
    rng = np.random.default_rng(7)

    # sustained traffic for throughput and power
    f = random_format(rng)
    cases["rate_a_workload"] = dict(
        note="Sustained traffic: pattern 1 (dwell 0), lane 0, no gaps, moderate frequency offset.",
        segments=[Segment(1, LEAD_SYMBOLS, plain_frames(8, f), phase_degrees=30.0,
                          frequency=2.0**-16, noise=4.0, seed=11)])

    # starts in each lane
    for lane, pattern, phase, frequency in ((1, 0, -60.0, 2.0**-15), (2, 1, 120.0, 2.0**-14),
                                             (3, 0, -135.0, -2.0**-14)):
        f = random_format(rng)
        cases[f"lane{lane}_start"] = dict(
            note=f"Superframes start in lane {lane}; pattern {pattern}; carrier {phase} degrees, "
                 f"frequency {frequency:.3g} turn/symbol.",
            segments=[Segment(pattern, LEAD_SYMBOLS + lane, plain_frames(7, f), phase_degrees=phase,
                              frequency=frequency, noise=5.0, seed=20 + lane)])

    # carrier beyond the plain CORDIC range, drifting through 180 degrees
    f = random_format(rng)
    cases["phase_beyond_100"] = dict(
        note="Carrier starts at 170 degrees and drifts through 180 to about -156 degrees.",
        segments=[Segment(0, LEAD_SYMBOLS + 1, plain_frames(7, f), phase_degrees=170.0,
                          frequency=2.0**-19, noise=4.0, seed=31)])

    # format change after superframe 3
    first = random_format(rng)
    second = random_format(rng, avoid=(first,))
    frames = plain_frames(4, first) + plain_frames(4, second)
    cases["format_change"] = dict(
        note=f"Format 0x{first:02x} in superframes 0-3 and 0x{second:02x} from superframe 4.",
        segments=[Segment(1, LEAD_SYMBOLS + 2, frames, phase_degrees=75.0, frequency=-2.0**-16,
                          noise=4.0, seed=41)])

    # one header of another format, one faded header
    f = random_format(rng)
    other = random_format(rng, avoid=(f,))
    frames = plain_frames(8, f)
    frames[3].header_format = other
    frames[5].header_faded = True
    cases["corrupted_header"] = dict(
        note=f"Format 0x{f:02x}; header 3 carries 0x{other:02x}, header 5 is faded.",
        segments=[Segment(0, LEAD_SYMBOLS + 3, frames, phase_degrees=-20.0, frequency=2.0**-17,
                          noise=4.0, seed=51)])

    # tvalid gaps
    f = random_format(rng)
    cases["tvalid_gaps"] = dict(
        note="Bursts of 1 to 4 idle cycles ahead of about 8% of the words.",
        gaps=0.08,
        segments=[Segment(1, LEAD_SYMBOLS + 1, plain_frames(7, f), phase_degrees=-100.0,
                          frequency=2.0**-15, noise=4.0, seed=61)])

    # pattern of the last dwell
    f = random_format(rng)
    cases["late_pattern"] = dict(
        note="Pattern 15, which every slot count from 2 to 6 reaches in its last dwell.",
        segments=[Segment(15, LEAD_SYMBOLS + 2, plain_frames(8, f), phase_degrees=10.0,
                          frequency=-2.0**-15, noise=4.0, seed=71)])

    # comb lock loss: pilots 3-6 of superframe 2 and the start pilot of superframe 3 faded
    f = random_format(rng)
    frames = plain_frames(8, f)
    frames[2].faded_pilots = (3, 4, 5, 6)
    frames[3].faded_pilots = (0,)
    cases["lock_loss"] = dict(
        note="Five pilots in a row faded (superframe 2 pilots 3-6, superframe 3 start pilot).",
        segments=[Segment(0, LEAD_SYMBOLS, frames, phase_degrees=45.0, frequency=2.0**-16,
                          noise=4.0, seed=81)])

    # two independent streams joined at a rate switch
    first = random_format(rng)
    second = random_format(rng, avoid=(first,))
    cases["rate_switch"] = dict(
        note="Two independent streams. The bench switches the rate at the joint, with the stream "
             "paused. The joint falls where the last word of superframe 1 has left and no word of "
             "superframe 2 has, so superframes 2 and 3 of the first stream leave untagged.",
        segments=[Segment(1, LEAD_SYMBOLS + 1, plain_frames(4, first), tail_words=77,
                          phase_degrees=150.0, frequency=2.0**-15, noise=4.0, seed=91),
                  Segment(0, LEAD_SYMBOLS + 3, plain_frames(5, second), phase_degrees=-45.0,
                          frequency=-2.0**-15, noise=4.0, seed=92)])

    # payload runs after every pilot block, and one reserved header
    f = random_format(rng)
    frames = plain_frames(8, f)
    for frame in frames:
        frame.payload_runs = True
    frames[4].header_format = 0x40
    cases["payload_runs"] = dict(
        note="128 equal payload symbols after every pilot block, which decode to the reserved row 0; "
             "header 4 carries the reserved format 0x40.",
        segments=[Segment(1, LEAD_SYMBOLS, frames, phase_degrees=-170.0, frequency=0.0,
                          noise=4.0, seed=101)])
    return cases


def decoded_format(frame):
    if frame.header_faded:
        return None
    value = frame.format if frame.header_format is None else frame.header_format
    return None if value in RESERVED_FORMATS else value


def build_case(definition, patterns, hypotheses):
    rng = np.random.default_rng(5)
    lines = []
    frames = []
    event_segments = []
    first_word = 0
    switch_line = None
    switch_word = None
    for number, segment in enumerate(definition["segments"]):
        built = build_segment(segment, patterns)
        words = symbols_to_words(built.symbols)
        if number > 0:
            switch_line = len(lines)
            switch_word = first_word
            lines.extend((0, 0) for _ in range(RATE_SWITCH_GAP_LINES))
        lines.extend(insert_gaps(words, rng, definition.get("gaps", 0.0)))

        # pilots and headers in stream words
        headers = {}
        for index, start in enumerate(built.superframe_starts):
            symbol = 4 * first_word + start
            frame = segment.superframes[index]
            headers[symbol] = events.Header(len(frames), symbol // 4, symbol % 4, decoded_format(frame))
            frames.append(dict(start=symbol, frame=frame, segment=number))
        pilots = []
        for start, present in zip(built.pilot_starts, built.pilot_present):
            symbol = 4 * first_word + start
            word, offset = events.pilot_peak(symbol)
            pilots.append(events.Pilot(word, offset, present, headers.get(symbol)))
        end_word = first_word + len(words)
        event_segments.append((pilots, segment.pattern, first_word, end_word))
        first_word = end_word

    prediction = events.predict(event_segments, hypotheses)

    # a rate switch clears the tag queue, so words still in the buffer leave untagged
    for index, entry in enumerate(frames):
        entry["tag"] = prediction.tags.get(index) or 0
        if switch_word is not None and entry["segment"] == 0:
            first_read = entry["start"] // 4 + 1
            last_read = entry["start"] // 4 + events.SUPERFRAME_WORDS
            read_limit = switch_word - 1 - events.BUFFER_DELAY
            if last_read > read_limit:
                if first_read <= read_limit and entry["tag"]:
                    raise ValueError("tagged superframe straddles the rate switch")
                entry["tag"] = 0
    return dict(lines=lines, frames=frames, prediction=prediction, switch_line=switch_line,
                switch_word=switch_word, valid_words=first_word)


def write_case(directory, name, definition, result, patterns, hypotheses, independent, seed_line):
    os.makedirs(directory, exist_ok=True)
    header = f"// generated by model/make_cases.py {seed_line}\n"

    with open(os.path.join(directory, "stream.hex"), "w") as handle:
        handle.write(header)
        for valid, word in result["lines"]:
            handle.write(f"{valid:x}{word:016x}\n")

    with open(os.path.join(directory, "patterns.hex"), "w") as handle:
        handle.write(header)
        for codes in patterns:
            handle.write(f"{pattern_word(codes):016x}\n")

    with open(os.path.join(directory, "frames.hex"), "w") as handle:
        handle.write(header)
        for entry in result["frames"]:
            frame = entry["frame"]
            value = entry["start"] << 16 | int(frame.corrupted) << 15 | entry["tag"] << 8 | frame.format
            handle.write(f"{value:012x}\n")

    prediction = result["prediction"]
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write(f"case {name}\n")
        handle.write(f"description {definition['note']}\n")
        handle.write(f"hypotheses {hypotheses}\n")
        handle.write(f"tags_same_for_hypotheses_2_to_6 {'yes' if independent else 'no'}\n")
        handle.write(f"lines {len(result['lines'])}\n")
        handle.write(f"valid_words {result['valid_words']}\n")
        if result["switch_line"] is not None:
            handle.write(f"rate_switch_line {result['switch_line']}\n")
            handle.write(f"rate_switch_word {result['switch_word']}\n")
        for number, segment in enumerate(definition["segments"]):
            handle.write(f"segment {number} pattern {segment.pattern} phase_degrees {segment.phase_degrees} "
                         f"frequency_turn_per_symbol {segment.frequency:.6g} noise_rms {segment.noise} "
                         f"level {segment.level} seed {segment.seed}\n")
        handle.write("lock_words " + " ".join(str(w) for w in prediction.lock_words) + "\n")
        handle.write("loss_words " + " ".join(str(w) for w in prediction.loss_words) + "\n")
        handle.write("commit_words " + " ".join(str(w) for w in prediction.commit_words) + "\n")
        for index, entry in enumerate(result["frames"]):
            frame = entry["frame"]
            handle.write(f"superframe {index} start_symbol {entry['start']} word {entry['start'] // 4} "
                         f"lane {entry['start'] % 4} format 0x{frame.format:02x} "
                         f"expected_tag 0x{entry['tag']:02x} corrupted {int(frame.corrupted)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--hypotheses", type=int, default=DEFAULT_HYPOTHESES)
    parser.add_argument("--case", action="append")
    arguments = parser.parse_args()

    patterns = make_patterns(np.random.default_rng(PATTERN_SEED))
    definitions = case_definitions()
    names = arguments.case or list(definitions)
    for name in names:
        definition = definitions[name]
        print(f"writing {name}", flush=True)
        result = build_case(definition, patterns, arguments.hypotheses)
        tags = [entry["tag"] for entry in result["frames"]]
        independent = all(
            [entry["tag"] for entry in build_case(definition, patterns, p)["frames"]] == tags
            for p in range(2, 7))
        margin = min(result["prediction"].margins)
        if margin < 8:
            raise ValueError(f"{name}: a pilot lies {margin} words from a dwell boundary")
        # cross-check against the word-level model on the written stream
        run = System(patterns, arguments.hypotheses).run(result["lines"], result["switch_word"])
        modelled = superframe_tags(run, [entry["start"] for entry in result["frames"]])
        if modelled != tags:
            raise ValueError(f"{name}: word-level model gives tags {modelled}, events give {tags}")
        seed_line = f"--case {name} --hypotheses {arguments.hypotheses} (pattern seed {PATTERN_SEED})"
        write_case(os.path.join(arguments.output, name), name, definition, result, patterns,
                   arguments.hypotheses, independent, seed_line)
        print(f"  {len(result['lines'])} lines, tags "
              + " ".join(f"{t:02x}" for t in tags)
              + f", lock at {result['prediction'].lock_words}", flush=True)


if __name__ == "__main__":
    main()
