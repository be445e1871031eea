import filecmp
import os

import pytest

from model import gen_cases
from model.casefiles import read_hex
from model.run import CaseError, expected

FILES = ("lane_a.hex", "lane_b.hex", "sb_a.hex", "sb_b.hex", "cfg.hex", "csr.hex",
         "expect_a.hex", "expect_b.hex", "expect_misc.hex")


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(name, tmp_path):
    gen_cases.generate(name, str(tmp_path))
    committed = os.path.join(gen_cases.CASES_DIR, name)
    for file_name in FILES:
        assert filecmp.cmp(os.path.join(committed, file_name), os.path.join(tmp_path, name, file_name),
                           shallow=False), file_name


def test_case_sizes_and_terminators():
    for name in gen_cases.CASES:
        folder = os.path.join(gen_cases.CASES_DIR, name)
        cfg = read_hex(os.path.join(folder, "cfg.hex"))
        assert len(cfg) == 8
        assert cfg[6] == len(read_hex(os.path.join(folder, "lane_a.hex")))
        assert cfg[7] == len(read_hex(os.path.join(folder, "lane_b.hex")))
        assert max(cfg[6], cfg[7]) <= 3000
        for direction in ("a", "b"):
            beats = read_hex(os.path.join(folder, "expect_%s.hex" % direction))
            assert beats[-1] >> 256 == 0xFFFF
            assert (len(beats) - 1) % 9 == 0
            assert read_hex(os.path.join(folder, "sb_%s.hex" % direction))[-1] >> 64 == 0xFFFFFFFF
        assert read_hex(os.path.join(folder, "csr.hex"))[-1] == 0


def test_phase_dependent_stimulus_is_refused(monkeypatch):
    # B's NAK ending together with A's flit instead of 4 word cycles later
    original = gen_cases.Source.pad_to

    def pad_to(self, index, fill=False):
        if index == gen_cases.FIRST_FLIT + 4:
            index = gen_cases.FIRST_FLIT
        original(self, index, fill)

    monkeypatch.setattr(gen_cases.Source, "pad_to", pad_to)
    stimulus = gen_cases.line_rate_case(101, peak=False)
    with pytest.raises(CaseError):
        expected(stimulus)


class _Kept:
    def __init__(self, ends):
        self.kept_ends = ends


class _Capture:
    def __init__(self, ends):
        self.dirs = {"a": _Kept(ends), "b": _Kept([])}


def test_drain_check_refuses_unfiltered_peak_traffic():
    # Every flit kept at one word per core cycle: 9 beats in, 8 out per flit
    stimulus = {"word_ns": gen_cases.CORE_PERIOD_NS}
    gen_cases.check_drain(stimulus, _Capture([8 * flit for flit in range(500)]))
    with pytest.raises(AssertionError):
        gen_cases.check_drain(stimulus, _Capture([8 * flit for flit in range(1000)]))
    gen_cases.check_drain({"word_ns": 1.0}, _Capture([8 * flit for flit in range(5000)]))


def test_replay_status_check_refuses_a_missed_drop(monkeypatch):
    # A replay stage that does not take a flit dropped by framing as a lost original: the entry
    # keeps the first lap's signature, and the replays of the dropped originals in the replay case
    # read replay-mismatch instead of original-not-seen
    from model.capture import Capture

    monkeypatch.setattr(Capture, "flit_dropped", lambda self, direction: None)
    stimulus = gen_cases.replay_case(404)
    outcome, _, _ = expected(stimulus)
    with pytest.raises(AssertionError, match="intended 3"):
        gen_cases.check_replays(stimulus, outcome)
