"""Test cases of the bench, written by the reference model (python3 -m model.gen_cases)."""

import os
import random
import sys

from . import flit as flits
from . import lanes
from .capture import REPLAY_MATCH, REPLAY_NONE, REPLAY_NOT_SEEN, TAG_METADATA
from .casefiles import write_case
from .run import expected
from .transmit import Transmitter

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FIRST_FLIT = 24
CORE_PERIOD_NS = 0.7407
TRACE_ADDRESSES = 1536


class Source:
    """One direction's traffic: originals with running sequence numbers, replays."""

    def __init__(self, tx, seed, first_seq=0):
        self.tx = tx
        self.random = random.Random(seed)
        self.seq = first_seq & 0xFF
        self.sent = {}
        self.ack = self.random.randrange(256)
        self.in_step = True
        self.synced = None

    @property
    def index(self):
        return self.tx.index

    def idle(self, count, fill=False):
        self.tx.idle(count, fill)

    def lose_step(self):
        """The receiver's LFSRs fall out of step here, and the flits until the next retrain exit
        arrive unsynchronized with scrambled data."""
        self.in_step = False
        if self.synced is not None:
            self.synced = False

    def lose_sync(self):
        """The direction clears its synchronized state here with its LFSRs still in step, so the
        flits until the next retrain exit arrive unsynchronized with their own data."""
        if self.synced is not None:
            self.synced = False

    def track_sync(self):
        """From here on every flit's synchronized state is checked: unsynchronized up to the
        first retrain exit."""
        self.synced = False

    def retrain_exit(self):
        self.tx.retrain_exit()
        self.in_step = True
        if self.synced is not None:
            self.synced = True

    def pad_to(self, index, fill=False):
        if index < self.index:
            raise ValueError("cannot pad back to %d from %d" % (index, self.index))
        self.tx.idle(index - self.index, fill)

    def _header_ack(self):
        self.ack = (self.ack + 1) & 0xFF
        return self.ack

    def original(self, markers=(), corrupt=(), nak=None, seq=None, stop_after=None):
        """Send the next original flit; returns (start, end, seq)."""
        seq = self.seq if seq is None else seq
        payload = bytearray(self.random.randbytes(flits.PAYLOAD_BYTES))
        data = flits.build(seq, 0, 0, bytes(payload))
        data = place_markers(data, markers)
        self.sent[seq] = flits.payload_of(data)
        self.seq = (seq + 1) & 0xFF
        return self._send(seq, self.sent[seq], nak, 0, corrupt, stop_after)

    def replay(self, seq, changed=False, corrupt=(), nak=None):
        payload = bytearray(self.sent[seq])
        if changed:
            payload[40] ^= 0x5A
        return self._send(seq, bytes(payload), nak, flits.FLAG_REPLAY, corrupt, None)

    def _send(self, seq, payload, nak, extra_flags, corrupt, stop_after):
        if nak is None:
            ack_seq = self._header_ack()
            flags = flits.FLAG_ACK_VALID
        else:
            ack_seq = nak & 0xFF
            flags = flits.FLAG_ACK_VALID | flits.FLAG_NAK
        data = bytearray(flits.build(seq, ack_seq, flags | extra_flags, payload))
        for position, bits in corrupt:
            data[position] ^= bits
        start = self.tx.flit(bytes(data), stop_after=stop_after)
        self.tx.flits[-1]["in_step"] = self.in_step
        self.tx.flits[-1]["synced"] = self.synced
        words = lanes.words_per_flit(self.tx.width)
        if stop_after is not None:
            words = stop_after
        return start, start + words - 1, seq


def place_markers(data, markers):
    """markers: (flit byte offset, bytes) written into the payload."""
    data = bytearray(data)
    for offset, value in markers:
        for position in range(offset, offset + len(value)):
            assert position in flits.PAYLOAD0 or position in flits.PAYLOAD1
        data[offset:offset + len(value)] = value
    return flits.set_crcs(data)


# Register program helpers

def matcher_writes(number, beat, offset, value, directions, extra_beats=0):
    """Program matcher `number` to find `value` at byte `offset` of beat `beat`."""
    pattern = int.from_bytes(value, "little") << (8 * offset)
    mask = ((1 << (8 * len(value))) - 1) << (8 * offset)
    program = []
    for word in range(8):
        program.append(("write", 0x400 + 64 * number + 4 * word, (pattern >> (32 * word)) & 0xFFFFFFFF))
    for word in range(8):
        program.append(("write", 0x420 + 64 * number + 4 * word, (mask >> (32 * word)) & 0xFFFFFFFF))
    return program, matcher_control(beat, directions, extra_beats)


def matcher_control(beat, directions, extra_beats=0, enable=True):
    control = int(enable)
    if "a" in directions:
        control |= 2
    if "b" in directions:
        control |= 4
    control |= ((1 << beat) | extra_beats) << 8
    return control


def counter_reads(name):
    base = 0x120 if name == "a" else 0x1A0
    program = []
    for number in range(12):
        # Words lost to the word-domain reset at lock depend on when the
        # core saw it, so counter 4 is read without a compare.
        kind = "read_ignore" if number == 4 else "read"
        program.append((kind, base + 4 * number))
    return program


def final_reads(end_index):
    program = [("wait", end_index)]
    program += counter_reads("a") + counter_reads("b")
    program += [("read", 0x150), ("read", 0x1D0), ("read", 0x008), ("read", 0x004)]
    return program


def random_skew(rng, clamp_lanes=()):
    selects = [rng.randrange(17) for _ in range(lanes.LANES)]
    for lane in clamp_lanes:
        selects[lane] = rng.randrange(17, 32)
    return lanes.field_from_selects(selects), [min(value, 16) for value in selects]


def finish(cfg, sources, program, segments=None, tail=8):
    words = {}
    sideband = {}
    for name in ("a", "b"):
        source = sources[name]
        source.idle(tail)
        delays = lanes.selects_from_field(cfg[name]["skew"])
        skew_segments = (segments or {}).get(name, [(0, delays)])
        words[name] = lanes.apply_skew(source.tx.words, skew_segments)
        sideband[name] = list(source.tx.sideband)
    return {"cfg": cfg, "words": words, "sideband": sideband, "program": program,
            "sent": {name: sources[name].tx.flits for name in ("a", "b")}}


def make_sources(rng, cfg, first_seq, garbage=True):
    sources = {}
    for name in ("a", "b"):
        tx = Transmitter(cfg[name]["width"], cfg[name]["repair"], rng.randrange(1 << 30), garbage)
        sources[name] = Source(tx, rng.randrange(1 << 30), first_seq[name])
    return sources


