import filecmp
import os

from model import gen_framing


def test_committed_framing_words_are_current(tmp_path):
    gen_framing.write(str(tmp_path))
    assert filecmp.cmp(os.path.join(gen_framing.FOLDER, "words.hex"), os.path.join(tmp_path, "words.hex"),
                       shallow=False)
