"""SipHash-2-4 and HalfSipHash-2-4 (Aumasson and Bernstein, "SipHash: a fast short-input PRF", 2012)."""

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


def rotl64(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = rotl64(v1, 13)
    v1 ^= v0
    v0 = rotl64(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotl64(v3, 16)
    v3 ^= v2
    v0 = (v0 + v3) & MASK64
    v3 = rotl64(v3, 21)
    v3 ^= v0
    v2 = (v2 + v1) & MASK64
    v1 = rotl64(v1, 17)
    v1 ^= v2
    v2 = rotl64(v2, 32)
    return v0, v1, v2, v3


def halfsip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK32
    v1 = rotl32(v1, 5)
    v1 ^= v0
    v0 = rotl32(v0, 16)
    v2 = (v2 + v3) & MASK32
    v3 = rotl32(v3, 8)
    v3 ^= v2
    v0 = (v0 + v3) & MASK32
    v3 = rotl32(v3, 7)
    v3 ^= v0
    v2 = (v2 + v1) & MASK32
    v1 = rotl32(v1, 13)
    v1 ^= v2
    v2 = rotl32(v2, 16)
    return v0, v1, v2, v3


def message_blocks(message, block_bytes):
    """Little-endian blocks, the last one carrying the length byte in its top byte."""
    blocks = []
    whole = len(message) - len(message) % block_bytes
    for start in range(0, whole, block_bytes):
        blocks.append(int.from_bytes(message[start:start + block_bytes], "little"))
    last = int.from_bytes(message[whole:], "little")
    last |= (len(message) & 0xFF) << (8 * block_bytes - 8)
    blocks.append(last)
    return blocks


def siphash24(key, message):
    """SipHash-2-4 of bytes under a 16-byte key, as the 64-bit output value."""
    if len(key) != 16:
        raise ValueError("SipHash takes a 16-byte key")
    k0 = int.from_bytes(key[0:8], "little")
    k1 = int.from_bytes(key[8:16], "little")
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    for block in message_blocks(bytes(message), 8):
        v3 ^= block
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0 ^= block

    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def halfsiphash24(key, message, output_bytes=4):
    """HalfSipHash-2-4 of bytes under an 8-byte key, as a 32-bit or 64-bit value.

    The 64-bit value holds the first output word in bits 31:0, matching the
    byte order of the reference implementation's output buffer.
    """
    if len(key) != 8:
        raise ValueError("HalfSipHash takes an 8-byte key")
    if output_bytes not in (4, 8):
        raise ValueError("HalfSipHash gives 4 or 8 bytes")
    k0 = int.from_bytes(key[0:4], "little")
    k1 = int.from_bytes(key[4:8], "little")
    v0 = k0
    v1 = k1
    v2 = k0 ^ 0x6C796765
    v3 = k1 ^ 0x74656462
    if output_bytes == 8:
        v1 ^= 0xEE

    for block in message_blocks(bytes(message), 4):
        v3 ^= block
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
        v0 ^= block

    v2 ^= 0xEE if output_bytes == 8 else 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
    low = v1 ^ v3
    if output_bytes == 4:
        return low

    v1 ^= 0xDD
    for _ in range(4):
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
    return low | ((v1 ^ v3) << 32)
