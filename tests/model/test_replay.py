import random

import pytest

from model import flit, lanes
from model.capture import (REPLAY_MATCH, REPLAY_MISMATCH, REPLAY_NONE, REPLAY_NOT_SEEN, Capture,
                           ReplayHistory)
from model.receive import Receiver
from model.transmit import Transmitter


def _signature(seq, payload, ack=0, flags=flit.FLAG_ACK_VALID):
    return flit.signature(flit.build(seq, ack, flags, payload))


def _originals(history, seqs, rng):
    payloads = {}
    for seq in seqs:
        payloads[seq] = rng.randbytes(249)
        assert history.good_flit(seq, _signature(seq, payloads[seq])) == REPLAY_NONE
    return payloads


def test_empty_window_before_any_original():
    history = ReplayHistory()
    history.arm(200)
    assert history.good_flit(201, 1234) == REPLAY_NONE
    assert not history.armed
    assert history.valid[201]


def test_replay_with_newer_ack_fields_matches():
    rng = random.Random(1)
    history = ReplayHistory()
    payloads = _originals(history, range(10, 20), rng)
    history.arm(16)
    replay = _signature(17, payloads[17], ack=99, flags=flit.FLAG_ACK_VALID | flit.FLAG_REPLAY)
    assert history.good_flit(17, replay) == REPLAY_MATCH
    changed = bytearray(payloads[18])
    changed[0] ^= 4
    assert history.good_flit(18, _signature(18, bytes(changed))) == REPLAY_MISMATCH
    assert history.good_flit(19, _signature(19, payloads[19])) == REPLAY_MATCH
    # Replays never write: 18 still holds the original
    assert history.signatures[18] == _signature(18, payloads[18])
    # First good flit outside the window disarms and is an original
    assert history.good_flit(20, 5) == REPLAY_NONE
    assert not history.armed
    assert history.newest == 20


def test_window_across_the_wrap():
    rng = random.Random(2)
    history = ReplayHistory()
    payloads = _originals(history, [250, 251, 252, 253, 254, 255, 0, 1, 2], rng)
    history.arm(253)
    assert history.in_window(254) and history.in_window(0) and history.in_window(2)
    assert not history.in_window(3) and not history.in_window(253)
    assert history.good_flit(255, _signature(255, payloads[255])) == REPLAY_MATCH


def test_crc_error_clears_expected_not_own_header():
    rng = random.Random(3)
    history = ReplayHistory()
    payloads = _originals(history, range(0, 256), rng)
    _originals(history, [0, 1], rng)
    # Flit 2 fails its CRC; its header may read anything, entry 2 is cleared
    history.lost_original()
    assert not history.valid[2]
    assert history.valid[255] and history.valid[3]
    history.arm(1)
    assert history.good_flit(2, _signature(2, payloads[2])) == REPLAY_NOT_SEEN


def test_nothing_cleared_before_first_original():
    history = ReplayHistory()
    history.valid = [True] * 256
    history.lost_original()
    assert all(history.valid)


def test_crc_error_while_armed_clears_expected_and_keeps_newest():
    # doc/plan.rst, Replay matching: while armed the lost flit may be a replay, so only expected moves
    rng = random.Random(4)
    history = ReplayHistory()
    _originals(history, list(range(256)) + list(range(5)), rng)
    history.arm(2)
    history.lost_original()
    assert not history.valid[5]
    assert all(history.valid[seq] for seq in range(256) if seq != 5)
    assert history.armed and history.newest == 4 and history.expected == 6
    # The window still ends at the newest original seen, so the next new original is no replay
    assert [history.in_window(seq) for seq in (2, 3, 4, 5)] == [False, True, True, False]


def test_design_review_h2_crc_failed_original_while_armed():
    # design_review H2: 60 to 63 good after the first lap, a NAK of 61 brings replays of 62 and 63,
    # 64 fails its CRC while the window is still armed, 65 is good, and a NAK of 63 brings a replay
    # of 64, which must read original-not-seen, not a mismatch against the previous lap
    rng = random.Random(8)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + list(range(64)), rng)
    history.arm(61)
    for seq in (62, 63):
        assert history.good_flit(seq, _signature(seq, payloads[seq], ack=7)) == REPLAY_MATCH
    assert history.armed
    history.lost_original()
    assert not history.valid[64]
    assert history.good_flit(65, 1) == REPLAY_NONE
    assert not history.armed
    history.arm(63)
    assert history.good_flit(64, _signature(64, rng.randbytes(249))) == REPLAY_NOT_SEEN
    assert history.good_flit(66, 2) == REPLAY_NONE


@pytest.mark.parametrize("lost", [2, 3])
def test_lost_originals_in_a_row_while_armed(lost):
    rng = random.Random(9 + lost)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + list(range(74)), rng)
    history.arm(71)
    for seq in (72, 73):
        assert history.good_flit(seq, _signature(seq, payloads[seq])) == REPLAY_MATCH
    for _ in range(lost):
        history.lost_original()
    assert history.newest == 73 and history.expected == 74 + lost
    good = 74 + lost
    assert history.good_flit(good, 5) == REPLAY_NONE
    history.arm(73)
    for seq in range(74, good):
        assert history.good_flit(seq, _signature(seq, payloads[seq])) == REPLAY_NOT_SEEN
    assert history.good_flit(good, 5) == REPLAY_MATCH
    assert history.good_flit(good + 1, 6) == REPLAY_NONE


