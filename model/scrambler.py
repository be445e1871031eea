"""Per-lane scrambler: 23-bit LFSR x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1."""

STATE_BITS = 23
STATE_MASK = (1 << STATE_BITS) - 1
SEED_BASE = 0x1DBFBC
TAPS = (22, 20, 15, 7, 4, 1)
BEAT_LANES = 32


def seed(lane):
    return SEED_BASE ^ (lane << 18)


def step(state):
    """One UI: returns (next state, output bit)."""
    output = (state >> 22) & 1
    feedback = 0
    for tap in TAPS:
        feedback ^= (state >> tap) & 1
    return ((state << 1) & STATE_MASK) | feedback, output


def advance_byte_bitwise(state):
    """Eight UIs: returns (next state, byte), byte bit k from step k."""
    byte = 0
    for k in range(8):
        state, output = step(state)
        byte |= output << k
    return state, byte


# The eight-step update is linear in the state, so two tables over the low
# 12 and high 11 state bits give it with one XOR.
def _tables():
    low = []
    for value in range(1 << 12):
        state, byte = advance_byte_bitwise(value)
        low.append(state | (byte << STATE_BITS))
    high = []
    for value in range(1 << 11):
        state, byte = advance_byte_bitwise(value << 12)
        high.append(state | (byte << STATE_BITS))
    return low, high


_LOW, _HIGH = _tables()


def advance_byte(state):
    packed = _LOW[state & 0xFFF] ^ _HIGH[state >> 12]
    return packed & STATE_MASK, packed >> STATE_BITS


class Scrambler:
    """The 32 LFSRs of one direction; the same object scrambles and descrambles."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.states = [seed(lane) for lane in range(BEAT_LANES)]

    def apply(self, beat):
        """XOR one 32-byte beat with the next 8 UIs of every lane."""
        out = bytearray(beat)
        for lane in range(BEAT_LANES):
            self.states[lane], byte = advance_byte(self.states[lane])
            out[lane] ^= byte
        return bytes(out)
