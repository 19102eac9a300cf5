# Monitor register values

from model import cordic
from model.correlator import magnitude
from model.system import System


class MonitoredSystem(System):
    """The word-level model, keeping what the monitor registers show."""

    def measure(self, slot, word, index, corr_i, corr_q):
        if self.locked:
            self.candidate_pilots.append((word, corr_i, corr_q))
        super().measure(slot, word, index, corr_i, corr_q)
        _, _, (_, frequency_correction) = self.pending[-1]
        if frequency_correction:
            self.frequency_moved = True

    def run(self, lines, rate_switch_word=None):
        self.candidate_pilots = []
        self.frequency_moved = False
        result = super().run(lines, rate_switch_word)
        result.candidate_pilots = self.candidate_pilots
        result.frequency_moved = self.frequency_moved
        result.locked_tracker = self.trackers[self.locked_slot] if self.detections else None
        return result


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def monitor_words(result, frame_starts, uniform=True):
    """Return PILOT, HEADER, CARRIER_PHASE, CARRIER_FREQ and the pilot magnitude M.

    Once the stream has stopped the values must not depend on when each
    correction took effect, so the frequency must never move. In a uniform
    case every candidate pilot also gives the same correlation, every header
    the same metric, and the loop sits at the pilots' angle.
    """
    if result.locked_tracker is None or result.frequency_moved:
        raise ValueError("no comb lock, or the loop frequency moved")
    tracker = result.locked_tracker
    _, corr_i, corr_q = result.candidate_pilots[-1]
    last = result.headers[-1]
    if last["start_symbol"] != frame_starts[-1]:
        raise ValueError("the last decoded header is not the last superframe's")

    if uniform:
        pilots = {(i, q) for _, i, q in result.candidate_pilots}
        headers = {h["magnitude"] for h in result.headers if h["start_symbol"] in frame_starts}
        angle, _, _ = cordic.vector(corr_i, corr_q)
        if len(pilots) != 1 or len(headers) != 1 or tracker.phase != angle << 8:
            raise ValueError("pilots, headers or the loop phase differ from one pilot to the next")

    pilot = signed_field(corr_q, 16) << 16 | signed_field(corr_i, 16)
    header = int(last["passes"]) << 25 | last["format"] << 18 | last["magnitude"]
    return [pilot, header, tracker.phase, signed_field(tracker.frequency, 32), magnitude(corr_i, corr_q)]
