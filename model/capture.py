"""Flit-level part of d2dcap: replay matching, matchers, filter, trigger,
trace beats, counters and the register map."""

from .flit import FLAG_ACK_VALID, FLAG_NAK, beat_int, beats, signature

N_MATCH = 6
ID_VALUE = 0xD2DC0001
DIRECTIONS = ("a", "b")

REPLAY_NONE = 0
REPLAY_MATCH = 1
REPLAY_MISMATCH = 2
REPLAY_NOT_SEEN = 3

# Counter numbers
FLITS = 0
CRC_ERRORS = 1
KEPT = 2
DROPPED_FULL = 3
LOST = 4
REPLAY_MATCHES = 5
REPLAY_MISMATCHES = 6
NOT_SEEN = 7
NAKS = 8
FRAMING_ERRORS = 9
SB_DECODED = 10
SB_UNKNOWN = 11
COUNTERS = 12
COUNTER_MAX = 0xFFFFFFFF

TAG_METADATA = 1 << 11
TAG_CRC_ERROR = 1 << 12
TAG_REPLAY = 1 << 13
TAG_TRIGGER = 1 << 14
TAG_UNSYNC = 1 << 15


class ReplayHistory:
    """Replay matching of one direction against NAKs of the other."""

    def __init__(self):
        self.signatures = [0] * 256
        self.valid = [False] * 256
        self.newest = None
        self.expected = None
        self.armed = False
        self.low = 0

    def clear(self):
        """A reset of either side of the direction. Flits that ended before it, even those
        whose status comes after it in the block's pipeline, are not in the history."""
        self.valid = [False] * 256
        self.newest = None
        self.expected = None
        self.armed = False

    def arm(self, nak_seq):
        self.armed = True
        self.low = (nak_seq + 1) & 0xFF

    def in_window(self, seq):
        if self.newest is None:
            return False
        span = (self.newest - self.low) % 256
        if span == 255:
            # A NAK of the newest original: only the lost flit is a replay
            return seq == self.low
        return (seq - self.low) % 256 <= span

    def good_flit(self, seq, sig):
        if self.armed:
            if self.in_window(seq):
                if not self.valid[seq]:
                    return REPLAY_NOT_SEEN
                if self.signatures[seq] == sig:
                    return REPLAY_MATCH
                return REPLAY_MISMATCH
            self.armed = False
        self.signatures[seq] = sig
        self.valid[seq] = True
        self.newest = seq
        self.expected = (seq + 1) & 0xFF
        return REPLAY_NONE

    def lost_original(self):
        """A lost original: a synchronized flit that failed a CRC, or one that the framing dropped
        while the direction was synchronized, armed or not. Its header may be corrupt or unseen,
        so the entry cleared is the one the next original should have written, and the next
        original is expected one later. While the window is armed the flit may have been a
        replay, so newest, which bounds the window, stays at the newest original seen."""
        if self.expected is None:
            return
        self.valid[self.expected] = False
        if not self.armed:
            self.newest = self.expected
        self.expected = (self.expected + 1) & 0xFF


class Matcher:
    def __init__(self):
        self.control = 0
        self.pattern = 0
        self.mask = 0
        self.active = {"a": 0, "b": 0}

    def flit_hit(self, control, flit_beats, direction):
        if not control & 1:
            return False
        if not (control >> (1 if direction == "a" else 2)) & 1:
            return False
        select = (control >> 8) & 0xFF
        for index, beat in enumerate(flit_beats):
            if (select >> index) & 1 and ((beat ^ self.pattern) & self.mask) == 0:
                return True
        return False


class Sequencer:
    def __init__(self):
        self.enable = False
        self.rearm = False
        self.stage = 0
        self.count = 0
        self.fired = False
        self.out_mask = 0
        self.last_stage = 0
        self.stage_match = [0] * 4
        self.stage_input = [0] * 4
        self.stage_count = [0] * 4

    def event(self, hits):
        """One cycle of matcher hits; returns True when the sequencer fires."""
        if not self.enable or not hits & self.stage_match[self.stage]:
            return False
        self.count += 1
        if self.count < max(1, self.stage_count[self.stage]):
            return False
        self.count = 0
        if self.stage < self.last_stage:
            self.stage += 1
            return False
        self.stage = 0
        if not self.rearm:
            self.enable = False
            self.fired = True
        return True


class Direction:
    def __init__(self, name, receiver):
        self.name = name
        self.receiver = receiver
        self.history = ReplayHistory()
        self.counters = [0] * COUNTERS
        self.keep_all = False
        self.keep_mask = 0
        self.deskew_enable = 0
        self.deskew_words = [0] * 6
        self.trace = []
        self.kept_ends = []
        self.sync = False
        self.override = False
        self.width = 0
        self.repair = 0

    def count(self, number):
        self.counters[number] = min(self.counters[number] + 1, COUNTER_MAX)


