from model.capture import Capture, Sequencer


def _sequencer(last_stage, masks, counts, rearm=False):
    unit = Sequencer()
    unit.enable = True
    unit.rearm = rearm
    unit.last_stage = last_stage
    unit.stage_match = list(masks) + [0] * (4 - len(masks))
    unit.stage_count = list(counts) + [0] * (4 - len(counts))
    return unit


def test_count_zero_acts_as_one():
    unit = _sequencer(0, [1], [0])
    assert unit.event(1)
    assert unit.fired and not unit.enable


def test_stages_count_and_advance():
    unit = _sequencer(2, [1, 2, 4], [3, 1, 2])
    assert not unit.event(2)
    assert [unit.event(1) for _ in range(3)] == [False, False, False]
    assert unit.stage == 1 and unit.count == 0
    assert not unit.event(1)
    assert not unit.event(2)
    assert unit.stage == 2
    assert not unit.event(4)
    assert unit.count == 1
    assert unit.event(4)
    assert unit.stage == 0 and not unit.enable


def test_hits_of_several_matchers_in_one_cycle_count_once():
    unit = _sequencer(0, [0b11], [2])
    assert not unit.event(0b11)
    assert unit.count == 1
    assert unit.event(0b01)


def test_rearm_keeps_running():
    unit = _sequencer(1, [1, 1], [1, 2], rearm=True)
    results = [unit.event(1) for _ in range(9)]
    assert results == [False, False, True, False, False, True, False, False, True]
    assert unit.enable
    # STATUS bit 2 tells that the sequencer fired and stopped
    assert not unit.fired


def test_fired_and_stopped_status():
    capture = Capture(None, None, {"a": (0, 0), "b": (0, 0)})
    capture.started = True
    capture.access(True, 0x010, 1)
    capture.access(True, 0x004, 1)
    assert capture.sequencer.event(1)
    assert capture.access(False, 0x008) == (True, 0x4)
    assert capture.access(False, 0x004) == (True, 0)
    capture.access(True, 0x004, 1)
    assert capture.access(False, 0x008) == (True, 0)


def test_disabled_sequencer_ignores_hits():
    unit = _sequencer(0, [1], [1])
    unit.enable = False
    assert not unit.event(1)
    assert unit.count == 0


def _flit(seq, marker):
    data = bytearray(256)
    data[0] = seq
    data[40] = marker
    return {"data": bytes(data), "end": 0, "sync": True, "override": False, "width": 0, "repair": 0,
            "crc0_bad": True, "crc1_bad": False}


def test_both_directions_in_one_cycle_mark_the_a_flit():
    capture = Capture(None, None, {"a": (0, 0), "b": (0, 0)})
    for name in ("a", "b"):
        capture.dirs[name].keep_all = True
    capture.matchers[0].control = 0x0207
    capture.matchers[0].pattern = 0x77 << 64
    capture.matchers[0].mask = 0xFF << 64
    capture.sequencer.enable = True
    capture.sequencer.stage_match[0] = 1
    capture.sequencer.stage_count[0] = 1
    flit_a = _flit(3, 0x77)
    flit_b = _flit(9, 0x77)
    capture.flit_start("a", flit_a)
    capture.flit_start("b", flit_b)
    capture.flit_ends([("a", flit_a), ("b", flit_b)])
    assert capture.triggers == [("a", 3)]
    tag_a = capture.dirs["a"].trace[-1][0]
    tag_b = capture.dirs["b"].trace[-1][0]
    assert tag_a & (1 << 14) and not tag_b & (1 << 14)