MARK_A = (32 + 4, b"\xC3\x5A\x96\x0F")
MARK_B = (160 + 10, b"\x3C\xA5\x69\xF0")
MARK_C = (96 + 20, b"\x81\x42\x24\x18\xE7")


def line_rate_case(seed, peak):
    """workload and peak: both directions back to back, B four words behind A.

    A B flit ends four word cycles after the A flit of the same slot, so a
    NAK in B slot j arms A between A's slots j and j + 1 with four word
    cycles of margin each way, and A's slot j + 1 is the first replay.
    The matcher markers that feed the trigger are at least 10 slots apart,
    so the order of trigger events and the marked flit are fixed.
    """
    rng = random.Random(seed)
    cfg = {}
    for direction in ("a", "b"):
        skew, _ = random_skew(rng, clamp_lanes=(rng.randrange(36),))
        cfg[direction] = {"skew": skew, "width": 0, "repair": 0}
    sources = make_sources(rng, cfg, {"a": 200, "b": 64})
    a, b = sources["a"], sources["b"]
    slots = 150
    a.tx.retrain_exit()
    b.tx.retrain_exit()
    a.pad_to(FIRST_FLIT)
    b.pad_to(FIRST_FLIT + 4)

    # Replays in A after a NAK in B slot j: (slot, replays, changed replay)
    episodes = {30: (2, None), 60: (2, 1), 100: (3, None)}
    a_crc = {45: ((50, 0x10),), 120: ((200, 0x01),)}
    b_crc = {80: ((10, 0x80), (140, 0x02))}
    # A NAK flit in B with a CRC error arms nothing
    b_bad_nak = 110
    if peak:
        # Sequence numbers rise by one a slot, with no replays, and the trigger markers sit on
        # even sequence numbers, so the kept flits are exactly every second one.
        episodes = {}
        b_bad_nak = None
        a_marks = {20: MARK_A, 50: MARK_A, 96: MARK_A, 110: MARK_A}
        b_marks = {36: MARK_B, 70: MARK_B, 86: MARK_B, 126: MARK_B, 140: MARK_B}
        map_slot = None
    else:
        a_marks = {40: MARK_A, 75: MARK_A, 130: MARK_A}
        b_marks = {20: MARK_B, 90: MARK_B, 140: MARK_B}
        map_slot = 70
    replay_queue = []
    for slot in range(slots):
        if slot == map_slot:
            a.tx.map_update(0, 0x020 | 7)
        if replay_queue:
            seq, changed = replay_queue.pop(0)
            a.replay(seq, changed)
        else:
            markers = [a_marks[slot]] if slot in a_marks else []
            a.original(markers=markers, corrupt=a_crc.get(slot, ()))
        markers = [b_marks[slot]] if slot in b_marks else []
        if slot in episodes:
            count, changed = episodes[slot]
            newest = (a.seq - 1) & 0xFF
            nak = (newest - count) & 0xFF
            b.original(markers=markers, nak=nak)
            for position in range(count):
                replay_queue.append(((nak + 1 + position) & 0xFF, position == changed))
        elif slot == b_bad_nak:
            b.original(markers=markers, nak=(a.seq - 3) & 0xFF, corrupt=((5, 0x04),))
        else:
            b.original(markers=markers, corrupt=b_crc.get(slot, ()))
    end = max(a.index, b.index) + 100

    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    writes, control0 = matcher_writes(0, 1, MARK_A[0] - 32, MARK_A[1], "a")
    program += writes
    writes, control1 = matcher_writes(1, 5, MARK_B[0] - 160, MARK_B[1], "b")
    program += writes
    # Matcher 2 flags NAK flits of both directions (byte 2 bits 1:0)
    program += [("write", 0x400 + 128, 0x00030000), ("write", 0x420 + 128, 0x00030000)]
    program += [("write", 0x200, control0), ("write", 0x204, control1),
                ("write", 0x208, matcher_control(0, "ab"))]
    if peak:
        # Matcher 3 keeps flits with an even sequence number
        program += [("write", 0x400 + 192, 0), ("write", 0x420 + 192, 1),
                    ("write", 0x20C, matcher_control(0, "ab"))]
        keep = (1 << 3) << 16
        program += [("write", 0x100, keep), ("write", 0x180, keep)]
        program += [("write", 0x010, 0x3), ("write", 0x020, 3), ("write", 0x00C, 0x9)]
        program += [("write", 0x004, 3), ("read", 0x004)]
    else:
        program += [("write", 0x010, 0x1), ("write", 0x020, 2),
                    ("write", 0x014, 0x2), ("write", 0x024, 1),
                    ("write", 0x00C, 0x5 | 1 << 4), ("write", 0x004, 1), ("read", 0x004)]
    program += [("read", 0x150), ("read", 0x1D0), ("read", 0x008)]
    program += final_reads(end)
    stimulus = finish(cfg, sources, program)
    stimulus["word_ns"] = CORE_PERIOD_NS if peak else 1.0
    if peak:
        intended = [("a", 50), ("a", 96), ("b", 140)]
    else:
        intended = [("b", 90)]
    stimulus["intended_triggers"] = [(direction, slot_seq(stimulus, direction, slot))
                                     for direction, slot in intended]
    return stimulus


def slot_seq(stimulus, direction, slot):
    return stimulus["sent"][direction][slot]["data"][0]


def repair_case(seed):
    """repair: spare repair in each half, half-width degrade on each half, then two updates
    one flit apart."""
    rng = random.Random(seed)
    cfg = {"a": {"skew": random_skew(rng)[0], "width": 0, "repair": 0},
           "b": {"skew": random_skew(rng)[0], "width": 0, "repair": 0x020 | 15}}
    sources = make_sources(rng, cfg, {"a": 0, "b": 128})
    plans = {
        "a": [(0, 0x020 | 0), (0, 0x020 | (0x20 | 15) << 6), (1, 0x020 | (0x20 | 15) << 6),
              (2, 0x020 | (0x20 | 15) << 6), (0, 0)],
        "b": [(0, 0x020 | 15 | (0x20 | 0) << 6), (0, 0x020 | 9 | (0x20 | 3) << 6), (1, 0x020 | 9),
              (2, (0x20 | 3) << 6), (0, 0x020 | 1 | (0x20 | 14) << 6)],
    }
    back_to_back = {"a": (0x020 | 5 | (0x20 | 7) << 6, 0x020 | 11),
                    "b": (0x020 | 12, 0x020 | 2 | (0x20 | 9) << 6)}
    for name, offset in (("a", 0), ("b", 5)):
        source = sources[name]
        source.pad_to(FIRST_FLIT + offset - 7 - 1)
        source.tx.retrain_exit()
        source.pad_to(FIRST_FLIT + offset)
        for _ in range(10):
            source.original()
        for width, repair in plans[name]:
            source.tx.map_update(width, repair)
            for _ in range(10 if width == 0 else 6):
                source.original()

        # Two updates one flit apart: the second comes one word after the first word of the
        # flit that the first applies to, so it is decoded while that flit is still in the FIFO
        first_repair, second_repair = back_to_back[name]
        source.idle(8)
        source.tx.map_update(0, first_repair, advance=15)
        source.original()
        source.tx.map_update(0, second_repair)
        for _ in range(4):
            source.original()
        source.idle(3)
        source.original()
    end = max(sources["a"].index, sources["b"].index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1), ("read", 0x150), ("read", 0x1D0)]
    program += final_reads(end)
    return finish(cfg, sources, program)


