# Header and frame checks

import zlib


def crc8(data: bytes) -> int:
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def crc32_fcs(frame_without_fcs: bytes) -> bytes:
    # zlib gives the reflected, complemented CRC-32, sent least significant byte first
    return zlib.crc32(frame_without_fcs).to_bytes(4, 'little')


def fcs_ok(frame: bytes) -> bool:
    return len(frame) >= 4 and crc32_fcs(frame[:-4]) == frame[-4:]
