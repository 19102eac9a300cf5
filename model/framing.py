# Framing and format agreement

from dataclasses import dataclass

SUPERFRAME_WORDS = 1792
HEADER_DEADLINE = 64
FRAME_MISS_LIMIT = 3


@dataclass
class Tag:
    time: int
    start_word: int
    start_lane: int
    format: int


class Framing:
    def __init__(self):
        self.tags = []
        self.commits = []
        self.clear()

    def clear(self):
        self.held = False
        self.kept = None
        self.committed = None
        self.previous = None
        self.expected = None
        self.misses = 0

    def header_done(self, time, passes, format_value, start_word, start_lane):
        header = (start_word, start_lane, format_value if passes else None)
        if not self.held:
            if not passes:
                return
            kept = self.kept
            if kept is not None and start_word - kept[0] == SUPERFRAME_WORDS and format_value == kept[2]:
                self.committed = format_value
                self.commits.append((time, format_value))
                self.tags.append(Tag(time, kept[0], kept[1], format_value))
                self.held = True
                self.previous = header
                self.expected = start_word + SUPERFRAME_WORDS
                self.misses = 0
            else:
                self.kept = header
            return
        if start_word != self.expected:
            return
        self.decide(time, header)

    def tick(self, time):
        """Call once per valid word with its index: a header not decoded by the deadline is a miss."""
        if self.held and time == self.expected + HEADER_DEADLINE:
            self.decide(time, (self.expected, self.previous[1], None))

    def decide(self, time, header):
        previous = self.previous
        if (header[2] is not None and previous[2] is not None and header[2] == previous[2]
                and header[2] != self.committed):
            self.committed = header[2]
            self.commits.append((time, header[2]))
        self.tags.append(Tag(time, previous[0], previous[1], self.committed))
        self.previous = header
        self.expected += SUPERFRAME_WORDS
        if header[2] is None:
            self.misses += 1
            if self.misses == FRAME_MISS_LIMIT:
                self.clear()
        else:
            self.misses = 0