def replay_case(seed):
    """replay: window edge cases of replay matching in both directions.

    Before each replay the replaying direction leaves 8 idle word cycles,
    and the NAK flit of the other direction ends in the middle of that gap,
    so its arming falls between the two flits with 8 word cycles of margin.
    The case ends with originals dropped by framing in both directions'
    second lap (dropped_originals).
    """
    rng = random.Random(seed)
    cfg = {name: {"skew": random_skew(rng)[0], "width": 0, "repair": 0} for name in ("a", "b")}
    sources = make_sources(rng, cfg, {"a": 0, "b": 100})
    a, b = sources["a"], sources["b"]
    gap = 8

    # B's first flit is a NAK before A has recorded any original: the
    # window is empty, so A's first flit is an original.
    b.pad_to(10)
    b.tx.retrain_exit()
    b.pad_to(17)
    b.original(nak=200)
    a.pad_to(17)
    a.tx.retrain_exit()
    a.pad_to(FIRST_FLIT)

    def filler(source, until, spacing=8):
        """Originals, each followed by `spacing` idle words, that end before `until`."""
        while source.index + 8 + spacing <= until:
            source.original()
            source.idle(spacing)

    def episode(replayer, naker, count, changed=(), nak=None, corrupt_replay=()):
        """NAK in `naker`, then `count` replays by `replayer`."""
        last_end = replayer.index - 1
        replayer.idle(gap)
        target_end = last_end + (gap + 8) // 2 + 1
        filler(naker, target_end - 7 - 8)
        naker.pad_to(target_end - 7)
        newest = (replayer.seq - 1) & 0xFF
        nak = (newest - count) & 0xFF if nak is None else nak
        naker.original(nak=nak)
        first = (nak + 1) & 0xFF
        for position in range(count):
            seq = (first + position) & 0xFF
            replayer.replay(seq, changed=position in changed)

    def run_originals(source, count, other):
        for _ in range(count):
            source.original()
        filler(other, source.index)

    # D4: replays with newer ack/nak fields match, a changed payload mismatches
    run_originals(a, 20, b)
    episode(a, b, 2)
    run_originals(a, 20, b)
    episode(a, b, 2, changed=(1,))
    # NAK in A, replay in B
    run_originals(a, 10, b)
    filler(b, a.index)
    b.original()
    b.original()
    b.original()
    episode(b, a, 3, changed=(0,))
    run_originals(a, 4, b)

    # Sequence numbers of A wrap: run up to 254 of the second lap
    while a.seq != 254:
        a.original()
    # B runs back to back meanwhile, so that it too starts its second lap of sequence numbers
    # before the end of the case
    filler(b, a.index, spacing=0)
    # D9: 254, 255, 0 and 1 good; 2 arrives with a CRC error and a header
    # corrupted to 255; the valid bit cleared is entry 2 (expected), not 255.
    for _ in range(4):
        a.original()
    a.original(corrupt=((0, 0x02 ^ 0xFF),))
    a.original()
    filler(b, a.index)
    episode(a, b, 5, nak=253)
    # Flit 5 good 256 flits ago; now 4 is good, 5 fails its CRC and clears
    # entry 5, and the replay of 5 reads original-not-seen.
    a.original()
    a.original(corrupt=((70, 0x20),))
    filler(b, a.index)
    # The NAK names the newest original, so the window holds 5 alone and
    # the new flits after the replay are originals.
    episode(a, b, 1, nak=4)
    for _ in range(3):
        a.original()

    # The same in B: its newest original fails its CRC and clears its entry, so the
    # replay after a NAK in A reads original-not-seen
    filler(b, a.index)
    b.original()
    b.original(corrupt=((70, 0x20),))
    filler(a, b.index)
    episode(b, a, 1, nak=(b.seq - 2) & 0xFF)
    for _ in range(3):
        b.original()
    filler(a, b.index)

    # Lost originals in A while its window is armed (design_review.rst H2), in A's second lap so
    # that every entry holds a signature of the first: two originals, a NAK brings their replays,
    # which match and leave the window armed; then `lost` originals fail their CRC, and a good
    # one follows unless the NAK for them comes first. Each lost original clears its own entry.
    crc_error = ((70, 0x20),)

    def lost_while_armed(lost, good_after=True):
        a.original()
        a.original()
        filler(b, a.index)
        episode(a, b, 2)
        seen = (a.seq - 1) & 0xFF
        for _ in range(lost):
            a.original(corrupt=crc_error)
        if good_after:
            a.original()
        filler(b, a.index)
        # With the good original the window reaches all of them; without it, a NAK of the
        # newest original seen holds the first lost one alone, and the replay of the second is
        # taken as an original
        episode(a, b, lost + int(good_after), nak=seen)
        a.original()

    lost_while_armed(1)
    lost_while_armed(2)
    lost_while_armed(2, good_after=False)

    # A replay in A's window fails its CRC and clears the entry after the newest original, of the
    # first lap; the original with that number then fails too while the window is still armed and
    # clears the next one, which the good original after it writes again
    for _ in range(3):
        a.original()
    filler(b, a.index)
    last_end = a.index - 1
    a.idle(gap)
    target_end = last_end + (gap + 8) // 2 + 1
    filler(b, target_end - 7 - 8)
    b.pad_to(target_end - 7)
    seen = (a.seq - 1) & 0xFF
    b.original(nak=(seen - 2) & 0xFF)
    a.replay((seen - 1) & 0xFF, corrupt=crc_error)
    a.replay((seen - 1) & 0xFF)
    a.replay(seen)
    a.original(corrupt=crc_error)
    a.original()
    filler(b, a.index)
    episode(a, b, 2, nak=seen)
    a.original()

    dropped_originals(sources)
    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    program += final_reads(end)
    return finish(cfg, sources, program)


