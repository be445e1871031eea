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
        self.drop = None
        self.drops = []
        self.override_switches = []
        self.count_events = []
        self.lost_flits = 0
        self.relocks = 0
        self.sync_losses = []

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
                    self.drop = None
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
        self.drop = None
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
        first = code == lanes.VALID_FIRST
        data = code == lanes.VALID_DATA
        idle = code == lanes.VALID_IDLE
        if not (first or data or idle):
            # Any other code is one framing error wherever it falls
            self._framing_error(time)
        if self.current is not None:
            if data:
                self._take(time, out)
                return
            # Any other code breaks the open flit: one framing error (the illegal code's above),
            # and the word becomes a word of the dropped flit, which runs on
            if first or idle:
                self._framing_error(time)
            flit = self.current
            self.current = None
            self.drop = {"half": lanes.width_mode(flit["width"]) != lanes.FULL, "count": flit["count"],
                         "sync": flit["sync"], "abort_due": True}
            self._drop_word(time)
            return
        if self.drop is not None:
            if data or not (first or idle):
                self._drop_word(time)
                return
            # A first or idle code ends the dropped flit. Unless its words make whole flits,
            # the LFSRs may be out of step with the transmitter's.
            drop = self.drop
            self.drop = None
            per_flit = 16 if drop["half"] else 8
            if drop["count"] % per_flit != 0:
                self._lose_sync(time)
        if first:
            self._start(time)
            self._take(time, out)
        elif data or not idle:
            self._loose_start(time)

    def _loose_start(self, time):
        """A data or illegal code with no flit open: the first word of a flit whose first-word
        code was broken. While a retrain exit, or a map update that changes the words per beat,
        is armed, that flit may be the switch flit, at which the transmitter switched: a retrain
        exit is cancelled, and sync clears either way."""
        half = lanes.width_mode(self.width) != lanes.FULL
        if self.pending is not None:
            index, action = self.pending
            if time < index + 7:
                raise StimulusError("broken first word %d within 7 word cycles of a message at %d" % (time, index))
            if action[0] == "retrain":
                self.pending = None
                self._lose_sync(time)
            elif (lanes.width_mode(action[1]) != lanes.FULL) != half:
                self._lose_sync(time)
        self.drop = {"half": half, "count": 0, "sync": self.sync, "abort_due": True}
        # Its own beat is a guess at the first word and carries no abort
        if not half:
            self.scrambler.apply(bytes(32))
        self.drop["count"] = 1

    def _drop_word(self, time):
        """One word of a dropped flit: a beat at full width, one per two words in degrade, which
        advances the LFSRs as the transmitter's did. The first such beat from the flit's second
        word on is the dropped flit's beat to the replay stage."""
        drop = self.drop
        if not drop["half"] or drop["count"] % 2 == 1:
            self.scrambler.apply(bytes(32))
            if drop["abort_due"]:
                drop["abort_due"] = False
                self.drops.append({"time": time, "sync": drop["sync"]})
        drop["count"] = (drop["count"] + 1) % 16

    def _lose_sync(self, time):
        if self.sync:
            self.sync_losses.append(time)
        self.sync = False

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
                        "words": [], "beats": [], "count": 0}

    def _take(self, time, out):
        flit = self.current
        flit["words"].append(out)
        flit["count"] += 1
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
