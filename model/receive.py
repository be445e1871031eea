"""Receive side of one direction: deskew, framing, lane map, descrambling."""

from . import lanes
from .flit import crc_errors
from .scrambler import Scrambler
from .transmit import SB_MAP_UPDATE, SB_RETRAIN_EXIT, StimulusError

DESKEW_DELAY = 2
FRAMING_ERRORS = 9
SB_DECODED = 10
SB_UNKNOWN = 11
OVERRIDE_TIMEOUT = 16


class Receiver:
    """Turns physical lane words into flits.

    Time is counted in deskewed word cycles: the deskewed word t is the one
    whose earliest lane was presented in word cycle t. Sideband messages are
    decoded at their word cycle index and apply to the first flit that
    starts after it; the stimulus must leave no flit start within 7 word
    cycles after the message, which makes the switch flit independent of the
    clock phase.
    """

    def __init__(self, skew_field, width, repair):
        self.cfg_selects = lanes.selects_from_field(skew_field)
        self.deskew = lanes.Deskew(self.cfg_selects)
        self.width = width
        self.repair = repair
        self.scrambler = Scrambler()
        self.sync = False
        self.override = False
        self.flits = []
        self.framing_errors = 0
        self.sb_decoded = 0
        self.sb_unknown = 0
        self.pending = None
        self.current = None
        self.override_switches = []
        self.count_events = []
        self.lost_flits = 0
        self.relocks = 0

    def run(self, words, sideband, commits=(), tail=64, relocks=()):
        """commits: (word cycle, enable, 180-bit select field) of override commits.

        relocks: (word cycle, 180-bit select field, width, repair) of lock losses. The word at
        that cycle is the first one written after lock rises again, and the configuration is
        the PHY's at that rise. A message sent while lock was low has the cycle of that word.
        """
        messages = list(sideband)
        commits = sorted(commits)
        relocks = sorted(relocks)
        pending_commit = None
        total = len(words) + tail
        for cycle in range(total):
            while relocks and relocks[0][0] <= cycle:
                self.relock(*relocks.pop(0)[1:])
            while messages and messages[0][0] <= cycle - DESKEW_DELAY:
                self._decode(*messages.pop(0))
            while commits and commits[0][0] <= cycle:
                if pending_commit is not None:
                    raise StimulusError("override commit while one is pending")
                pending_commit = commits.pop(0)
            word = words[cycle] if cycle < len(words) else 0
            saved = list(self.deskew.window)
            out = self.deskew.push(word)
            if pending_commit is not None:
                first = out[lanes.VALID_LANE] == lanes.VALID_FIRST
                if first or cycle >= pending_commit[0] + OVERRIDE_TIMEOUT:
                    _, enable, field = pending_commit
                    selects = lanes.selects_from_field(field) if enable else self.cfg_selects
                    self.deskew.window = saved
                    self.deskew.selects = selects
                    out = self.deskew.push(word)
                    self.override = bool(enable)
                    self.sync = False
                    # Framing restarts: the open flit is dropped without a count
                    self.current = None
                    self.override_switches.append(cycle)
                    pending_commit = None
            self._frame(cycle - DESKEW_DELAY, out)
        if pending_commit is not None or messages:
            raise StimulusError("override commit or message after the end of the run")
        return self.flits

    def relock(self, skew_field, width, repair):
        """A word-domain reset: the flit in progress is lost, the direction is unsynchronized,
        an unapplied message is dropped, the map is the PHY's configuration at the rise of
        lock, and the valid lane of the deskew window reads idle."""
        if self.current is not None:
            self.current = None
            self.lost_flits += 1
        self.sync = False
        self.pending = None
        self.width = width
        self.repair = repair
        self.cfg_selects = lanes.selects_from_field(skew_field)
        if not self.override:
            self.deskew.selects = list(self.cfg_selects)
        self.deskew.window[lanes.VALID_LANE] = 0
        self.relocks += 1

    def _decode(self, index, word):
        code = (word >> 56) & 0xFF
        if code == SB_MAP_UPDATE:
            action = ("map", (word >> 12) & 3, word & 0xFFF)
        elif code == SB_RETRAIN_EXIT:
            action = ("retrain",)
        else:
            self.sb_unknown += 1
            self.count_events.append((index, SB_UNKNOWN))
            return
        self.sb_decoded += 1
        self.count_events.append((index, SB_DECODED))
        if self.pending is not None:
            raise StimulusError("message while another is in flight")
        self.pending = (index, action)

    def _framing_error(self, time):
        self.framing_errors += 1
        self.count_events.append((time, FRAMING_ERRORS))

    def _frame(self, time, out):
        code = out[lanes.VALID_LANE]
        if code == lanes.VALID_FIRST:
            if self.current is not None:
                self.current = None
                self._framing_error(time)
            self._start(time)
            self._take(time, out)
        elif code == lanes.VALID_DATA:
            # Data codes with no flit open are the rest of a flit already
            # dropped, and are passed over without a count
            if self.current is not None:
                self._take(time, out)
        elif code == lanes.VALID_IDLE:
            if self.current is not None:
                self.current = None
                self._framing_error(time)
        else:
            # Any other code is one framing error, and the word is taken as
            # idle: an open flit is dropped with it and not counted again
            self._framing_error(time)
            self.current = None

    def _start(self, time):
        if self.pending is not None:
            index, action = self.pending
            if time < index + 7:
                raise StimulusError("flit start %d within 7 word cycles of a message at %d" % (time, index))
            if action[0] == "map":
                self.width, self.repair = action[1], action[2]
            else:
                self.scrambler.reset()
                self.sync = True
            self.pending = None
        self.current = {"start": time, "sync": self.sync, "override": self.override,
                        "width": self.width, "repair": self.repair,
                        "words": [], "beats": []}

    def _take(self, time, out):
        flit = self.current
        flit["words"].append(out)
        per_beat = 1 if lanes.width_mode(flit["width"]) == lanes.FULL else 2
        if len(flit["words"]) == per_beat:
            beat = lanes.words_to_beat(flit["words"], flit["width"], flit["repair"])
            flit["beats"].append(self.scrambler.apply(beat))
            flit["words"] = []
        if len(flit["beats"]) == 8:
            data = b"".join(flit["beats"])
            crc0_bad, crc1_bad = crc_errors(data)
            self.flits.append({"start": flit["start"], "end": time, "data": data,
                               "sync": flit["sync"], "override": flit["override"],
                               "width": flit["width"], "repair": flit["repair"],
                               "crc0_bad": crc0_bad, "crc1_bad": crc1_bad})
            self.current = None