# Originals dropped by framing while synchronized, per direction, in groups. A group's lost
# originals, from its mark on, are followed by a NAK of the other direction that names the flit
# before the mark, and by the replays of all flits from the mark to the newest.
#   ("drop", word, code): an original whose valid lane carries `code` in word `word`
#   ("crc",): an original that fails its CRC
#   ("o",): a good original; ("o", status): one that must read that replay status
#   ("parity", bit): a good original if the next sequence number's bit 0 is not `bit`
#   ("mark",), ("nak",): no slot; see above
DROP_GROUPS = {
    "a": [
        # Not armed: a first word broken into a data code with no flit open, a drop at a middle
        # word right after it, and a CRC-failed original after them
        [("mark",), ("drop", 0, lanes.VALID_DATA), ("drop", 3, 0x5A), ("crc",), ("nak",)],
        # Armed, right after those replays: a drop at the last word, a CRC-failed original, a
        # first-word code in a middle word, then a good original that the window does not hold
        [("mark",), ("drop", 7, 0x7E), ("crc",), ("drop", 5, lanes.VALID_FIRST), ("o",), ("nak",)],
        # Not armed, alone: a first word broken into an illegal code, with the NAK right after it
        [("o",), ("mark",), ("drop", 0, 0x4B), ("nak",)],
        # Not armed, alone between good originals: an idle code in a middle word
        [("o",), ("mark",), ("drop", 2, lanes.VALID_IDLE), ("o",), ("nak",)],
        # Not armed, alone, and a NAK that names the dropped original itself, as from a link partner
        # that received it whole: lo is newest + 1, so the window holds lo alone. A CRC-failed flit
        # comes at lo, and the good original after it lies outside the window. The dropped original's
        # number is even in A and odd in B, so that newest + 1 ends in 1 in A and in 0 in B.
        [("o",), ("parity", 0), ("drop", 4, 0x5A), ("mark",), ("nak",), ("crc",), ("o", REPLAY_NONE)],
    ],
    "b": [
        [("mark",), ("drop", 0, lanes.VALID_DATA), ("drop", 4, 0x3C), ("crc",), ("nak",)],
        [("mark",), ("drop", 7, lanes.VALID_IDLE), ("crc",), ("drop", 1, lanes.VALID_FIRST), ("o",),
         ("nak",)],
        [("o",), ("mark",), ("drop", 0, 0x96), ("nak",)],
        [("o",), ("mark",), ("drop", 6, 0xC3), ("o",), ("nak",)],
        # More good originals first, so that B sends a good flit while A waits for its NAK
        [("o",), ("o",), ("o",), ("parity", 1), ("drop", 3, 0x66), ("mark",), ("nak",), ("crc",),
         ("o", REPLAY_NONE)],
    ],
}


def dropped_originals(sources):
    """Originals dropped by framing while synchronized, in the second lap of sequence numbers of
    both directions, so that each entry they clear holds a signature of the first lap with another
    payload, which a replay stage that missed the drop would compare (replay-mismatch).

    Both directions run DROP_GROUPS at the same time in slots of 8 word cycles, B four word cycles
    behind A. A NAK in B's slot j arms A between A's slots j and j + 1, and a NAK in A's slot j
    arms B between B's slots j - 1 and j, each with four word cycles of margin, as in the workload
    case. A NAK rides on the other direction's next good flit: a replay, which carries newer
    ack/nak fields, or an original. A direction that waits for a NAK sends 8 idle words, or a good
    original when it carries a NAK itself, which its own window then holds too. Each replay is
    marked with the status it must read: original-not-seen for a dropped or CRC-failed original,
    replay-match for a good one.

    A retrain exit comes with the first replay of each group. The direction is synchronized
    anyway, but a lane map that cleared sync at a broken code (release 1.2's did) is then
    synchronized again for the replays, so that the case also tells a replay stage that misses a
    dropped original by its replay statuses.
    """
    names = ("a", "b")
    state = {}
    base = max(sources["a"].index, sources["b"].index - 4) + 8
    for name in names:
        source = sources[name]
        source.pad_to(base + (4 if name == "b" else 0))
        # From here on every flit's synchronized state is checked: all are synchronized
        source.synced = True
        steps = [step for group in DROP_GROUPS[name] for step in group]
        state[name] = {"steps": steps, "queue": [], "waiting": None, "first_replay": False,
                       "mark": None, "lost": set()}

    def can_carry(name):
        own = state[name]
        if own["waiting"] is not None:
            # An original sent while waiting falls in the window; none may where the NAK is to
            # name the newest
            return own["waiting"] != sources[name].seq
        if own["queue"] or not own["steps"]:
            return True
        return own["steps"][0][0] in ("o", "parity")

    def take_marks(name):
        """The steps that take no slot: a mark records the group's first number, and the end of
        a group's lost originals makes the direction wait for the other's NAK."""
        own = state[name]
        seq = sources[name].seq
        while own["waiting"] is None and not own["queue"] and own["steps"]:
            step = own["steps"][0]
            if step[0] == "mark":
                own["mark"] = seq
            elif step[0] == "nak":
                own["waiting"] = own["mark"]
            elif step[0] != "parity" or seq & 1 != step[1]:
                break
            own["steps"].pop(0)

    def act(name, other_name):
        """One slot of `name`; a NAK for `other_name` rides on it if that one waits."""
        source = sources[name]
        own = state[name]
        other = state[other_name]
        nak = None
        if other["waiting"] is not None and can_carry(name):
            first = other["waiting"]
            nak = (first - 1) & 0xFF
            count = (sources[other_name].seq - first) & 0xFF
            other["queue"] += [(first + position) & 0xFF for position in range(count)]
            other["waiting"] = None
            other["first_replay"] = count > 0
        if own["queue"]:
            if own["first_replay"]:
                source.retrain_exit()
                own["first_replay"] = False
            seq = own["queue"].pop(0)
            source.replay(seq, nak=nak)
            source.tx.flits[-1]["replay_status"] = REPLAY_NOT_SEEN if seq in own["lost"] else REPLAY_MATCH
        elif own["waiting"] is not None or not own["steps"]:
            if nak is None:
                source.idle(8)
            else:
                source.original(nak=nak)
        else:
            take_marks(name)
            step = own["steps"].pop(0)
            seq = source.seq
            if step[0] in ("o", "parity"):
                source.original(nak=nak)
                if step[0] == "o" and len(step) > 1:
                    source.tx.flits[-1]["replay_status"] = step[1]
            elif step[0] == "crc":
                assert nak is None
                source.original(corrupt=((70, 0x20),))
                own["lost"].add(seq)
            else:
                assert nak is None
                _, word, code = step
                earlier = source.sent.get(seq)
                broken_flit(source, word, code, "kept")
                if earlier is None or source.sent[seq] == earlier:
                    raise ValueError("%s: dropped original %d has no first-lap flit with another payload"
                                     % (name, seq))
                own["lost"].add(seq)
        take_marks(name)

    def busy():
        return any(state[name]["queue"] or state[name]["waiting"] is not None or state[name]["steps"]
                   for name in names)

    slots = 0
    while busy():
        # A first: its NAK in slot j arms B before B's slot j
        act("a", "b")
        act("b", "a")
        slots += 1
        if slots > 100:
            raise ValueError("dropped originals: no NAK schedule found")