def test_lost_while_armed_then_nak_before_a_good_original():
    # The limit of the rule: the window reaches the first lost flit only, as lo; the replay of the
    # second lies outside it and is taken as an original, with no compare against the last lap
    rng = random.Random(12)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + list(range(94)), rng)
    history.arm(91)
    for seq in (92, 93):
        assert history.good_flit(seq, _signature(seq, payloads[seq])) == REPLAY_MATCH
    history.lost_original()
    history.lost_original()
    history.arm(93)
    assert history.good_flit(94, 3) == REPLAY_NOT_SEEN
    assert history.good_flit(95, 4) == REPLAY_NONE
    assert not history.armed and history.valid[95] and history.newest == 95


def test_failed_replay_while_armed_clears_an_entry_of_the_last_lap_only():
    rng = random.Random(13)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + list(range(106)), rng)
    history.arm(101)
    # The replay of 102 fails its CRC: entry 106, last lap's, loses its valid bit
    history.lost_original()
    assert not history.valid[106] and history.expected == 107 and history.newest == 105
    for seq in range(102, 106):
        assert history.good_flit(seq, _signature(seq, payloads[seq])) == REPLAY_MATCH
    assert history.good_flit(106, 9) == REPLAY_NONE
    assert history.expected == 107
    history.arm(105)
    assert history.good_flit(106, 9) == REPLAY_MATCH


def test_dropped_flits_are_lost_originals_armed_or_not():
    rng = random.Random(14)
    capture = Capture(None, None, {"a": (0, 0), "b": (0, 0)})
    history = capture.dirs["a"].history
    payloads = _originals(history, list(range(256)) + list(range(34)), rng)
    capture.flit_dropped("a")
    assert not history.valid[34] and history.newest == 34
    _originals(history, [35], rng)
    history.arm(33)
    capture.flit_dropped("a")
    assert not history.valid[36] and history.newest == 35 and history.expected == 37
    assert history.good_flit(34, _signature(34, payloads[34])) == REPLAY_NOT_SEEN
    assert history.good_flit(35, history.signatures[35]) == REPLAY_MATCH
    assert history.good_flit(37, 1) == REPLAY_NONE
    history.arm(35)
    assert history.good_flit(36, 2) == REPLAY_NOT_SEEN


def test_receiver_reports_each_synchronized_flit_that_the_framing_drops():
    rng = random.Random(15)
    tx = Transmitter(0, 0, 16)
    tx.idle(4)
    # Unsynchronized before the retrain exit: dropped, but no lost original
    start = tx.flit(flit.build(1, 0, flit.FLAG_ACK_VALID, rng.randbytes(249)))
    _set_code(tx, start + 3, lanes.VALID_IDLE)
    tx.retrain_exit()
    tx.flit(flit.build(2, 0, flit.FLAG_ACK_VALID, rng.randbytes(249)))
    start = tx.flit(flit.build(3, 0, flit.FLAG_ACK_VALID, rng.randbytes(249)))
    _set_code(tx, start + 5, 0x5A)
    tx.idle(10)
    receiver = Receiver(0, 0, 0)
    receiver.run(lanes.apply_skew(tx.words, [(0, [0] * lanes.LANES)]), tx.sideband)
    assert [drop["time"] for drop in receiver.drops if drop["sync"]] == [start + 5]
    assert len(receiver.drops) == 2


def _set_code(tx, index, code):
    shift = 8 * lanes.VALID_LANE
    tx.words[index] = tx.words[index] & ~(0xFF << shift) | (code << shift)


def test_flit_five_a_lap_later():
    rng = random.Random(5)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + [0, 1, 2, 3, 4], rng)
    assert history.valid[5]
    history.lost_original()
    assert not history.valid[5]
    history.arm(4)
    assert not history.in_window(4) and not history.in_window(6)
    assert history.good_flit(5, _signature(5, payloads[5])) == REPLAY_NOT_SEEN
    # The window held 5 alone: the next new flit is an original
    assert history.good_flit(6, 77) == REPLAY_NONE
    assert not history.armed and history.signatures[6] == 77


def test_two_lost_originals_in_a_row_a_lap_later():
    # Since release 1.2: each lost original clears its own entry and advances expected
    rng = random.Random(6)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + list(range(10)), rng)
    history.lost_original()
    history.lost_original()
    assert not history.valid[10] and not history.valid[11]
    assert history.newest == 11 and history.expected == 12
    _originals(history, [12], rng)
    history.arm(9)
    assert history.good_flit(10, _signature(10, payloads[10])) == REPLAY_NOT_SEEN
    assert history.good_flit(11, _signature(11, payloads[11])) == REPLAY_NOT_SEEN
    assert history.good_flit(12, history.signatures[12]) == REPLAY_MATCH


def test_three_lost_originals_then_nak():
    # The NAK comes before the next good original: the window holds the three lost ones
    rng = random.Random(7)
    history = ReplayHistory()
    _originals(history, list(range(256)) + list(range(21)), rng)
    for _ in range(3):
        history.lost_original()
    history.arm(20)
    assert [history.in_window(seq) for seq in (20, 21, 22, 23, 24)] == [False, True, True, True, False]
    for seq in (21, 22, 23):
        assert history.good_flit(seq, 1) == REPLAY_NOT_SEEN
    assert history.good_flit(24, 2) == REPLAY_NONE
    assert not history.armed and history.valid[24]
