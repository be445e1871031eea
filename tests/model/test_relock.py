import random

from model import flit, lanes
from model.capture import REPLAY_NONE, ReplayHistory
from model.receive import Receiver
from model.transmit import Transmitter, map_update_word, retrain_exit_word


def _flit(rng, seq):
    return flit.build(seq, 0, flit.FLAG_ACK_VALID, rng.randbytes(249))


def _relocked(rng, width, repair, message=None, first_flit_at=10):
    """A stream that is synchronized, loses lock, and resumes at word `relock` with the PHY's
    configuration (width, repair). `message` is sent while lock is low."""
    tx = Transmitter(0, 0, 11)
    tx.idle(10)
    tx.retrain_exit()
    before = [_flit(rng, 1), _flit(rng, 2)]
    for data in before:
        tx.flit(data)
    tx.idle(3)
    relock = tx.index
    tx.width, tx.repair = width, repair
    if message is not None:
        tx.sideband_word(message, relock)
        tx.note_sideband_index(relock)
    tx.idle(first_flit_at)
    return tx, before, relock


def test_retrain_exit_while_lock_is_low_synchronizes_the_first_flit_after_relock():
    rng = random.Random(1)
    tx, before, relock = _relocked(rng, 0, 0, retrain_exit_word())
    tx.scrambler.reset()
    after = [_flit(rng, 3), _flit(rng, 4)]
    for data in after:
        tx.flit(data)
    receiver = Receiver(0, 0, 0)
    receiver.run(tx.words, tx.sideband, relocks=[(relock, 0, 0, 0)])
    assert [item["data"] for item in receiver.flits] == before + after
    assert [item["sync"] for item in receiver.flits] == [True, True, True, True]


def test_map_update_while_lock_is_low_applies_after_the_reload():
    rng = random.Random(2)
    tx, before, relock = _relocked(rng, 0, 0x20 | 5, map_update_word(0, 0))
    tx.width, tx.repair = 0, 0
    after = [_flit(rng, 3)]
    tx.flit(after[0])
    receiver = Receiver(0, 0, 0)
    receiver.run(tx.words, tx.sideband, relocks=[(relock, 0, 0, 0x20 | 5)])
    assert [(item["width"], item["repair"]) for item in receiver.flits] == [(0, 0), (0, 0), (0, 0)]
    assert not receiver.flits[2]["sync"]


def test_relock_loads_the_configuration_at_the_rise_of_lock():
    rng = random.Random(3)
    for width, repair in ((1, 0x023), (2, (0x20 | 9) << 6), (0, 0x20 | 15)):
        tx, before, relock = _relocked(rng, width, repair)
        tx.flit(_flit(rng, 3))
        receiver = Receiver(0, 0, 0)
        receiver.run(tx.words, tx.sideband, relocks=[(relock, 0, width, repair)])
        assert (receiver.flits[-1]["width"], receiver.flits[-1]["repair"]) == (width, repair)
        assert not receiver.flits[-1]["sync"]


def test_deskew_window_keeps_no_valid_lane_word_from_before_the_loss():
    rng = random.Random(4)
    for select in (4, 12):
        tx = Transmitter(0, 0, 5)
        tx.idle(10)
        tx.retrain_exit()
        tx.flit(_flit(rng, 1))
        tx.flit(_flit(rng, 2), stop_after=3)
        relock = tx.index
        tx.idle(12)
        delays = [16] * lanes.LANES
        delays[lanes.VALID_LANE] = select
        words = lanes.apply_skew(tx.words, [(0, delays)])
        receiver = Receiver(lanes.field_from_selects(delays), 0, 0)
        receiver.run(words[:relock] + tx.words[relock:], tx.sideband,
                     relocks=[(relock, lanes.field_from_selects(delays), 0, 0)])
        assert receiver.framing_errors == 0
        assert receiver.lost_flits == 1
        assert len(receiver.flits) == 1


def test_history_is_empty_after_a_lock_loss():
    history = ReplayHistory()
    for seq in (10, 11, 12):
        assert history.good_flit(seq, seq * 7) == REPLAY_NONE
    history.clear()
    history.arm(9)
    assert history.good_flit(10, 70) == REPLAY_NONE
    assert history.valid[10] and not history.valid[11] and not history.valid[12]