def deskew_case(seed):
    """deskew: trained skews, then an override commit of A in an idle gap. At the end, an override
    commit of B that takes effect at its timeout inside a flit dropped by framing (deskew_in_drop).
    """
    rng = random.Random(seed)
    cfg = {}
    for name in ("a", "b"):
        skew, _ = random_skew(rng, clamp_lanes=(3, 34) if name == "a" else (20,))
        cfg[name] = {"skew": skew, "width": 0, "repair": 0x020 | 4 if name == "b" else 0}
    trained = lanes.selects_from_field(cfg["a"]["skew"])
    new_selects = list(trained)
    for lane in rng.sample(range(36), 20):
        new_selects[lane] = rng.randrange(17)
    new_selects[7] = 31
    override = lanes.field_from_selects(new_selects)
    sources = make_sources(rng, cfg, {"a": 10, "b": 90})
    a, b = sources["a"], sources["b"]
    for source, offset in ((a, 0), (b, 3)):
        source.pad_to(FIRST_FLIT + offset - 8)
        source.tx.retrain_exit()
        source.pad_to(FIRST_FLIT + offset)
    for _ in range(25):
        a.original()
        b.original()
    gap_start = a.index
    gap = 100
    a.idle(gap)
    # Unsynchronized after the override until this retrain exit
    for _ in range(5):
        a.original()
    a.tx.retrain_exit()
    for _ in range(25):
        a.original()
    while b.index + 8 <= a.index:
        b.original()
    b_commit = deskew_in_drop(a, b)
    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    for word in range(6):
        program.append(("write", 0x108 + 4 * word, (override >> (32 * word)) & (0xFFFFFFFF if word < 5 else 0xFFFFF)))
    for word in range(6):
        program.append(("read", 0x108 + 4 * word))
    # B's override takes the trained selects, so that its words need no new skew
    for word in range(6):
        program.append(("write", 0x188 + 4 * word, (cfg["b"]["skew"] >> (32 * word)) & (0xFFFFFFFF if word < 5 else 0xFFFFF)))
    program += [("read", 0x104), ("read", 0x008)]
    program += [("wait", gap_start + 10), ("write", 0x104, 3)]
    program += [("wait", b_commit), ("write", 0x184, 3)]
    program += final_reads(end)
    program += [("read", 0x104), ("read", 0x184)]
    segments = {"a": [(0, trained), (8 * (gap_start + gap // 2), lanes.selects_from_field(override))]}
    return finish(cfg, sources, program, segments)



def deskew_in_drop(a, b):
    """B, synchronized with its window not armed, sends an original whose first word is broken into
    a data code, and its valid lane stays at the data code for 64 more word cycles, so the flit
    dropped from that word runs on. It is a lost original (its abort beat comes at its second word).
    A deskew override commit of B comes in the run; the register timing puts it 6 to 40 word
    cycles into the run (3 more either way with B's phase), so it takes effect at its
    timeout, 16 word cycles later, inside the run, where no flit is open. The override clears sync,
    and its word, read afresh, starts another dropped flit, whose beat is unsynchronized: no second
    lost original. A retrain exit follows with the replay of the dropped original. A NAK of A, which
    ends in the word cycle before that replay starts, names B's last good original: B's window
    holds the dropped original alone, so its replay reads original-not-seen and the original after
    it is outside the window (replay status 0).

    Returns the word cycle to wait for before the commit."""
    b.original()
    seen = (b.seq - 1) & 0xFF
    run_start = broken_flit(b, 0, lanes.VALID_DATA, "kept")
    b.idle(64, fill=True)
    for index in range(run_start + 8, b.index):
        set_valid_code(b.tx, index, lanes.VALID_DATA)
    # The override clears sync, and the dropped flit that its word starts need not end after
    # whole flits, so the LFSRs may be out of step up to the retrain exit
    b.lose_step()
    a.pad_to(b.index - 8)
    a.original(nak=seen)
    b.retrain_exit()
    b.replay((seen + 1) & 0xFF)
    b.tx.flits[-1]["replay_status"] = REPLAY_NOT_SEEN
    b.original()
    b.tx.flits[-1]["replay_status"] = REPLAY_NONE
    b.original()
    return run_start + 10


def set_valid_code(tx, index, code):
    """Replace the valid-lane byte of word `index`, as a fault on the valid lane would."""
    shift = 8 * lanes.VALID_LANE
    word = tx.words[index]
    tx.words[index] = word & ~(0xFF << shift) | (code << shift)


def broken_flit(source, word, code, outcome):
    """An original whose valid lane carries `code` in word `word`, so it cannot arrive whole.
    The transmitter scrambles the whole flit, and the next flit follows in the usual spacing.
    outcome, from the table of doc/plan.rst "Synchronized state": "kept" where the LFSRs stay in
    step and the direction synchronized, "lost" where they fall out of step and sync clears, up to
    the next retrain exit."""
    start, _, _ = source.original()
    set_valid_code(source.tx, start + word, code)
    source.tx.flits[-1]["complete"] = False
    if outcome == "lost":
        source.lose_step()
    elif outcome != "kept":
        raise ValueError(outcome)
    return start


def broken_idle(source, code, outcome):
    """An idle word whose valid lane carries `code`. outcome as for broken_flit, or "cleared"
    where sync clears with the LFSRs still in step."""
    source.idle(1, fill=True)
    set_valid_code(source.tx, source.index - 1, code)
    if outcome == "lost":
        source.lose_step()
    elif outcome == "cleared":
        source.lose_sync()
    elif outcome != "kept":
        raise ValueError(outcome)


MARK_D = (224 + 8, b"\x5E\x1D\xC0\xA7")


def ahbcsr_case(seed):
    """ahbcsr: register map, ERROR responses, matcher writes against traffic, framing errors.

    Matcher 4 is written while disabled and enabled at word cycle 950; its
    marker only appears before 900 (no hit) and after 1060 (hit). Matcher 3
    is disabled at 1200; its marker appears before 1150 and after 1290, and
    its pattern is written again at 1300, after both directions have started
    a flit with it inactive. Broken flits sit in mid-traffic, A at full
    width and B in degrade, each followed by synchronized flits without a
    retrain exit between them.
    """
    rng = random.Random(seed)
    cfg = {"a": {"skew": random_skew(rng)[0], "width": 0, "repair": 0x020 | 11 << 0},
           "b": {"skew": random_skew(rng)[0], "width": 2, "repair": (0x20 | 6) << 6}}
    sources = make_sources(rng, cfg, {"a": 30, "b": 160})
    a, b = sources["a"], sources["b"]
    for source, offset in ((a, 0), (b, 6)):
        source.pad_to(FIRST_FLIT + offset - 8)
        source.track_sync()
        source.retrain_exit()
        source.pad_to(FIRST_FLIT + offset)

    def marks_for(index):
        markers = []
        if index < 1150 or index > 1290:
            if (index // 8) % 9 == 4:
                markers.append(MARK_C)
        if index < 900 or index > 1060:
            if (index // 8) % 7 == 2:
                markers.append(MARK_D)
        return markers

    def send_until(source, until, spacing):
        while source.index + 8 <= until:
            source.original(markers=marks_for(source.index))
            source.idle(spacing, fill=True)

    send_until(a, 600, 3)
    # A word with an illegal valid-lane code in an idle gap: at full width it is taken as the
    # first word of a dropped flit whose beat puts the LFSRs one beat ahead, so sync clears
    a.tx.bad_valid_word(0x5A)
    a.lose_step()
    a.idle(4, fill=True)
    send_until(a, a.index + 30, 3)
    a.retrain_exit()
    send_until(a, a.index + 12, 3)
    # Illegal codes in the third, the last and the first word: the LFSRs stay in step and the
    # flits after each arrive synchronized and whole, with no retrain exit between them
    broken_flit(a, 2, 0x5A, "kept")
    a.idle(3, fill=True)
    send_until(a, a.index + 30, 3)
    broken_flit(a, 7, 0x7E, "kept")
    a.idle(3, fill=True)
    send_until(a, a.index + 30, 3)
    broken_flit(a, 0, 0x4B, "kept")
    a.idle(3, fill=True)
    send_until(a, a.index + 30, 3)
    # A run of data codes in an idle gap: each is taken as the first word of a dropped flit that
    # ends after one word, so the LFSRs run ahead and sync clears
    for _ in range(3):
        a.idle(1, fill=True)
        set_valid_code(a.tx, a.index - 1, lanes.VALID_DATA)
    a.lose_step()
    a.idle(5, fill=True)
    send_until(a, a.index + 20, 3)
    a.retrain_exit()
    send_until(a, 800, 3)
    a.tx.sideband_word(0x55 << 56 | 0x1234)
    send_until(a, 1600, 3)
    send_until(b, 700, 1)
    # A flit that ends early, then a retrain exit to restart the scramblers
    b.original(stop_after=5)
    b.lose_step()
    b.idle(4, fill=True)
    b.retrain_exit()
    send_until(b, 1300, 1)
    # An idle code in the second word, illegal codes in the sixth, the last and the first word
    # of a degrade flit: the direction stays synchronized and in step
    for word, code in ((1, lanes.VALID_IDLE), (5, 0xF0), (15, 0x3C), (0, 0x8E)):
        broken_flit(b, word, code, "kept")
        b.idle(1, fill=True)
        send_until(b, b.index + 40, 1)
    send_until(b, 1600, 1)
    end = max(a.index, b.index) + 100

    program = [("read", 0x000), ("read", 0x030), ("read", 0x008), ("read", 0x150), ("read", 0x1D0),
               ("read", 0x004)]
    # Read-only registers ignore writes
    program += [("write", 0x000, 0x12345678), ("read", 0x000), ("write", 0x008, 0xFFFF),
                ("write", 0x120, 7), ("read", 0x120), ("write", 0x1D0, 0x3FFF), ("read", 0x1D0)]
    # Addresses outside the map
    for address in (0x034, 0x0FC, 0x154, 0x17C, 0x1D4, 0x1FC, 0x230, 0x23C, 0x3FC,
                    0x700, 0x720, 0x7FC, 0x800, 0xFFC):
        program += [("read", address), ("write", address, 0xA5A5A5A5)]
    # Read and write back
    program += [("write", 0x004, 6), ("read", 0x004), ("write", 0x004, 0), ("read", 0x004)]
    program += [("write", 0x00C, 0x3A), ("read", 0x00C)]
    for stage in range(4):
        program += [("write", 0x010 + 4 * stage, (0x0FFF >> stage) | (1 << stage) << 16),
                    ("write", 0x020 + 4 * stage, 0x100 * stage + 5)]
    for stage in range(4):
        program += [("read", 0x010 + 4 * stage), ("read", 0x020 + 4 * stage)]
    program += [("write", 0x100, 1), ("write", 0x180, (1 << 3 | 1 << 4) << 16),
                ("read", 0x100), ("read", 0x180)]
    for word in range(6):
        program.append(("write", 0x188 + 4 * word, (0x9E3779B9 * (word + 1)) & (0xFFFFFFFF if word < 5 else 0xFFFFF)))
    for word in range(6):
        program.append(("read", 0x188 + 4 * word))
    program += [("read", 0x184), ("read", 0x104)]
    # Matcher 3: programmed, enabled, then pattern and mask writes refused
    writes, control3 = matcher_writes(3, 3, MARK_C[0] - 96, MARK_C[1], "ab")
    program += writes + [("write", 0x20C, control3), ("read", 0x20C)]
    program += [("write", 0x400 + 192 + 4 * 5, 0xFFFFFFFF), ("write", 0x420 + 192, 0),
                ("read", 0x400 + 192 + 4 * 5), ("read", 0x420 + 192 + 4 * 5)]
    program += [("read", 0x400 + 256), ("read", 0x210)]
    # Matcher 4: written word by word while disabled, enabled later
    writes, control4 = matcher_writes(4, 7, MARK_D[0] - 224, MARK_D[1], "ab")
    program += [("wait", 400)] + writes
    program += [("read", 0x400 + 256 + 4 * 2), ("read", 0x420 + 256 + 4 * 2)]
    program += [("wait", 950), ("write", 0x210, control4)]
    program += [("wait", 1200), ("write", 0x20C, 0), ("read", 0x20C)]
    program += [("wait", 1300), ("write", 0x400 + 192, 0x0BADF00D), ("read", 0x400 + 192),
                ("write", 0x400 + 256, 0x0BADF00D), ("read", 0x400 + 256)]
    program += final_reads(end)
    program += [("write", 0x004, 4)] + [("read", 0x120 + 4 * n) for n in range(12)]
    program += [("read", 0x1A0 + 4 * n) for n in range(12)]
    return finish(cfg, sources, program)


def wrap_case(seed):
    """wrap: both directions unfiltered at line rate until both trace buffers
    have wrapped twice (342 kept flits of 9 beats > 2 x 1536 addresses).

    B runs four word cycles behind A. A NAK in B slot j arms A between A's
    slots j and j + 1; a NAK in A slot j arms B between B's slots j - 1
    and j. The replays come after the sequence numbers wrapped, so they are
    compared with the second writes of their history entries.
    """
    rng = random.Random(seed)
    cfg = {name: {"skew": random_skew(rng)[0], "width": 0, "repair": 0} for name in ("a", "b")}
    sources = make_sources(rng, cfg, {"a": 0, "b": 0})
    a, b = sources["a"], sources["b"]
    a.pad_to(FIRST_FLIT - 8)
    b.pad_to(FIRST_FLIT - 4)
    a.tx.retrain_exit()
    b.tx.retrain_exit()
    a.pad_to(FIRST_FLIT)
    b.pad_to(FIRST_FLIT + 4)
    slots = 342
    a_queue = []
    b_queue = []
    for slot in range(slots):
        nak_in_a = None
        if slot == 320:
            newest_b = (b.seq - 1) & 0xFF
            nak_in_a = (newest_b - 2) & 0xFF
            b_queue += [(nak_in_a + 1) & 0xFF, (nak_in_a + 2) & 0xFF]
        if a_queue:
            a.replay(a_queue.pop(0))
        else:
            a.original(nak=nak_in_a)
        if b_queue:
            b.replay(b_queue.pop(0))
        elif slot == 300:
            newest_a = (a.seq - 1) & 0xFF
            nak = (newest_a - 2) & 0xFF
            b.original(nak=nak)
            a_queue += [(nak + 1) & 0xFF, (nak + 2) & 0xFF]
        else:
            b.original()
    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    program += final_reads(end)
    return finish(cfg, sources, program)


def peak_reset_case(seed):
    """peak_reset: played by the bench's peak run after a core reset with lock high and the word
    clocks at the core period, the streams starting as the reset ends. Both directions unfiltered,
    with the retrain exit and the first flits in the first 128 words of each stream, the first lap
    of the lane FIFO's write pointer after the reset.

    The 96 idle words ahead leave time for the core to become ready and take the two filter
    writes before the first flit. A's first flit starts at word 96 and B's at word 100; each
    direction sends 24 originals back to back, every one synchronized.
    """
    rng = random.Random(seed)
    cfg = {}
    for direction in ("a", "b"):
        skew, _ = random_skew(rng, clamp_lanes=(rng.randrange(36),))
        cfg[direction] = {"skew": skew, "width": 0, "repair": 0}
    sources = make_sources(rng, cfg, {"a": 0, "b": 128})
    for name, first in (("a", 96), ("b", 100)):
        source = sources[name]
        source.track_sync()
        source.retrain_exit()
        source.pad_to(first)
        for _ in range(24):
            source.original()
    end = max(sources["a"].index, sources["b"].index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    program += final_reads(end)
    stimulus = finish(cfg, sources, program)
    stimulus["word_ns"] = CORE_PERIOD_NS
    return stimulus


def framing_case(seed):
    """framing: broken valid-lane codes in mid-traffic, A at full width with a repair and B in
    half-width degrade, both unfiltered, so that every flit after a broken one is traced and
    compared. Most breaks keep the direction synchronized and in step and are followed by more
    breaks with no retrain exit between them; the breaks that clear sync (doc/plan.rst,
    "Synchronized state") are each followed by a retrain exit. The switch flits of retrain exits
    and of map updates, with and without a change of the words per beat, are broken at their first
    and at a later word.
    """
    rng = random.Random(seed)
    cfg = {"a": {"skew": random_skew(rng)[0], "width": 0, "repair": 0x020 | 9},
           "b": {"skew": random_skew(rng)[0], "width": 1, "repair": 0x020 | 3}}
    sources = make_sources(rng, cfg, {"a": 40, "b": 200})
    a, b = sources["a"], sources["b"]
    for source, offset in ((a, 0), (b, 5)):
        source.pad_to(FIRST_FLIT + offset - 8)
        source.track_sync()
        source.retrain_exit()
        source.pad_to(FIRST_FLIT + offset)

    def good(source, count):
        for _ in range(count):
            source.original()
            source.idle(source.random.choice((0, 0, 1, 3)), fill=True)

    def resync(source):
        good(source, 2)
        source.retrain_exit()
        good(source, 2)

    first, data, idle = lanes.VALID_FIRST, lanes.VALID_DATA, lanes.VALID_IDLE

    # A, full width: a broken data word in each position, each kind of broken first word
    good(a, 3)
    for word, code in ((2, 0x5A), (7, 0x7E), (0, 0x4B), (0, data), (4, idle), (5, first), (1, 0x3C),
                       (6, idle), (3, first), (7, idle)):
        broken_flit(a, word, code, "kept")
        good(a, 2)
    # A first word broken into an idle code, and broken idle words
    broken_flit(a, 0, idle, "lost")
    resync(a)
    for code in (0x66, data, first):
        a.idle(2, fill=True)
        broken_idle(a, code, "lost")
        a.idle(2, fill=True)
        resync(a)
    # Switch flits of retrain exits: broken at the first word the exit is cancelled
    for code in (0x4B, data, idle):
        a.retrain_exit()
        broken_flit(a, 0, code, "lost")
        resync(a)
    a.retrain_exit()
    broken_flit(a, 1, 0x5A, "kept")
    good(a, 2)
    # Switch flits of map updates: a repair change broken at its first word, a change to degrade
    # broken at its first word, then in degrade a change back broken at a later word
    a.tx.map_update(0, 0x020 | 2)
    broken_flit(a, 0, 0x4B, "kept")
    good(a, 2)
    a.tx.map_update(2, (0x20 | 5) << 6)
    broken_flit(a, 0, 0x96, "lost")
    resync(a)
    broken_flit(a, 9, 0x5A, "kept")
    good(a, 2)
    a.tx.map_update(0, 0x020 | 2)
    broken_flit(a, 5, idle, "kept")
    good(a, 2)
    a.tx.map_update(1, 0x020 | 2)
    broken_flit(a, 1, first, "kept")
    good(a, 2)
    a.tx.map_update(0, 0)
    good(a, 3)

    # B, degrade: broken data words at odd and even positions, broken first words
    good(b, 2)
    for word, code in ((1, 0x5A), (2, 0x7E), (15, 0xC3), (14, idle), (0, 0x4B), (0, data), (7, first),
                       (8, first), (3, idle)):
        broken_flit(b, word, code, "kept")
        good(b, 2)
    broken_flit(b, 0, idle, "lost")
    resync(b)
    # Broken idle words: an illegal or data code keeps the LFSRs in step, but sync clears
    for code, outcome in ((0x66, "cleared"), (data, "cleared"), (first, "lost")):
        b.idle(2, fill=True)
        broken_idle(b, code, outcome)
        b.idle(2, fill=True)
        resync(b)
    # Retrain exits: broken at the second word, whose beat reseeds the LFSRs, and at the first
    b.retrain_exit()
    broken_flit(b, 1, 0x3C, "kept")
    good(b, 2)
    b.retrain_exit()
    broken_flit(b, 0, 0x3C, "lost")
    resync(b)
    # Map updates: to the other half (the same words per beat) and to full width, each broken at
    # its first word
    b.tx.map_update(2, (0x20 | 12) << 6)
    broken_flit(b, 0, 0x5A, "kept")
    good(b, 2)
    b.tx.map_update(0, 0)
    broken_flit(b, 0, data, "lost")
    resync(b)
    good(b, 2)

    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1), ("read", 0x150), ("read", 0x1D0)]
    program += final_reads(end)
    return finish(cfg, sources, program)


CASES = {
    "workload": lambda: line_rate_case(101, peak=False),
    "peak": lambda: line_rate_case(202, peak=True),
    "repair": lambda: repair_case(303),
    "replay": lambda: replay_case(404),
    "deskew": lambda: deskew_case(505),
    "ahbcsr": lambda: ahbcsr_case(606),
    "wrap": lambda: wrap_case(707),
    "framing": lambda: framing_case(808),
    "peak_reset": lambda: peak_reset_case(909),
}


def check_transport(stimulus, receivers):
    """Every complete flit sent must come out of the receiver: unchanged where the receiver's
    LFSRs are in step with the transmitter's, unsynchronized where they are not, and never
    synchronized with other data. Where the generator tracks it, the synchronized state must be
    the one that the stimulus intends."""
    for name in ("a", "b"):
        sent = [item for item in stimulus["sent"][name] if item["complete"]]
        received = receivers[name].flits
        if len(sent) != len(received):
            raise AssertionError("%s: %d flits sent, %d received" % (name, len(sent), len(received)))
        for item, got in zip(sent, received):
            if item["start"] != got["start"]:
                raise AssertionError("%s: flit at %d received at %d" % (name, item["start"], got["start"]))
            if item.get("in_step", True):
                same = item["data"] == got["data"]
            else:
                same = not got["sync"]
            if got["sync"] and item["data"] != got["data"]:
                same = False
            if item.get("synced") is not None and got["sync"] != item["synced"]:
                same = False
            if not same:
                raise AssertionError("%s: flit at %d differs after the receiver (sync %s)" % (name, item["start"], got["sync"]))


def check_replays(stimulus, outcome):
    """Where a case marks a replay with the status that it must read, the model's trace must
    give it."""
    for name in ("a", "b"):
        sent = [item for item in stimulus["sent"][name] if item["complete"]]
        if not any("replay_status" in item for item in sent):
            continue
        metadata = [value for tag, value in outcome["trace_" + name] if tag & TAG_METADATA]
        if len(sent) != len(metadata):
            raise AssertionError("%s: %d flits sent, %d traced" % (name, len(sent), len(metadata)))
        for item, value in zip(sent, metadata):
            intended = item.get("replay_status")
            status = (value >> 72) & 3
            if intended is not None and status != intended:
                raise AssertionError("%s: replay of %d at %d reads status %d, intended %d"
                                     % (name, item["data"][0], item["start"], status, intended))


def check_drain(stimulus, capture):
    """The model has no drops for space, so every case must let the drain keep up.

    The kept beats of a direction enter the banks when their flit ends and
    leave at one per core cycle (trc_x_ready is held high by the bench); the
    fill must stay below half the 1536 addresses.
    """
    word_ns = stimulus.get("word_ns", 1.0)
    for name in ("a", "b"):
        fill = 0
        last = None
        for end in capture.dirs[name].kept_ends:
            cycle = end * word_ns / CORE_PERIOD_NS
            if last is not None:
                fill = max(0, fill - int(cycle - last))
            fill += 9
            last = cycle
            if fill > TRACE_ADDRESSES // 2:
                raise AssertionError("%s: trace fill %d, the drain would fall behind" % (name, fill))


def generate(name, folder=CASES_DIR):
    # expected() runs six timing assumptions and refuses a case whose
    # outputs differ between them, so no expected value depends on phase.
    stimulus = CASES[name]()
    outcome, capture, receivers = expected(stimulus)
    check_transport(stimulus, receivers)
    check_drain(stimulus, capture)
    check_replays(stimulus, outcome)
    intended = stimulus.get("intended_triggers")
    if intended is not None and outcome["triggers"] != intended:
        raise AssertionError("%s: triggers %s, intended %s" % (name, outcome["triggers"], intended))
    write_case(os.path.join(folder, name), stimulus, outcome)
    return stimulus, outcome, capture


def main(argv):
    names = argv or list(CASES)
    for name in names:
        stimulus, outcome, capture = generate(name)
        words = {direction: len(stimulus["words"][direction]) for direction in ("a", "b")}
        print("%-9s words A %5d B %5d  beats A %5d B %5d  triggers %d" % (
            name, words["a"], words["b"], len(outcome["trace_a"]), len(outcome["trace_b"]),
            len(outcome["triggers"])))


if __name__ == "__main__":
    main(sys.argv[1:])
