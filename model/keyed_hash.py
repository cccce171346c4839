"""Keyed mixer of the top: the tuple's shard, set and fingerprint under the hash key."""

from model.formats import Dispatch
from model.siphash import MASK32, halfsip_round

LANES = 5


def tuple_words(tenant, v6, proto, src_addr, dst_addr, src_port, dst_port):
    """Words t0 to t9 of a tuple whose addresses are already cleared for IPv4."""
    words = [(src_addr >> (32 * index)) & MASK32 for index in range(4)]
    words += [(dst_addr >> (32 * index)) & MASK32 for index in range(4)]
    words.append((dst_port << 16) | src_port)
    words.append((v6 << 18) | (proto << 10) | tenant)
    return words


def pack_words(words):
    """The 320-bit tuple bus, t0 in bits 31:0."""
    bus = 0
    for index, word in enumerate(words):
        bus |= word << (32 * index)
    return bus


def request_words(request):
    src_addr, dst_addr = request.hashed_addresses()
    return tuple_words(request.tenant, request.v6, request.proto, src_addr, dst_addr,
                       request.src_port, request.dst_port)


def mix(key, words):
    """Shard, set and fingerprint of the ten tuple words under a 128-bit key."""
    k0, k1, k2, k3 = ((key >> (32 * index)) & MASK32 for index in range(4))
    combined = [0, 0, 0, 0]

    for lane in range(LANES):
        first = words[2 * lane]
        second = words[2 * lane + 1]
        v0 = k0 ^ lane
        v1 = k1
        v2 = k2 ^ 0x6C796765
        v3 = k3 ^ 0x74656462
        v3 ^= first
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
        v0 ^= first
        v3 ^= second
        v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
        v0 ^= second
        combined = [old ^ new for old, new in zip(combined, (v0, v1, v2, v3))]

    v0, v1, v2, v3 = combined
    v2 ^= 0xFF
    v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)
    v0, v1, v2, v3 = halfsip_round(v0, v1, v2, v3)

    h0 = v1 ^ v3
    h1 = v0 ^ v2
    fingerprint = ((h1 & 0xFFFFFF) << 32) | h0
    set = h1 >> 24
    shard = (v0 ^ v3) & 7
    return shard, set, fingerprint


def route(key, request):
    """The shard that a request goes to and the dispatch word it gets."""
    shard, set, fingerprint = mix(key, request_words(request))
    return shard, Dispatch.from_request(request, set, fingerprint)
