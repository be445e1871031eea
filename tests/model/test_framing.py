import filecmp
import os

from model import gen_framing


def test_committed_framing_words_are_current(tmp_path):
    gen_framing.write(str(tmp_path))
    assert filecmp.cmp(os.path.join(gen_framing.FOLDER, "words.hex"), os.path.join(tmp_path, "words.hex"),
                       shallow=False)


def test_one_count_for_each_word_that_breaks_the_framing():
    # doc/plan.rst, Lane words: one count for each word that breaks the framing, none for data
    # codes with no flit open, none for a flit cut by an override taking effect; a data word broken
    # into a first code counts one, since the code starts no flit
    expected = {
        "complete flit": 0,
        "illegal code in the third word": 1,
        "illegal code in the last word": 1,
        "idle code in the fourth word": 1,
        "first code in the fifth word": 1,
        "data word broken into a first code": 1,
        "data codes in an idle gap": 0,
        "illegal code in an idle gap": 1,
        "override at a first code between flits": 0,
        "override at a first code in the fifth word": 0,
        "complete flit after the overrides": 0,
    }
    _, _, numbers, counts = gen_framing.build()
    found = gen_framing.scenario_counts(counts, numbers)
    assert {name: count for (name, _, _), count in zip(gen_framing.SCENARIOS, found)} == expected
