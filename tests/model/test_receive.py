import random

import pytest

from model import flit, lanes
from model.receive import Receiver
from model.transmit import StimulusError, Transmitter


def _flit(rng, seq):
    return flit.build(seq, 0, flit.FLAG_ACK_VALID, rng.randbytes(249))


def _receive(tx, skew=0, width=0, repair=0, delays=None):
    delays = delays or [0] * lanes.LANES
    words = lanes.apply_skew(tx.words, [(0, delays)])
    receiver = Receiver(skew or lanes.field_from_selects(delays), width, repair)
    receiver.run(words, tx.sideband)
    return receiver


def test_transport_through_map_changes_and_skew():
    rng = random.Random(1)
    tx = Transmitter(0, 0, 5)
    tx.idle(10)
    tx.retrain_exit()
    sent = [_flit(rng, 0)]
    tx.flit(sent[0])
    tx.idle(9)
    for width, repair in ((0, 0x20 | 3), (1, 0x20 | 3), (2, (0x20 | 15) << 6), (0, 0)):
        tx.map_update(width, repair)
        for _ in range(3):
            sent.append(_flit(rng, len(sent)))
            tx.flit(sent[-1])
        tx.idle(9)
    delays = [rng.randrange(17) for _ in range(lanes.LANES)]
    receiver = _receive(tx, delays=delays)
    assert [item["data"] for item in receiver.flits] == sent
    assert all(item["sync"] for item in receiver.flits)
    assert [(item["width"], item["repair"]) for item in receiver.flits[3:5]] == [(0, 0x23), (1, 0x23)]
    assert receiver.sb_decoded == 5


def test_flits_before_retrain_are_unsynchronized():
    rng = random.Random(2)
    tx = Transmitter(0, 0, 6)
    tx.idle(4)
    tx.flit(_flit(rng, 1))
    tx.retrain_exit()
    tx.flit(_flit(rng, 2))
    receiver = _receive(tx)
    assert [item["sync"] for item in receiver.flits] == [False, True]


def test_message_too_close_to_the_flit_is_refused():
    rng = random.Random(3)
    tx = Transmitter(0, 0, 7)
    tx.idle(20)
    tx.flit(_flit(rng, 1))
    tx.sideband_word(0xA3 << 56, tx.index - 3)
    tx.flit(_flit(rng, 2))
    with pytest.raises(StimulusError):
        _receive(tx)


def test_transmitter_refuses_a_message_inside_the_previous_flit():
    rng = random.Random(4)
    tx = Transmitter(0, 0, 8)
    tx.idle(20)
    tx.flit(_flit(rng, 1))
    tx.retrain_exit(advance=8)
    with pytest.raises(StimulusError):
        tx.flit(_flit(rng, 2))


def test_framing_errors():
    rng = random.Random(5)
    tx = Transmitter(0, 0, 9)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1), stop_after=5)
    tx.idle(3)
    tx.bad_valid_word(0x3C)
    tx.idle(3)
    tx.flit(_flit(rng, 2))
    receiver = _receive(tx)
    assert receiver.framing_errors == 2
    assert len(receiver.flits) == 1


def test_unknown_sideband_is_counted_and_ignored():
    rng = random.Random(6)
    tx = Transmitter(0, 0, 10)
    tx.idle(10)
    tx.sideband_word(0x55 << 56)
    tx.idle(10)
    tx.flit(_flit(rng, 1))
    receiver = _receive(tx)
    assert receiver.sb_unknown == 1 and receiver.sb_decoded == 0
    assert not receiver.flits[0]["sync"]


def test_override_commit_clears_sync_and_switches_selects():
    rng = random.Random(7)
    trained = [rng.randrange(17) for _ in range(lanes.LANES)]
    corrected = [rng.randrange(17) for _ in range(lanes.LANES)]
    tx = Transmitter(0, 0, 11, garbage=False)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    gap_start = tx.index
    tx.idle(60)
    tx.flit(_flit(rng, 2))
    words = lanes.apply_skew(tx.words, [(0, trained), (8 * (gap_start + 30), corrected)])
    receiver = Receiver(lanes.field_from_selects(trained), 0, 0)
    receiver.run(words, tx.sideband, [(gap_start + 5, 1, lanes.field_from_selects(corrected))])
    assert [item["data"][0] for item in receiver.flits] == [1, 2]
    assert [(item["sync"], item["override"]) for item in receiver.flits] == [(True, False), (False, True)]
    assert receiver.override_switches == [gap_start + 5 + 16]
