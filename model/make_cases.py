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
from model.monitors import MonitoredSystem, monitor_words  # noqa: E402
from model.system import System, superframe_tags  # noqa: E402
from model.tracker import KI, KP  # noqa: E402
from model.stream import (RESERVED_FORMATS, SUPERFRAME_SYMBOLS, Segment, Superframe,  # noqa: E402
                          build_segment, header_symbols, insert_gaps, make_patterns, pattern_word, symbols_to_words)

PATTERN_SEED = 2026


# take the slot count from the RTL package
def package_hypotheses():
    package = Path(__file__).resolve().parent.parent / "rtl" / "fid_pkg.sv"
    match = re.search(r"parameter int HYPOTHESES = (\d+);", package.read_text())
    return int(match.group(1))


DEFAULT_HYPOTHESES = package_hypotheses()

LEAD_SYMBOLS = 3000
PILOT_SPACING_SYMBOLS = 1024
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

    # Clean pilots and headers for exact monitor values: no noise, no frequency
    # offset, and the same small distortion added to every pilot so that the
    # correlation is not a multiple of 32
    for lane, pattern, phase in ((0, 0, 0.0), (1, 0, 107.0), (2, 0, -61.0), (3, 0, 152.0),
                                 (0, 1, 23.0), (1, 1, -118.0), (2, 1, 131.0), (3, 1, -34.0)):
        f = random_format(rng)
        cases[f"exact_lane{lane}_pattern{pattern}"] = dict(
            note=f"Clean stream for exact monitor values: pattern {pattern}, lane {lane}, carrier "
                 f"{phase} degrees, no frequency offset, format 0x{f:02x}.",
            exact=True,
            segments=[Segment(pattern, LEAD_SYMBOLS + lane, plain_frames(3, f), phase_degrees=phase,
                              frequency=0.0, noise=0.0, seed=200 + 10 * pattern + lane)])

    # three missed headers in a row under comb lock
    f = random_format(rng)
    frames = plain_frames(8, f)
    for index in (2, 3, 4):
        frames[index].header_faded = True
    cases["header_misses"] = dict(
        note="Headers 2 to 4 faded with the pilots present: framing returns to search after the "
             "third miss and commits again on headers 5 and 6.",
        segments=[Segment(1, LEAD_SYMBOLS + 2, frames, phase_degrees=65.0, frequency=2.0**-17,
                          noise=4.0, seed=301)])

    # a header of the kept format 3,840 words after the kept one, which is 1,792 modulo 2,048
    f = random_format(rng)
    frames = plain_frames(6, f)
    frames[1].header_faded = True
    frames[2].header_faded = True
    cases["kept_expiry"] = dict(
        note="Header 0 is kept, headers 1 and 2 are faded, and a header of the same format follows "
             "pilot 1 of superframe 2. It lies 3,840 words after the kept header, past the kept "
             "candidate's expiry, so framing commits only on headers 3 and 4.",
        false_headers=((2, 1),),
        segments=[Segment(0, LEAD_SYMBOLS + 1, frames, phase_degrees=-25.0, frequency=0.0,
                          noise=4.0, seed=311)])

    # The pilots' distortion changes between comb detection and the first
    # candidate, which turns their angle by 20 units of 2^-16 turn. With both
    # loop gains at 15 that error moves neither phase nor frequency, so only
    # the scan's measurements set the phase.
    f = random_format(rng)
    cases["pilot_step"] = dict(
        note=f"Clean stream, pattern 0, format 0x{f:02x}: from symbol 2,500 on, I of every pilot's "
             f"first symbol is 2 higher. Run with LOOP_GAINS 0x0F0F.",
        exact=True,
        pilot_step=(2500, np.array([2])),
        loop_gains=(15, 15),
        segments=[Segment(0, LEAD_SYMBOLS, plain_frames(3, f), phase_degrees=48.0, frequency=0.0,
                          noise=0.0, seed=321)])

    # Patterns of chosen symbols, one case per lane and so per offset. In
    # pattern 0 both symbols of every pair are equal, symbols 4 and 12 differ
    # in their I sign and symbol 10 is a swapping code, and each pair's Q sum
    # has bit 2 set. Pattern 1 has code 0 in every even symbol and a carrier
    # that keeps every pair's Q sum positive. Header formats 0x37 and 0x77
    # peak in Hadamard row 55.
    rows = np.random.default_rng(331)
    even = rows.integers(0, 4, size=16)
    even[2], even[5], even[6] = 0, 1, 2
    paired = np.repeat(even, 2)
    spread = rows.integers(0, 4, size=32)
    spread[0::2] = 0
    for lane in range(4):
        f = (0x37, 0x77)[lane % 2]
        cases[f"chosen_lane{lane}_pattern0"] = dict(
            note=f"Clean stream, chosen pattern 0 with equal pair symbols, lane {lane}, format 0x{f:02x}.",
            exact=True,
            chosen_pattern=(0, paired),
            pair_sum_bit=2,
            segments=[Segment(0, LEAD_SYMBOLS + lane, plain_frames(2, f), phase_degrees=(-148.0, 71.0)[lane % 2],
                              frequency=0.0, noise=0.0, seed=340 + lane)])
        f = random_format(rng)
        cases[f"chosen_lane{lane}_pattern1"] = dict(
            note=f"Clean stream, chosen pattern 1 with code 0 in every even symbol, lane {lane}, "
                 f"format 0x{f:02x}.",
            exact=True,
            chosen_pattern=(1, spread),
            segments=[Segment(1, LEAD_SYMBOLS + lane, plain_frames(2, f), phase_degrees=80.0 + 5 * lane,
                              frequency=0.0, noise=0.0, seed=350 + lane)])

    # An idle cycle ahead of the last word of every pilot, while the pilot's
    # early symbols are in the window's history. The monitors must match the
    # gap-free stream's.
    f = random_format(rng)
    cases["exact_pilot_gaps"] = dict(
        note=f"Clean stream, pattern 1, lane 2, format 0x{f:02x}, with one idle cycle ahead of the "
             f"last word of every pilot.",
        exact=True,
        pilot_end_gaps=True,
        segments=[Segment(1, LEAD_SYMBOLS + 2, plain_frames(3, f), phase_degrees=-77.0,
                          frequency=0.0, noise=0.0, seed=361)])

    # Patterns of the last dwell at P = 2, with the start pilot placed for the
    # longest acquisition that keeps every pilot 8 words from a dwell boundary.
    # Both start pilots of superframe 2 peak at word 4,091, late in dwell 7, so
    # the comb is found on them, superframe 3 is kept and superframe 4 agrees.
    # The binding pilot is the one at word 507, 8 words before the end of dwell 0.
    for pattern, lane, lead, phase, frequency, seed in ((15, 0, 2000, 10.0, 2.0**-15, 401),
                                                         (14, 2, 1998, -120.0, -2.0**-16, 402)):
        f = random_format(rng)
        cases[f"slowest_lock_pattern{pattern}"] = dict(
            note=f"Pattern {pattern}, lane {lane}, format 0x{f:02x}: the comb is found on the start pilot of "
                 f"superframe 2 in dwell 7 at P = 2, so superframe 3 is the first tagged. Two superframes lead, "
                 f"and the stream runs 400 words past the start of superframe 5.",
            segments=[Segment(pattern, lead, plain_frames(6, f), tail_words=400,
                              phase_degrees=phase, frequency=frequency, noise=4.0, seed=seed)])

    # Pattern 15 at the slowest place itself. The start pilot of superframe 2 peaks at
    # word 4,151, the last that dwell 7 can use, and the pilot 512 words earlier peaks at
    # 3,639, in the discarded tail of dwell 6 and one word before dwell 7 opens (margin
    # -4). Play it only from a reset, where word 0 is fixed. After a rate change the
    # restart can move by a word, which would find the comb a superframe earlier.
    f = random_format(rng)
    cases["slowest_place_pattern15"] = dict(
        note=f"Pattern 15, lane 0, format 0x{f:02x}: the comb is found on the start pilot of superframe 2 "
             f"at word 4,151, the slowest place at P = 2, with a pilot one word ahead of dwell 7. "
             f"Play it after a reset only.",
        dwell_margin=-4,
        segments=[Segment(15, 2240, plain_frames(6, f), tail_words=400,
                          phase_degrees=35.0, frequency=2.0**-15, noise=4.0, seed=403)])
    return cases


