"""Test cases of the bench, written by the reference model (python3 -m model.gen_cases)."""

import os
import random
import sys

from . import flit as flits
from . import lanes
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

    @property
    def index(self):
        return self.tx.index

    def idle(self, count, fill=False):
        self.tx.idle(count, fill)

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

    def replay(self, seq, changed=False, corrupt=()):
        payload = bytearray(self.sent[seq])
        if changed:
            payload[40] ^= 0x5A
        return self._send(seq, bytes(payload), None, flits.FLAG_REPLAY, corrupt, None)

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

    def filler(source, until):
        """Originals (each followed by 8 idle words) that end before `until`."""
        while source.index + 16 <= until:
            source.original()
            source.idle(8)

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
    filler(b, a.index)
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
    filler(b, a.index + 40)
    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    program += final_reads(end)
    return finish(cfg, sources, program)


def deskew_case(seed):
    """deskew: trained skews, then an override commit of A in an idle gap."""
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
    end = max(a.index, b.index) + 100
    program = [("write", 0x100, 1), ("write", 0x180, 1)]
    for word in range(6):
        program.append(("write", 0x108 + 4 * word, (override >> (32 * word)) & (0xFFFFFFFF if word < 5 else 0xFFFFF)))
    for word in range(6):
        program.append(("read", 0x108 + 4 * word))
    program += [("read", 0x104), ("read", 0x008)]
    program += [("wait", gap_start + 10), ("write", 0x104, 3)]
    program += final_reads(end)
    program += [("read", 0x104)]
    segments = {"a": [(0, trained), (8 * (gap_start + gap // 2), lanes.selects_from_field(override))]}
    return finish(cfg, sources, program, segments)



def set_valid_code(tx, index, code):
    """Replace the valid-lane byte of word `index`, as a fault on the valid lane would."""
    shift = 8 * lanes.VALID_LANE
    word = tx.words[index]
    tx.words[index] = word & ~(0xFF << shift) | (code << shift)


def broken_flit(source, word, code):
    """An original whose valid lane carries `code` in word `word`, so it cannot arrive whole;
    then a retrain exit for the next flit, since the receiver's descramblers stopped with it."""
    start, _, _ = source.original()
    set_valid_code(source.tx, start + word, code)
    source.tx.flits[-1]["complete"] = False
    source.idle(8, fill=True)
    source.tx.retrain_exit()
    return start


MARK_D = (224 + 8, b"\x5E\x1D\xC0\xA7")


def ahbcsr_case(seed):
    """ahbcsr: register map, ERROR responses, matcher writes against traffic, framing errors.

    Matcher 4 is written while disabled and enabled at word cycle 950; its
    marker only appears before 900 (no hit) and after 1060 (hit). Matcher 3
    is disabled at 1200; its marker appears before 1150 and after 1290, and
    its pattern is written again at 1300, after both directions have started
    a flit with it inactive.
    """
    rng = random.Random(seed)
    cfg = {"a": {"skew": random_skew(rng)[0], "width": 0, "repair": 0x020 | 11 << 0},
           "b": {"skew": random_skew(rng)[0], "width": 2, "repair": (0x20 | 6) << 6}}
    sources = make_sources(rng, cfg, {"a": 30, "b": 160})
    a, b = sources["a"], sources["b"]
    for source, offset in ((a, 0), (b, 6)):
        source.pad_to(FIRST_FLIT + offset - 8)
        source.tx.retrain_exit()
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
    # A word with an illegal valid-lane code in an idle gap
    a.tx.bad_valid_word(0x5A)
    a.idle(4, fill=True)
    # Codes that break a flit and leave its data codes after them: an illegal code in the
    # third word, then in the last word; a run of data codes in an idle gap. Each broken flit
    # leaves the descramblers out of step, so a retrain exit restarts them.
    broken_flit(a, 2, 0x5A)
    send_until(a, a.index + 40, 3)
    broken_flit(a, 7, 0x7E)
    for _ in range(3):
        a.idle(1, fill=True)
        set_valid_code(a.tx, a.index - 1, lanes.VALID_DATA)
    a.idle(5, fill=True)
    send_until(a, 800, 3)
    a.tx.sideband_word(0x55 << 56 | 0x1234)
    send_until(a, 1600, 3)
    send_until(b, 700, 1)
    # A flit that ends early, then a retrain exit to restart the scramblers
    b.original(stop_after=5)
    b.idle(4, fill=True)
    b.tx.retrain_exit()
    send_until(b, 1400, 1)
    # An idle code in the second word and an illegal code in the sixth, each with the flit's
    # data codes after it
    broken_flit(b, 1, lanes.VALID_IDLE)
    send_until(b, b.index + 40, 1)
    broken_flit(b, 5, 0xF0)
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


CASES = {
    "workload": lambda: line_rate_case(101, peak=False),
    "peak": lambda: line_rate_case(202, peak=True),
    "repair": lambda: repair_case(303),
    "replay": lambda: replay_case(404),
    "deskew": lambda: deskew_case(505),
    "ahbcsr": lambda: ahbcsr_case(606),
    "wrap": lambda: wrap_case(707),
}


def check_transport(stimulus, receivers):
    """Every complete flit sent must come out of the receiver unchanged."""
    for name in ("a", "b"):
        sent = [item for item in stimulus["sent"][name] if item["complete"]]
        received = receivers[name].flits
        if len(sent) != len(received):
            raise AssertionError("%s: %d flits sent, %d received" % (name, len(sent), len(received)))
        for item, got in zip(sent, received):
            if item["data"] != got["data"] or item["start"] != got["start"]:
                raise AssertionError("%s: flit at %d differs after the receiver" % (name, item["start"]))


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
