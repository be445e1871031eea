"""CRC-16 of the flit fields and CRC-32 of the replay signature."""

CRC16_POLY = 0x1021
CRC16_INIT = 0xFFFF
CRC32_POLY = 0x04C11DB7
CRC32_INIT = 0xFFFFFFFF


def _table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        value = byte << (width - 8)
        for _ in range(8):
            if value & top:
                value = ((value << 1) ^ poly) & mask
            else:
                value = (value << 1) & mask
        table.append(value)
    return table


_CRC16_TABLE = _table(CRC16_POLY, 16)
_CRC32_TABLE = _table(CRC32_POLY, 32)


def crc16(data, value=CRC16_INIT):
    # Most significant bit first, no reflection, no final XOR
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ _CRC16_TABLE[((value >> 8) ^ byte) & 0xFF]
    return value


def crc32(data, value=CRC32_INIT):
    for byte in data:
        value = ((value << 8) & 0xFFFFFFFF) ^ _CRC32_TABLE[((value >> 24) ^ byte) & 0xFF]
    return value


def crc_bitwise(data, poly, width, value):
    """Bit-serial form, kept as the check of the table form."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((value & top) != 0) ^ ((byte >> bit) & 1)
            value = (value << 1) & mask
            if feedback:
                value ^= poly
    return value
