import random

from model import flit
from model.crc import CRC16_INIT, CRC16_POLY, CRC32_INIT, CRC32_POLY, crc16, crc32, crc_bitwise

CHECK = b"123456789"


def test_crc16_check_value():
    # CRC-16/CCITT-FALSE
    assert crc16(CHECK) == 0x29B1


def test_crc32_check_value():
    # CRC-32/MPEG-2
    assert crc32(CHECK) == 0x0376E6E7


def test_tables_agree_with_bit_serial_form():
    rng = random.Random(1)
    for length in (0, 1, 2, 31, 126, 256):
        data = rng.randbytes(length)
        assert crc16(data) == crc_bitwise(data, CRC16_POLY, 16, CRC16_INIT)
        assert crc32(data) == crc_bitwise(data, CRC32_POLY, 32, CRC32_INIT)


def test_crc_fields_high_byte_first():
    data = flit.build(7, 3, 1, bytes(range(249)))
    crc0 = crc16(data[0:126])
    crc1 = crc16(data[128:254])
    assert data[126:128] == bytes([crc0 >> 8, crc0 & 0xFF])
    assert data[254:256] == bytes([crc1 >> 8, crc1 & 0xFF])
    assert flit.crc_errors(data) == (False, False)


def test_each_crc_covers_its_half():
    data = bytearray(flit.build(7, 3, 1, bytes(249)))
    data[0] ^= 1
    assert flit.crc_errors(bytes(data)) == (True, False)
    data[0] ^= 1
    data[253] ^= 0x80
    assert flit.crc_errors(bytes(data)) == (False, True)


def test_signature_ignores_ack_nak_replay_and_crc_bytes():
    rng = random.Random(2)
    payload = rng.randbytes(249)
    original = flit.build(9, 4, flit.FLAG_ACK_VALID, payload)
    replay = flit.build(9, 200, flit.FLAG_ACK_VALID | flit.FLAG_NAK | flit.FLAG_REPLAY, payload)
    assert original[126:128] != replay[126:128]
    assert flit.signature(original) == flit.signature(replay)
    masked = bytearray(original)
    for index in (1, 2, 126, 127, 254, 255):
        masked[index] = 0
    assert flit.signature(original) == crc32(bytes(masked))
    changed = bytearray(payload)
    changed[100] ^= 1
    assert flit.signature(flit.build(9, 4, 1, bytes(changed))) != flit.signature(original)
    assert flit.signature(flit.build(10, 4, 1, payload)) != flit.signature(original)
