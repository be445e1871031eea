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


def _broken(tx, rng, seq, word, code):
    """A flit sent whole whose valid lane carries `code` in word `word`."""
    start = tx.flit(_flit(rng, seq))
    shift = 8 * lanes.VALID_LANE
    tx.words[start + word] = tx.words[start + word] & ~(0xFF << shift) | (code << shift)


def _run_with_break(width, break_flit, later=4, repair=0x20 | 4, seed=20):
    """A retrain exit, a good flit, then `break_flit(tx, rng)` and `later` good flits. Returns the
    receiver, the sent data of the flits after the break and the break's first word cycle."""
    rng = random.Random(seed)
    tx = Transmitter(width, repair, seed + 1)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    broken = tx.index
    break_flit(tx, rng)
    after = []
    for seq in range(3, 3 + later):
        after.append(_flit(rng, seq))
        tx.flit(after[-1])
        tx.idle(seq % 3)
    return _receive(tx, width=width, repair=repair), after, broken


def _flits_after(receiver, count):
    return receiver.flits[-count:]


@pytest.mark.parametrize("width", [0, 1, 2])
@pytest.mark.parametrize("word", [1, 2, 7, "last"])
@pytest.mark.parametrize("code", [0x5A, lanes.VALID_IDLE, lanes.VALID_FIRST])
def test_broken_data_word_keeps_the_lfsrs_in_step(width, word, code):
    # doc/plan.rst, Synchronized state: a data word broken into any other code drops the flit,
    # which runs on to its end, so the LFSRs stay in step and the direction synchronized
    last = lanes.words_per_flit(width) - 1
    position = last if word == "last" else word

    def brk(tx, rng):
        _broken(tx, rng, 2, position, code)

    receiver, after, broken = _run_with_break(width, brk)
    assert len(receiver.flits) == 5
    assert all(item["sync"] for item in receiver.flits)
    assert [item["data"] for item in _flits_after(receiver, 4)] == after
    assert receiver.framing_errors == 1
    assert receiver.sync_losses == []
    # The dropped flit reaches the replay stage once, synchronized, with its first beat from its
    # second word on
    per_beat = 1 if lanes.width_mode(width) == lanes.FULL else 2
    beat_word = position if position % per_beat == per_beat - 1 else position + 1
    assert receiver.drops == [{"time": broken + beat_word, "sync": True}]


@pytest.mark.parametrize("width", [0, 1, 2])
@pytest.mark.parametrize("code, errors, kept", [(0x4F, 1, True), (lanes.VALID_DATA, 0, True),
                                                (lanes.VALID_IDLE, 0, False)])
def test_broken_first_word(width, code, errors, kept):
    # An illegal or data code in the first word is read as the first word of the dropped flit; an
    # idle code there makes it start a word late and end a word short, so sync clears
    def brk(tx, rng):
        _broken(tx, rng, 2, 0, code)

    receiver, after, broken = _run_with_break(width, brk)
    assert [item["sync"] for item in _flits_after(receiver, 4)] == [kept] * 4
    if kept:
        assert [item["data"] for item in _flits_after(receiver, 4)] == after
        assert receiver.sync_losses == []
    else:
        assert receiver.sync_losses == [broken + lanes.words_per_flit(width)]
    assert receiver.framing_errors == errors
    assert len(receiver.drops) == 1 and receiver.drops[0]["sync"]


@pytest.mark.parametrize("width", [0, 1])
@pytest.mark.parametrize("code", [0x5A, lanes.VALID_DATA, lanes.VALID_FIRST])
def test_broken_idle_word(width, code):
    # A broken idle word is a dropped flit that does not end after whole flits, so sync clears.
    # At full width an illegal or data code puts the LFSRs a beat ahead; in degrade it sends no
    # beat, and the flits after it keep their data while unsynchronized.
    rng = random.Random(30)
    tx = Transmitter(width, 0, 31)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    tx.idle(2)
    stray = tx.index
    tx.idle(3)
    shift = 8 * lanes.VALID_LANE
    tx.words[stray] |= code << shift
    sent = _flit(rng, 2)
    tx.flit(sent)
    receiver = _receive(tx, width=width)
    assert [item["sync"] for item in receiver.flits] == [True, False]
    in_step = width != 0 and code != lanes.VALID_FIRST
    assert (receiver.flits[1]["data"] == sent) == in_step
    assert receiver.framing_errors == (0 if code == lanes.VALID_DATA else 1)
    assert receiver.sync_losses == [stray + (2 if code == lanes.VALID_FIRST else 1)]
    # Only the flit that the first code opens reaches the replay stage
    assert len(receiver.drops) == (1 if code == lanes.VALID_FIRST else 0)


