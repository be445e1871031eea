import random

from model import flit
from model.capture import (REPLAY_MATCH, REPLAY_MISMATCH, REPLAY_NONE, REPLAY_NOT_SEEN,
                           ReplayHistory)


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
    history.bad_flit()
    assert not history.valid[2]
    assert history.valid[255] and history.valid[3]
    history.arm(1)
    assert history.good_flit(2, _signature(2, payloads[2])) == REPLAY_NOT_SEEN


def test_nothing_cleared_before_first_original():
    history = ReplayHistory()
    history.valid = [True] * 256
    history.bad_flit()
    assert all(history.valid)


def test_crc_error_while_armed_clears_nothing():
    rng = random.Random(4)
    history = ReplayHistory()
    _originals(history, list(range(256)) + list(range(5)), rng)
    history.arm(2)
    history.bad_flit()
    assert all(history.valid)
    assert history.armed


def test_flit_five_a_lap_later():
    rng = random.Random(5)
    history = ReplayHistory()
    payloads = _originals(history, list(range(256)) + [0, 1, 2, 3, 4], rng)
    assert history.valid[5]
    history.bad_flit()
    assert not history.valid[5]
    history.arm(4)
    assert not history.in_window(4) and not history.in_window(6)
    assert history.good_flit(5, _signature(5, payloads[5])) == REPLAY_NOT_SEEN
    # The window held 5 alone: the next new flit is an original
    assert history.good_flit(6, 77) == REPLAY_NONE
    assert not history.armed and history.signatures[6] == 77