def write_header(built, segment, start, format_value):
    """Put a clean header of a format after the pilot that starts at a symbol."""
    first = start + 32
    n = np.arange(first, first + 64)
    angle = np.deg2rad(segment.phase_degrees) + 2 * np.pi * segment.frequency * n
    received = segment.level * header_symbols(format_value) * np.exp(1j * angle)
    built.symbols[first:first + 64] = (np.clip(np.rint(received.real), -128, 127)
                                       + 1j * np.clip(np.rint(received.imag), -128, 127))


def distort_pilots(built, rng, pair_sum_bit=None):
    distortion = rng.integers(-2, 3, size=32) + 1j * rng.integers(-2, 3, size=32)

    # set a bit in the Q sum of each symbol pair, as the correlator's window turns them
    if pair_sum_bit is not None:
        first = built.pilot_starts[0]
        pilot = built.symbols[first:first + 32] + distortion
        turned = (pilot.imag - pilot.real).astype(np.int64)
        for m in range(16):
            total = int(turned[2 * m] + turned[2 * m + 1])
            for step in (0, 1, -1, 2, -2, 3, -3, 4):
                if (total + step) >> pair_sum_bit & 1:
                    distortion[2 * m + 1] += 1j * step
                    break
    for start in built.pilot_starts:
        built.symbols[start:start + 32] += distortion


