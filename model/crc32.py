POLYNOMIAL = 0xEDB88320
RESIDUE = 0xDEBB20E3


def _table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


TABLE = _table()


def update(register, data):
    for byte in data:
        register = (register >> 8) ^ TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    return update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def append_crc(data):
    """Return the data followed by its CRC, least significant byte first."""
    return bytes(data) + crc32(data).to_bytes(4, "little")


def residue_ok(chunk):
    return len(chunk) >= 4 and update(0xFFFFFFFF, chunk) == RESIDUE
