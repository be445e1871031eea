"""Lane words, the lane map with spare repair and half-width degrade, and skew."""

LANES = 36
DATA_LANES = 32
SPARE_LOW = 32
SPARE_HIGH = 33
VALID_LANE = 34
TRACK_LANE = 35
LANE_WORD_BITS = 288
MAX_SELECT = 16

VALID_FIRST = 0x0F
VALID_DATA = 0xFF
VALID_IDLE = 0x00

FULL = 0
LOWER = 1
UPPER = 2


def width_mode(width):
    """Width code 00 and 11 are full width, 01 the lower half, 10 the upper."""
    return {0: FULL, 1: LOWER, 2: UPPER, 3: FULL}[width & 3]


def words_per_flit(width):
    return 8 if width_mode(width) == FULL else 16


def physical_lane(half, index, repair):
    """Physical lane of logical lane `index` (0 to 15) of `half`."""
    field = (repair >> (6 * half)) & 0x3F
    in_use = (field >> 5) & 1
    failed = field & 0xF
    position = index + 1 if in_use and index >= failed else index
    if position == 16:
        return SPARE_HIGH if half else SPARE_LOW
    return 16 * half + position


def used_lanes(width, repair):
    """Physical data and spare lanes read by the map."""
    mode = width_mode(width)
    halves = (0, 1) if mode == FULL else ((0,) if mode == LOWER else (1,))
    return {physical_lane(half, index, repair) for half in halves for index in range(16)}


def beat_to_words(beat, width, repair):
    """Split one 32-byte beat into 1 or 2 words of {physical lane: byte}."""
    mode = width_mode(width)
    if mode == FULL:
        word = {}
        for lane in range(DATA_LANES):
            word[physical_lane(lane // 16, lane % 16, repair)] = beat[lane]
        return [word]
    half = 0 if mode == LOWER else 1
    words = []
    for part in range(2):
        word = {}
        for index in range(16):
            word[physical_lane(half, index, repair)] = beat[16 * part + index]
        words.append(word)
    return words


def words_to_beat(words, width, repair):
    """Inverse of beat_to_words: words are lists of 36 lane bytes."""
    mode = width_mode(width)
    beat = bytearray(32)
    if mode == FULL:
        (word,) = words
        for lane in range(DATA_LANES):
            beat[lane] = word[physical_lane(lane // 16, lane % 16, repair)]
        return bytes(beat)
    half = 0 if mode == LOWER else 1
    for part in range(2):
        for index in range(16):
            beat[16 * part + index] = words[part][physical_lane(half, index, repair)]
    return bytes(beat)


def pack_word(lane_bytes):
    """Lane l byte in bits 8l+7:8l of the 288-bit lane word."""
    return int.from_bytes(bytes(lane_bytes), "little")


def unpack_word(word):
    return list(word.to_bytes(LANES, "little"))


def selects_from_field(field, lanes=LANES):
    """5 bits a lane, lane l at bits 5l+4:5l; values above 16 read as 16."""
    return [min((field >> (5 * lane)) & 0x1F, MAX_SELECT) for lane in range(lanes)]


def field_from_selects(selects):
    field = 0
    for lane, value in enumerate(selects):
        field |= (value & 0x1F) << (5 * lane)
    return field


def apply_skew(words, delay_segments):
    """Physical lane words from deskewed (logical) lane words.

    A lane with select s carries its stream delayed by s UI against a lane
    with select 0: physical bit b = logical bit b - s. delay_segments is a
    list of (first physical bit, list of 36 delays), so the delay of a lane
    can change at a point where its stream is idle. The result has two more
    words than the input, to carry the delayed tail.
    """
    count = len(words) + 2
    lanes = [unpack_word(word) for word in words]
    physical = [[0] * LANES for _ in range(count)]
    for lane in range(LANES):
        stream = int.from_bytes(bytes(lane_bytes[lane] for lane_bytes in lanes), "little")
        total_bits = 8 * count
        result = 0
        bounds = [segment[0] for segment in delay_segments[1:]] + [total_bits]
        for (start, delays), end in zip(delay_segments, bounds):
            shifted = stream << delays[lane]
            span = ((1 << end) - 1) ^ ((1 << start) - 1)
            result |= shifted & span
        raw = result.to_bytes(count + 1, "little")
        for index in range(count):
            physical[index][lane] = raw[index]
    return [pack_word(lane_bytes) for lane_bytes in physical]


class Deskew:
    """Receive-side deskew of 36 lanes: out[k] = W[k + s] over three words."""

    def __init__(self, selects):
        self.selects = list(selects)
        self.window = [0] * LANES

    def push(self, word):
        lane_bytes = unpack_word(word)
        out = [0] * LANES
        for lane in range(LANES):
            window = (self.window[lane] >> 8) | (lane_bytes[lane] << 16)
            self.window[lane] = window
            out[lane] = (window >> self.selects[lane]) & 0xFF
        return out