def gaps_before(words, rng, indices):
    lines = []
    for index, word in enumerate(words):
        if index in indices:
            lines.append((0, int(rng.integers(0, 2**63))))
        lines.append((1, word))
    return lines


def decoded_format(frame):
    if frame.header_faded:
        return None
    value = frame.format if frame.header_format is None else frame.header_format
    return None if value in RESERVED_FORMATS else value


def case_patterns(definition, patterns):
    if "chosen_pattern" not in definition:
        return patterns
    index, codes = definition["chosen_pattern"]
    chosen = np.array(patterns)
    chosen[index] = codes
    return chosen


def build_case(definition, patterns, hypotheses):
    patterns = case_patterns(definition, patterns)
    rng = np.random.default_rng(5)
    lines = []
    frames = []
    event_segments = []
    first_word = 0
    switch_line = None
    switch_word = None
    for number, segment in enumerate(definition["segments"]):
        built = build_segment(segment, patterns)
        if definition.get("exact"):
            distort_pilots(built, np.random.default_rng(segment.seed), definition.get("pair_sum_bit"))
        if "pilot_step" in definition:
            step_symbol, step = definition["pilot_step"]
            for start in built.pilot_starts:
                if start >= step_symbol:
                    built.symbols[start:start + len(step)] += step
        false_headers = {}
        for frame_index, pilot in definition.get("false_headers", ()):
            start = segment.lead_symbols + frame_index * SUPERFRAME_SYMBOLS + pilot * PILOT_SPACING_SYMBOLS
            format_value = segment.superframes[frame_index].format
            write_header(built, segment, start, format_value)
            symbol = 4 * first_word + start
            false_headers[symbol] = events.Header(-1, symbol // 4, symbol % 4, format_value)
        words = symbols_to_words(built.symbols)
        if number > 0:
            switch_line = len(lines)
            switch_word = first_word
            lines.extend((0, 0) for _ in range(RATE_SWITCH_GAP_LINES))
        if definition.get("pilot_end_gaps"):
            lines.extend(gaps_before(words, rng, {(start + 31) // 4 for start in built.pilot_starts}))
        else:
            lines.extend(insert_gaps(words, rng, definition.get("gaps", 0.0)))

        # pilots and headers in stream words
        headers = dict(false_headers)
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

    # One 32-bit word a line: PILOT, HEADER, CARRIER_PHASE and CARRIER_FREQ
    # once the stream has stopped, the last candidate pilot's magnitude M, the
    # LOOP_GAINS value to run with, and 1 when every pilot gives the same
    # correlation, so that the thresholds can be set at M and the header metric
    if "monitors" in result:
        with open(os.path.join(directory, "expected.hex"), "w") as handle:
            handle.write(header)
            for value in result["monitors"]:
                handle.write(f"{value:08x}\n")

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
        if margin < definition.get("dwell_margin", 8):
            raise ValueError(f"{name}: a pilot lies {margin} words from a dwell boundary")
        # cross-check against the word-level model on the written stream
        if definition.get("exact"):
            kp, ki = definition.get("loop_gains", (KP, KI))
            model = MonitoredSystem(case_patterns(definition, patterns), arguments.hypotheses, kp=kp, ki=ki)
        else:
            model = System(patterns, arguments.hypotheses)
        run = model.run(result["lines"], result["switch_word"])
        starts = [entry["start"] for entry in result["frames"]]
        modelled = superframe_tags(run, starts)
        if modelled != tags:
            raise ValueError(f"{name}: word-level model gives tags {modelled}, events give {tags}")
        if definition.get("exact"):
            uniform = "pilot_step" not in definition
            result["monitors"] = monitor_words(run, starts, uniform) + [ki << 8 | kp, int(uniform)]
        seed_line = f"--case {name} --hypotheses {arguments.hypotheses} (pattern seed {PATTERN_SEED})"
        write_case(os.path.join(arguments.output, name), name, definition, result,
                   case_patterns(definition, patterns),
                   arguments.hypotheses, independent, seed_line)
        print(f"  {len(result['lines'])} lines, tags "
              + " ".join(f"{t:02x}" for t in tags)
              + f", lock at {result['prediction'].lock_words}", flush=True)


if __name__ == "__main__":
    main()
