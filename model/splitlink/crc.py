# ============================================================================
# crc.py    Header, parameter and line word checks
# ============================================================================


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= int(byte) << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
    return value


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= int(byte)
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
    return value ^ 0xFFFFFFFF


def crc8(data, value=0):
    for byte in data:
        value ^= int(byte)
        for _ in range(8):
            value = ((value << 1) ^ 0x07) if value & 0x80 else (value << 1)
            value &= 0xFF
    return value
