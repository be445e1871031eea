import random

from model import scrambler
from model.scrambler import STATE_MASK, Scrambler, advance_byte, advance_byte_bitwise, seed, step

PERIOD = (1 << 23) - 1
PERIOD_FACTORS = (47, 178481)


def test_seeds():
    assert seed(0) == 0x1DBFBC
    assert seed(1) == 0x1DBFBC ^ 0x40000
    assert seed(31) == 0x1DBFBC ^ (31 << 18)
    assert all(0 < seed(lane) <= STATE_MASK for lane in range(32))
    assert len({seed(lane) for lane in range(32)}) == 32


def test_first_steps_by_hand():
    # s = 0x1DBFBC: output s[22] = 0, feedback s22^s20^s15^s7^s4^s1 = 0^1^1^1^1^0 = 0
    state, output = step(0x1DBFBC)
    assert output == 0
    assert state == (0x1DBFBC << 1) & STATE_MASK


def test_output_obeys_the_recurrence():
    # From the shift structure: o[n+23] = o[n] ^ o[n+2] ^ o[n+7] ^ o[n+15] ^ o[n+18] ^ o[n+21]
    state = seed(5)
    outputs = []
    for _ in range(500):
        state, output = step(state)
        outputs.append(output)
    for n in range(500 - 23):
        expected = (outputs[n] ^ outputs[n + 2] ^ outputs[n + 7] ^ outputs[n + 15]
                    ^ outputs[n + 18] ^ outputs[n + 21])
        assert outputs[n + 23] == expected


def _matrix():
    """Columns of the one-step transition over GF(2), as state images of unit vectors."""
    return [step(1 << bit)[0] for bit in range(23)]


def _apply(matrix, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= matrix[bit]
        state >>= 1
        bit += 1
    return result


def _multiply(first, second):
    return [_apply(first, column) for column in second]


def _power(matrix, exponent):
    result = [1 << bit for bit in range(23)]
    while exponent:
        if exponent & 1:
            result = _multiply(matrix, result)
        matrix = _multiply(matrix, matrix)
        exponent >>= 1
    return result


def test_maximal_period():
    matrix = _matrix()
    start = seed(0)
    assert _apply(_power(matrix, PERIOD), start) == start
    for factor in PERIOD_FACTORS:
        assert _apply(_power(matrix, PERIOD // factor), start) != start


def test_byte_tables_match_bit_steps():
    rng = random.Random(3)
    for _ in range(2000):
        state = rng.randrange(1 << 23)
        assert advance_byte(state) == advance_byte_bitwise(state)


def test_byte_bit_order():
    state = seed(2)
    bits = []
    for _ in range(8):
        state, output = step(state)
        bits.append(output)
    assert advance_byte(seed(2))[1] == sum(bit << k for k, bit in enumerate(bits))


def test_scramble_round_trip_and_reset():
    rng = random.Random(4)
    beats = [rng.randbytes(32) for _ in range(20)]
    transmit = Scrambler()
    receive = Scrambler()
    scrambled = [transmit.apply(beat) for beat in beats]
    assert scrambled[0] != beats[0]
    assert [receive.apply(beat) for beat in scrambled] == beats
    transmit.reset()
    assert transmit.states == [seed(lane) for lane in range(32)]
    assert transmit.apply(beats[0]) == scrambled[0]


def test_each_beat_advances_every_lane_by_eight():
    unit = Scrambler()
    unit.apply(bytes(32))
    for lane in range(scrambler.BEAT_LANES):
        state = seed(lane)
        for _ in range(8):
            state, _ = step(state)
        assert unit.states[lane] == state
