"""Flit format: header, payload halves, CRC0, CRC1 and the replay signature."""

from .crc import crc16, crc32

FLIT_BYTES = 256
BEAT_BYTES = 32
BEATS = 8
PAYLOAD0 = range(3, 126)
PAYLOAD1 = range(128, 254)
PAYLOAD_BYTES = len(PAYLOAD0) + len(PAYLOAD1)
SIGNATURE_ZEROED = (1, 2, 126, 127, 254, 255)

FLAG_ACK_VALID = 0x01
FLAG_NAK = 0x02
FLAG_REPLAY = 0x04


def build(seq, ack_seq, flags, payload):
    """A flit with correct CRCs; payload is 249 bytes."""
    assert len(payload) == PAYLOAD_BYTES
    data = bytearray(FLIT_BYTES)
    data[0] = seq & 0xFF
    data[1] = ack_seq & 0xFF
    data[2] = flags & 0xFF
    data[3:126] = payload[:123]
    data[128:254] = payload[123:]
    return bytes(set_crcs(data))


def set_crcs(data):
    data = bytearray(data)
    crc0 = crc16(data[0:126])
    data[126] = crc0 >> 8
    data[127] = crc0 & 0xFF
    crc1 = crc16(data[128:254])
    data[254] = crc1 >> 8
    data[255] = crc1 & 0xFF
    return bytes(data)


def payload_of(data):
    return bytes(data[3:126]) + bytes(data[128:254])


def crc_errors(data):
    """(CRC0 error, CRC1 error)."""
    crc0 = crc16(data[0:126])
    crc1 = crc16(data[128:254])
    bad0 = crc0 != (data[126] << 8 | data[127])
    bad1 = crc1 != (data[254] << 8 | data[255])
    return bad0, bad1


def signature(data):
    masked = bytearray(data)
    for index in SIGNATURE_ZEROED:
        masked[index] = 0
    return crc32(masked)


def beats(data):
    return [bytes(data[BEAT_BYTES * j:BEAT_BYTES * (j + 1)]) for j in range(BEATS)]


def beat_int(beat):
    """Beat bits 8m+7:8m hold byte m."""
    return int.from_bytes(beat, "little")