@pytest.mark.parametrize("width", [0, 1])
@pytest.mark.parametrize("word, code", [(0, 0x4F), (0, lanes.VALID_DATA), (0, lanes.VALID_IDLE), (1, 0x4F),
                                        (5, lanes.VALID_FIRST)])
def test_broken_switch_flit_of_a_retrain_exit(width, word, code):
    # Broken at its first word, the switch flit may be the broken one: the exit is cancelled and
    # the direction stays unsynchronized up to the next exit. Broken later, the exit applies.
    rng = random.Random(32)
    tx = Transmitter(width, 0, 33)
    tx.idle(10)
    tx.flit(_flit(rng, 1))
    tx.idle(3)
    tx.retrain_exit()
    _broken(tx, rng, 2, word, code)
    after = [_flit(rng, 3), _flit(rng, 4)]
    for data in after:
        tx.flit(data)
    tx.idle(4)
    tx.retrain_exit()
    tx.flit(_flit(rng, 5))
    receiver = _receive(tx, width=width)
    applied = word != 0
    assert [item["sync"] for item in receiver.flits] == [False, applied, applied, True]
    assert ([item["data"] for item in receiver.flits[1:3]] == after) == applied
    assert not receiver.flits[3]["crc0_bad"] and not receiver.flits[3]["crc1_bad"]


@pytest.mark.parametrize("old, new, kept", [(0, 3, True), (0, 1, False), (1, 2, True), (2, 0, False)])
@pytest.mark.parametrize("code", [0x4F, lanes.VALID_DATA])
def test_broken_switch_flit_of_a_map_update(old, new, kept, code):
    # The map applies to the next flit. With the same words per beat the LFSRs stay in step; with
    # other words per beat the broken flit's beats are unknown, and sync clears.
    rng = random.Random(34)
    tx = Transmitter(old, 0, 35)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    tx.idle(9)
    tx.map_update(new, 0)
    _broken(tx, rng, 2, 0, code)
    after = [_flit(rng, 3), _flit(rng, 4)]
    for data in after:
        tx.flit(data)
    receiver = _receive(tx, width=old)
    assert [item["sync"] for item in receiver.flits] == [True, kept, kept]
    assert [(item["width"]) for item in receiver.flits] == [old, new, new]
    if kept:
        assert [item["data"] for item in receiver.flits[1:]] == after


def test_first_code_in_an_open_flit_counts_once_and_starts_no_flit():
    # The code is a broken data word: the words after it are the rest of the dropped flit
    rng = random.Random(36)
    tx = Transmitter(0, 0, 37)
    tx.idle(10)
    tx.retrain_exit()
    _broken(tx, rng, 1, 5, lanes.VALID_FIRST)
    tx.idle(3)
    tx.flit(_flit(rng, 2))
    receiver = _receive(tx)
    assert receiver.framing_errors == 1
    assert [(item["data"][0], item["sync"]) for item in receiver.flits] == [(2, True)]


def test_data_codes_in_an_idle_gap_clear_sync():
    rng = random.Random(24)
    tx = Transmitter(0, 0, 25)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    tx.idle(2)
    stray = tx.index
    tx.idle(3)
    shift = 8 * lanes.VALID_LANE
    tx.words[stray] |= lanes.VALID_DATA << shift
    tx.flit(_flit(rng, 2))
    receiver = _receive(tx)
    assert [item["sync"] for item in receiver.flits] == [True, False]
    assert receiver.framing_errors == 0
    assert receiver.sync_losses == [stray + 1]


def test_broken_first_word_near_a_message_is_refused():
    # The block arms a message 1 to 6 word cycles after its sideband word, so a broken first word
    # within 7 word cycles of a message has no phase-free outcome
    rng = random.Random(38)
    tx = Transmitter(0, 0, 39)
    tx.idle(10)
    tx.retrain_exit()
    tx.flit(_flit(rng, 1))
    tx.idle(20)
    tx.sideband_word(0xA3 << 56, tx.index - 3)
    tx.bad_valid_word(0x4F)
    tx.idle(4)
    with pytest.raises(StimulusError):
        _receive(tx)


def test_a_dropped_flit_cut_by_relock_is_not_counted_as_lost():
    rng = random.Random(26)
    tx = Transmitter(0, 0, 27)
    tx.idle(10)
    tx.retrain_exit()
    _broken(tx, rng, 1, 2, 0x5A)
    cut = tx.index - 3
    tx.idle(10)
    words = tx.words
    receiver = Receiver(0, 0, 0)
    receiver.run(words, tx.sideband, relocks=[(cut + 2, 0, 0, 0)])
    assert receiver.lost_flits == 0
    assert receiver.framing_errors == 1
