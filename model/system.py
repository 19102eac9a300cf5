# Word-level system model

from dataclasses import dataclass, field

import numpy as np

from model import header as header_model
from model.correlator import PEAK_THRESHOLD, StreamCorrelator
from model.framing import Framing
from model.stream import word_to_symbols
from model.tracker import KI, KP, Tracker

DWELL_WORDS = 520
PILOT_SPACING = 256
SUPERFRAME_WORDS = 1792
BUFFER_DELAY = 1868
OUTPUT_DELAY = BUFFER_DELAY + 1
LOCK_MISS_LIMIT = 4
PATTERNS = 16
LINE_WORDS = 16
# pipeline depths in words, for a stream without gaps
RESULT_LATENCY = 5
UPDATE_LATENCY = 12
DECODE_LATENCY = 3


@dataclass
class Output:
    data: int
    user: int
    last: bool


@dataclass
class Decode:
    start_symbol: int
    soft: list = field(default_factory=lambda: [None] * header_model.HEADER_SYMBOLS)


@dataclass
class Result:
    outputs: list
    tags: list
    detections: list
    losses: list
    headers: list
    commits: list
    first_locked_output: int


def read_stream(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            lines.append((int(line[0], 16), int(line[1:], 16)))
    return lines


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            patterns.append([(word >> (2 * k)) & 3 for k in range(32)])
    return patterns


class System:
    def __init__(self, patterns, hypotheses=4, peak_threshold=PEAK_THRESHOLD,
                 header_threshold=header_model.HEADER_THRESHOLD, kp=KP, ki=KI):
        self.patterns = [list(p) for p in patterns]
        self.hypotheses = hypotheses
        self.dwells = (PATTERNS + hypotheses - 1) // hypotheses
        self.peak_threshold = peak_threshold
        self.header_threshold = header_threshold
        self.kp = kp
        self.ki = ki

    # acquisition
    def restart(self, index):
        self.locked = False
        self.dwell = 0
        self.dwell_start = index
        self.candidates = [None] * self.hypotheses
        self.pending = []
        self.decodes = []
        for tracker in self.trackers:
            tracker.clear()
        self.framing.clear()

    def slot_pattern(self, slot):
        pattern = slot + self.hypotheses * self.dwell
        return pattern if pattern < PATTERNS else None

    def measure(self, slot, word, index, corr_i, corr_q):
        correction, _, _ = self.trackers[slot].measure(corr_i, corr_q, index - word)
        self.pending.append((max(index + 1, word + UPDATE_LATENCY), slot, correction))

    def result(self, word, index):
        if not self.locked:
            if word < self.dwell_start:
                return
            for slot in range(self.hypotheses):
                pattern = self.slot_pattern(slot)
                if pattern is None:
                    continue
                hit, offset, corr_i, corr_q, _ = self.correlator.peak(word, pattern, self.peak_threshold)
                if not hit:
                    continue
                self.measure(slot, word, index, corr_i, corr_q)
                candidate = self.candidates[slot]
                if not self.locked and candidate == (word - PILOT_SPACING, offset):
                    self.locked = True
                    self.locked_slot = slot
                    self.locked_pattern = pattern
                    self.locked_offset = offset
                    self.lock_word = word
                    self.misses = 0
                    self.detections.append((word, pattern, offset))
                else:
                    self.candidates[slot] = (word, offset)
            return

        if word <= self.lock_word or (word - self.lock_word) % PILOT_SPACING:
            return
        hit, offset, corr_i, corr_q, _ = self.correlator.peak(word, self.locked_pattern, self.peak_threshold)
        if hit and offset == self.locked_offset:
            self.misses = 0
            self.measure(self.locked_slot, word, index, corr_i, corr_q)
            self.decodes.append(Decode(4 * word + offset + 1))
            return
        self.misses += 1
        if self.misses == LOCK_MISS_LIMIT:
            self.losses.append(word)
            self.restart(index)

    # header decoder
    def derotate(self, index):
        word = index - LINE_WORDS
        if not self.locked or word < 0:
            return
        tracker = self.trackers[self.locked_slot]
        symbols = word_to_symbols(self.words[word])
        for decode in list(self.decodes):
            for lane in range(4):
                k = 4 * word + lane - decode.start_symbol
                if 0 <= k < header_model.HEADER_SYMBOLS:
                    angle = header_model.lane_angle(tracker.phase, tracker.frequency, lane)
                    decode.soft[k] = header_model.soft_value(*symbols[lane], angle)
            if decode.soft[-1] is not None:
                self.decodes.remove(decode)
                self.finished.append((index + DECODE_LATENCY, decode))

    def header_done(self, index):
        for item in [item for item in self.finished if item[0] == index]:
            self.finished.remove(item)
            _, decode = item
            passes, format_value, row, magnitude = header_model.decode(decode.soft, self.header_threshold)
            start = decode.start_symbol - 32
            self.headers.append(dict(index=index, start_symbol=start, passes=passes, format=format_value,
                                     row=row, magnitude=magnitude))
            self.framing.header_done(index, passes, format_value, start // 4, start % 4)

    def run(self, lines, rate_switch_word=None):
        self.words = [word for valid, word in lines if valid]
        symbols = np.array([complex(i, q) for word in self.words for i, q in word_to_symbols(word)])
        self.correlator = StreamCorrelator(symbols, self.patterns)
        self.trackers = [Tracker(self.kp, self.ki) for _ in range(self.hypotheses)]
        self.framing = Framing()
        self.detections = []
        self.losses = []
        self.headers = []
        self.finished = []
        cleared_at = []
        self.restart(0)

        for index in range(len(self.words)):
            # rate switch between two streams
            if index == rate_switch_word:
                self.restart(index)
                cleared_at.append(index)

            # phase accumulators
            for tracker in self.trackers:
                if index > 0:
                    tracker.advance()
            for item in [item for item in self.pending if item[0] == index]:
                self.pending.remove(item)
                self.trackers[item[1]].apply(item[2], False)

            # dwell schedule
            if not self.locked and index == self.dwell_start + DWELL_WORDS:
                self.dwell = (self.dwell + 1) % self.dwells
                self.dwell_start = index
                self.candidates = [None] * self.hypotheses
                self.pending = []
                for tracker in self.trackers:
                    tracker.clear()

            self.derotate(index)
            if index >= RESULT_LATENCY:
                self.result(index - RESULT_LATENCY, index)
            self.header_done(index)
            self.framing.tick(index)

        # tags that a rate switch cleared before their superframe began to leave
        tags = []
        for tag in self.framing.tags:
            cut = [c for c in cleared_at if tag.time <= c]
            if cut and tag.start_word + OUTPUT_DELAY >= cut[0]:
                continue
            tags.append(tag)
        queue = sorted(tags, key=lambda t: t.start_word)
        outputs = self.format_output(queue, cleared_at)
        first_locked = next((j for j, out in enumerate(outputs) if out.user >> 7), None)
        return Result(outputs, tags, self.detections, self.losses, self.headers, self.framing.commits,
                      first_locked)

    def format_output(self, queue, cleared_at):
        outputs = []
        lane = 0
        remaining = 0
        user = 0
        queue = list(queue)
        for j in range(len(self.words) - OUTPUT_DELAY):
            time = j + OUTPUT_DELAY
            if remaining and time in cleared_at:
                remaining = 0
            if not remaining and queue and queue[0].start_word == j and queue[0].time <= time:
                tag = queue.pop(0)
                lane = tag.start_lane
                remaining = SUPERFRAME_WORDS
                user = 0x80 | tag.format
            while queue and queue[0].start_word < j:
                queue.pop(0)
            current = self.words[j]
            following = self.words[j + 1]
            data = (current >> (16 * lane)) | ((following << (16 * (4 - lane))) if lane else 0)
            data &= (1 << 64) - 1
            if remaining:
                remaining -= 1
                outputs.append(Output(data, user, remaining == 0))
            else:
                outputs.append(Output(data, 0, False))
        return outputs


def superframe_tags(result, starts):
    """Tag format for each superframe start symbol, 0 where untagged."""
    by_start = {4 * tag.start_word + tag.start_lane: tag.format for tag in result.tags}
    return [by_start.get(start, 0) for start in starts]
