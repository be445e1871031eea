"""Transmit side: builds the physical lane words that the PHY delivers."""

import random

from . import lanes
from .scrambler import Scrambler

SB_MAP_UPDATE = 0xA1
SB_RETRAIN_EXIT = 0xA3
MESSAGE_ADVANCE = 7
MESSAGE_SPACING = 16


class StimulusError(Exception):
    pass


def map_update_word(width, repair):
    return (SB_MAP_UPDATE << 56) | ((width & 3) << 12) | (repair & 0xFFF)


def retrain_exit_word():
    return SB_RETRAIN_EXIT << 56


class Transmitter:
    """One direction of the link as seen at the PHY tap.

    Items are appended in time order. A map update or retrain exit is sent
    `advance` word cycles before the first word of the next flit, which is the
    flit it applies to; it must also come at least one word cycle after the
    first word of the flit before.
    """

    def __init__(self, width, repair, seed, garbage=True):
        self.width = width
        self.repair = repair
        self.scrambler = Scrambler()
        self.random = random.Random(seed)
        self.garbage = garbage
        self.words = []
        self.sideband = []
        self.flits = []
        self.pending = None
        self.last_flit_start = None
        self.last_message = None

    @property
    def index(self):
        return len(self.words)

    def _garbage_byte(self):
        return self.random.randrange(256) if self.garbage else 0

    def idle(self, count, fill=False):
        for _ in range(count):
            word = [0] * lanes.LANES
            if fill:
                for lane in range(lanes.LANES):
                    if lane != lanes.VALID_LANE:
                        word[lane] = self.random.randrange(256)
            self.words.append(lanes.pack_word(word))

    def bad_valid_word(self, code):
        word = [0] * lanes.LANES
        word[lanes.VALID_LANE] = code
        self.words.append(lanes.pack_word(word))

    def sideband_word(self, word, index=None):
        """A sideband word at `index` (default: the next word cycle)."""
        index = self.index if index is None else index
        if any(index == placed for placed, _ in self.sideband):
            raise StimulusError("two sideband words in one word cycle")
        self.sideband.append((index, word))
        self.sideband.sort()

    def map_update(self, width, repair, advance=MESSAGE_ADVANCE):
        self._message(map_update_word(width, repair), ("map", width, repair), advance)

    def retrain_exit(self, advance=MESSAGE_ADVANCE):
        self._message(retrain_exit_word(), ("retrain",), advance)

    def _message(self, word, action, advance):
        if self.pending is not None:
            raise StimulusError("one message in flight at a time")
        if advance < MESSAGE_ADVANCE:
            raise StimulusError("message advance below 7 word cycles")
        self.pending = (word, action, advance)

    def flit(self, data, stop_after=None):
        """Send a flit (bytes as they reach the receiver, errors included).

        stop_after cuts the flit after that many words (a flit that ends
        early); its beats still advance the scrambler.
        """
        start = self.index
        if self.pending is not None:
            word, action, advance = self.pending
            index = start - advance
            if self.last_flit_start is not None and index < self.last_flit_start + 1:
                raise StimulusError("message less than 1 word after the previous flit start")
            if self.last_message is not None and index < self.last_message + MESSAGE_SPACING:
                raise StimulusError("messages less than 16 word cycles apart")
            if index < 0:
                raise StimulusError("message before word cycle 0")
            self.sideband_word(word, index)
            self.last_message = index
            if action[0] == "map":
                self.width, self.repair = action[1], action[2]
            else:
                self.scrambler.reset()
            self.pending = None
        self.last_flit_start = start
        used = lanes.used_lanes(self.width, self.repair)
        words = []
        for beat_index in range(8):
            beat = data[32 * beat_index:32 * beat_index + 32]
            scrambled = self.scrambler.apply(beat)
            for part in lanes.beat_to_words(scrambled, self.width, self.repair):
                word = [0] * lanes.LANES
                for lane in range(lanes.VALID_LANE):
                    word[lane] = part[lane] if lane in used else self._garbage_byte()
                word[lanes.VALID_LANE] = lanes.VALID_FIRST if not words else lanes.VALID_DATA
                word[lanes.TRACK_LANE] = self._garbage_byte()
                words.append(lanes.pack_word(word))
        if stop_after is not None:
            words = words[:stop_after]
        self.words.extend(words)
        self.flits.append({"start": start, "data": bytes(data), "width": self.width,
                           "repair": self.repair, "complete": stop_after is None})
        return start

    def note_sideband_index(self, index):
        """Keep later messages 16 word cycles after a sideband word placed by hand."""
        self.last_message = index
