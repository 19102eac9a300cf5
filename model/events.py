# Event-level lock and tag prediction

from dataclasses import dataclass, field

DWELL_WORDS = 520
PILOT_SPACING_WORDS = 256
SUPERFRAME_WORDS = 1792
BUFFER_DELAY = 1868
LOCK_MISS_LIMIT = 4
FRAME_MISS_LIMIT = 3
PATTERNS = 16
# results of the last words of a dwell arrive after the next dwell has begun
RESULT_LATENCY_WORDS = 5


def dwells(hypotheses):
    return (PATTERNS + hypotheses - 1) // hypotheses


def pilot_peak(start_symbol):
    return (start_symbol + 31) // 4, (start_symbol % 4 + 3) % 4


@dataclass
class Pilot:
    word: int
    offset: int
    present: bool
    header: object = None


@dataclass
class Header:
    frame: int
    start_word: int
    start_lane: int
    decoded: object


@dataclass
class Prediction:
    tags: dict = field(default_factory=dict)
    lock_words: list = field(default_factory=list)
    loss_words: list = field(default_factory=list)
    commit_words: list = field(default_factory=list)
    margins: list = field(default_factory=list)


def run_acquisition(pilots, pattern, hypotheses, restart_word, end_word, prediction):
    """Yield (event, pilot) pairs for one stretch of scan and lock between restarts."""
    total = dwells(hypotheses)
    dwell = 0
    dwell_start = restart_word
    candidate = None
    locked_word = None
    misses = 0
    for pilot in pilots:
        if pilot.word < restart_word or pilot.word >= end_word:
            continue
        if locked_word is None:
            if not pilot.present:
                continue
            while pilot.word >= dwell_start + DWELL_WORDS:
                dwell_start += DWELL_WORDS
                dwell = (dwell + 1) % total
                candidate = None
            prediction.margins.append(min(pilot.word - dwell_start,
                                          dwell_start + DWELL_WORDS - RESULT_LATENCY_WORDS - pilot.word))
            if pattern // hypotheses != dwell:
                continue
            if candidate is not None and pilot.word - candidate == PILOT_SPACING_WORDS:
                locked_word = pilot.word
                misses = 0
                prediction.lock_words.append(pilot.word)
                yield ("lock", pilot)
            else:
                candidate = pilot.word
            continue
        if (pilot.word - locked_word) % PILOT_SPACING_WORDS:
            continue
        if pilot.present:
            misses = 0
            yield ("candidate", pilot)
        else:
            misses += 1
            yield ("miss", pilot)
            if misses == LOCK_MISS_LIMIT:
                prediction.loss_words.append(pilot.word)
                yield ("loss", pilot)
                # the scan restarts when the result of the missed word arrives
                restart = pilot.word + RESULT_LATENCY_WORDS + 1
                yield from run_acquisition(pilots, pattern, hypotheses, restart, end_word, prediction)
                return


def predict(segments, hypotheses):
    """segments: list of (pilots, pattern, first_word, end_word); pilots carry headers."""
    prediction = Prediction()
    for pilots, pattern, first_word, end_word in segments:
        framing = Framing(prediction)
        for event, pilot in run_acquisition(pilots, pattern, hypotheses, first_word, end_word, prediction):
            if event == "candidate":
                framing.candidate(pilot)
            elif event == "miss":
                framing.missing(pilot)
            elif event == "loss":
                framing.clear()
        framing.clear()
    return prediction


class Framing:
    def __init__(self, prediction):
        self.prediction = prediction
        self.clear()

    def clear(self):
        self.kept = None
        self.held = False
        self.committed = None
        self.previous = None
        self.expected = None
        self.misses = 0

    def candidate(self, pilot):
        header = pilot.header
        passing = header is not None and header.decoded is not None
        if not self.held:
            if not passing:
                return
            kept = self.kept
            if (kept is not None and header.start_word - kept.start_word == SUPERFRAME_WORDS
                    and header.decoded == kept.decoded):
                self.committed = header.decoded
                self.prediction.tags[kept.frame] = header.decoded
                self.prediction.commit_words.append(header.start_word)
                self.held = True
                self.previous = header
                self.expected = header.start_word + SUPERFRAME_WORDS
                self.misses = 0
            else:
                self.kept = header
            return
        # held: only the expected start counts, and pilot blocks before it are ignored
        if header is None or header.start_word != self.expected:
            return
        self.decide(header if passing else None)

    def missing(self, pilot):
        header = pilot.header
        if self.held and header is not None and header.start_word == self.expected:
            self.decide(None)

    def decide(self, header):
        previous = self.previous
        frame = previous.frame
        if (header is not None and previous.decoded is not None and header.decoded == previous.decoded
                and header.decoded != self.committed):
            self.committed = header.decoded
            self.prediction.commit_words.append(header.start_word)
        self.prediction.tags[frame] = self.committed
        self.expected += SUPERFRAME_WORDS
        if header is None:
            self.misses += 1
            self.previous = Header(frame + 1, previous.start_word + SUPERFRAME_WORDS, previous.start_lane, None)
            if self.misses == FRAME_MISS_LIMIT:
                self.clear()
        else:
            self.misses = 0
            self.previous = header