class Capture:
    """Processes the flits of both directions and the register program in
    one time order (deskewed word cycles of direction A)."""

    def __init__(self, receiver_a, receiver_b, cfg_maps):
        self.dirs = {"a": Direction("a", receiver_a), "b": Direction("b", receiver_b)}
        for name in DIRECTIONS:
            self.dirs[name].width, self.dirs[name].repair = cfg_maps[name]
        self.matchers = [Matcher() for _ in range(N_MATCH)]
        self.sequencer = Sequencer()
        self.triggers = []
        self.csr_results = []
        self.started = False

    # Traffic

    def flit_start(self, direction, flit):
        for matcher in self.matchers:
            matcher.active[direction] = matcher.control
        state = self.dirs[direction]
        state.sync = flit["sync"]
        state.override = flit["override"]
        state.width, state.repair = flit["width"], flit["repair"]
        flit["controls"] = [matcher.control for matcher in self.matchers]

    def word_reset(self, direction, width, repair):
        """Lock loss of a direction, taken after every flit that ended before it."""
        state = self.dirs[direction]
        state.history.clear()
        state.sync = False
        state.width, state.repair = width, repair

    def flit_dropped(self, direction):
        """A flit that the framing dropped while the direction was synchronized."""
        self.dirs[direction].history.lost_original()

    def flit_ends(self, ended):
        """Flits of both directions whose results fall in one cycle, A first."""
        results = [(direction, flit, self._check(direction, flit)) for direction, flit in ended]
        cycle_hits = 0
        for _, _, hits in results:
            cycle_hits |= hits
        stage_mask = self.sequencer.stage_match[self.sequencer.stage]
        fired = None
        if cycle_hits and self.sequencer.event(cycle_hits):
            for _, flit, hits in results:
                if hits & stage_mask:
                    fired = flit
                    break
        for direction, flit, hits in results:
            trigger = flit is fired
            if trigger:
                self.triggers.append((direction, flit["data"][0]))
            self._store(direction, flit, hits, trigger)

    def _check(self, direction, flit):
        state = self.dirs[direction]
        other = self.dirs["b" if direction == "a" else "a"]
        state.count(FLITS)
        data = flit["data"]
        good = not (flit["crc0_bad"] or flit["crc1_bad"])
        flit["replay"] = REPLAY_NONE
        hits = 0
        if not flit["sync"]:
            return 0
        if good:
            status = state.history.good_flit(data[0], signature(data))
            flit["replay"] = status
            if status == REPLAY_MATCH:
                state.count(REPLAY_MATCHES)
            elif status == REPLAY_MISMATCH:
                state.count(REPLAY_MISMATCHES)
            elif status == REPLAY_NOT_SEEN:
                state.count(NOT_SEEN)
            if data[2] & (FLAG_ACK_VALID | FLAG_NAK) == FLAG_ACK_VALID | FLAG_NAK:
                state.count(NAKS)
                other.history.arm(data[1])
        else:
            state.count(CRC_ERRORS)
            state.history.lost_original()
        flit_beats = [beat_int(beat) for beat in beats(data)]
        for number, matcher in enumerate(self.matchers):
            if matcher.flit_hit(flit["controls"][number], flit_beats, direction):
                hits |= 1 << number
        return hits

    def _store(self, direction, flit, hits, trigger):
        state = self.dirs[direction]
        keep = state.keep_all or bool(hits & state.keep_mask)
        if not keep:
            return
        state.count(KEPT)
        state.kept_ends.append(flit["end"])
        data = flit["data"]
        seq = data[0]
        for index, beat in enumerate(beats(data)):
            state.trace.append((seq | (index << 8), beat_int(beat)))
        metadata = seq << 48
        metadata |= (flit["width"] & 3) << 56
        metadata |= (flit["repair"] & 0xFFF) << 58
        metadata |= int(flit["crc0_bad"]) << 70
        metadata |= int(flit["crc1_bad"]) << 71
        metadata |= flit["replay"] << 72
        metadata |= int(flit["sync"]) << 74
        metadata |= int(trigger) << 75
        metadata |= int(flit["override"]) << 76
        metadata |= hits << 80
        tag = seq | TAG_METADATA
        if flit["crc0_bad"] or flit["crc1_bad"]:
            tag |= TAG_CRC_ERROR
        if flit["replay"]:
            tag |= TAG_REPLAY
        if trigger:
            tag |= TAG_TRIGGER
        if not flit["sync"]:
            tag |= TAG_UNSYNC
        state.trace.append((tag, metadata))

    # Registers

    def access(self, write, address, data=0):
        """One AHB access: returns (okay, read data)."""
        if address & 3:
            return False, 0
        if write:
            return self._write(address, data), 0
        value = self._read(address)
        if value is None:
            return False, 0
        return True, value

    def _direction_of(self, address):
        if 0x100 <= address < 0x180:
            return self.dirs["a"], address - 0x100
        if 0x180 <= address < 0x200:
            return self.dirs["b"], address - 0x180
        return None, None

    def _read(self, address):
        sequencer = self.sequencer
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return int(sequencer.enable) | int(sequencer.rearm) << 1
        if address == 0x008:
            return self.status()
        if address == 0x00C:
            return sequencer.out_mask | sequencer.last_stage << 4
        if 0x010 <= address < 0x020:
            stage = (address - 0x010) // 4
            return sequencer.stage_match[stage] | sequencer.stage_input[stage] << 16
        if 0x020 <= address < 0x030:
            return sequencer.stage_count[(address - 0x020) // 4]
        if address == 0x030:
            return N_MATCH
        state, offset = self._direction_of(address)
        if state is not None:
            if offset == 0x00:
                return int(state.keep_all) | state.keep_mask << 16
            if offset == 0x04:
                return state.deskew_enable
            if 0x08 <= offset < 0x20:
                return state.deskew_words[(offset - 0x08) // 4]
            if 0x20 <= offset < 0x50:
                return state.counters[(offset - 0x20) // 4]
            if offset == 0x50:
                return state.repair | state.width << 12
            return None
        matcher, kind, word = self._matcher_of(address)
        if matcher is None:
            return None
        if kind == "control":
            return matcher.control
        value = matcher.pattern if kind == "pattern" else matcher.mask
        return (value >> (32 * word)) & 0xFFFFFFFF

    def _matcher_of(self, address):
        if 0x200 <= address < 0x200 + 4 * N_MATCH:
            return self.matchers[(address - 0x200) // 4], "control", 0
        if 0x400 <= address < 0x400 + 64 * N_MATCH:
            offset = address - 0x400
            kind = "pattern" if offset % 64 < 32 else "mask"
            return self.matchers[offset // 64], kind, (offset % 32) // 4
        return None, None, None

    def _write(self, address, data):
        sequencer = self.sequencer
        if address in (0x000, 0x008, 0x030):
            return True
        if address == 0x004:
            enable = bool(data & 1)
            if enable and not sequencer.enable:
                sequencer.fired = False
                sequencer.stage = 0
                sequencer.count = 0
            sequencer.enable = enable
            sequencer.rearm = bool(data & 2)
            if data & 4:
                for state in self.dirs.values():
                    state.counters = [0] * COUNTERS
            return True
        if address == 0x00C:
            sequencer.out_mask = data & 0xF
            sequencer.last_stage = (data >> 4) & 3
            return True
        if 0x010 <= address < 0x020:
            stage = (address - 0x010) // 4
            sequencer.stage_match[stage] = data & 0xFFFF
            sequencer.stage_input[stage] = (data >> 16) & 0xF
            return True
        if 0x020 <= address < 0x030:
            sequencer.stage_count[(address - 0x020) // 4] = data & 0xFFFF
            return True
        state, offset = self._direction_of(address)
        if state is not None:
            if offset == 0x00:
                state.keep_all = bool(data & 1)
                state.keep_mask = (data >> 16) & 0xFFFF
                return True
            if offset == 0x04:
                state.deskew_enable = data & 1
                return True
            if 0x08 <= offset < 0x20:
                word = (offset - 0x08) // 4
                state.deskew_words[word] = data & (0xFFFFF if word == 5 else 0xFFFFFFFF)
                return True
            if 0x20 <= offset < 0x54:
                return True
            return False
        matcher, kind, word = self._matcher_of(address)
        if matcher is None:
            return False
        if kind == "control":
            matcher.control = data & 0xFF07
            return True
        if matcher.control & 1 or matcher.active["a"] & 1 or matcher.active["b"] & 1:
            return False
        shift = 32 * word
        keep = ~(0xFFFFFFFF << shift)
        if kind == "pattern":
            matcher.pattern = (matcher.pattern & keep) | (data << shift)
        else:
            matcher.mask = (matcher.mask & keep) | (data << shift)
        return True

    def status(self):
        a = self.dirs["a"]
        b = self.dirs["b"]
        value = int(a.sync) | int(b.sync) << 1
        value |= int(self.sequencer.fired) << 2
        value |= self.sequencer.stage << 3
        value |= int(not self.started) << 5 | int(not self.started) << 6
        value |= int(a.override) << 7 | int(b.override) << 8
        return value

    def deskew_field(self, name):
        field = 0
        for word, value in enumerate(self.dirs[name].deskew_words):
            field |= value << (32 * word)
        return field
