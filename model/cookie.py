"""SYN cookie encode and verify with SipHash-2-4 under the shard's secrets."""

from dataclasses import dataclass
from enum import IntEnum

from model.siphash import siphash24

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1
MSS_TABLE = (536, 1220, 1440, 1460)
MAC_BITS = 26
MESSAGE_BYTES = 42


class Failure(IntEnum):
    NONE = 0
    SECRET = 1
    SLOT = 2
    MAC = 3


def mss_index(mss):
    index = 0
    for candidate, value in enumerate(MSS_TABLE):
        if value <= mss:
            index = candidate
    return index


def key_bytes(secret):
    """SipHash key bytes of a 128-bit secret whose byte 0 is bits 7:0."""
    return (secret & MASK128).to_bytes(16, "little")


def message(src_addr, dst_addr, src_port, dst_port, tenant, slot, proto, v6, sack_ok, index):
    return b"".join((
        src_addr.to_bytes(16, "little"),
        dst_addr.to_bytes(16, "little"),
        src_port.to_bytes(2, "little"),
        dst_port.to_bytes(2, "little"),
        tenant.to_bytes(2, "little"),
        slot.to_bytes(2, "little"),
        proto.to_bytes(1, "little"),
        ((v6 << 3) | (sack_ok << 2) | index).to_bytes(1, "little"),
    ))


def flow_message(flow, slot, sack_ok, index):
    """Message for a dispatch word or any object with its tuple fields."""
    return message(flow.src_addr, flow.dst_addr, flow.src_port, flow.dst_port,
                   flow.tenant, slot, flow.proto, flow.v6, sack_ok, index)


def mac(secret, data):
    return siphash24(key_bytes(secret), data)


def assemble(slot, generation, index, sack_ok, mac_value):
    return ((slot & 3) << 30) | (generation << 29) | (index << 27) | (sack_ok << 26) | (mac_value & ((1 << MAC_BITS) - 1))


def encode(secret, generation, slot, flow, mss, sack_ok):
    """Cookie of a SYN, the ISN that its SYN-ACK carries."""
    index = mss_index(mss)
    value = mac(secret, flow_message(flow, slot, sack_ok, index))
    return assemble(slot, generation, index, sack_ok, value)


@dataclass
class Fields:
    slot_bits: int
    generation: int
    index: int
    sack_ok: int
    mac: int


def decode(cookie):
    return Fields(
        slot_bits=cookie >> 30,
        generation=(cookie >> 29) & 1,
        index=(cookie >> 27) & 3,
        sack_ok=(cookie >> 26) & 1,
        mac=cookie & ((1 << MAC_BITS) - 1),
    )


class Secrets:
    """Current and previous cookie secret with their valid bits and the generation bit."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.current = 0
        self.previous = 0
        self.current_valid = 0
        self.previous_valid = 0
        self.generation = 0

    def load(self, secret):
        self.previous = self.current
        self.previous_valid = self.current_valid
        self.current = secret & MASK128
        self.current_valid = 1
        self.generation ^= 1

    def named(self, generation):
        """The secret that a cookie's generation bit names, or None when that one is not valid."""
        if generation == self.generation:
            return self.current if self.current_valid else None
        return self.previous if self.previous_valid else None

    def copy(self):
        other = Secrets()
        other.__dict__.update(self.__dict__)
        return other


@dataclass
class Check:
    failure: Failure
    slot: int
    mss: int
    sack_ok: int

    @property
    def ok(self):
        return self.failure == Failure.NONE


def reconstruct_slot(slot_bits, slot):
    """Full 16-bit slot named by a cookie's two slot bits, or None when it is neither now nor the one before."""
    if slot_bits == slot & 3:
        return slot
    previous = (slot - 1) & 0xFFFF
    if slot_bits == previous & 3:
        return previous
    return None


def verify(cookie, flow, secrets, slot):
    """Check the cookie of an ACK (its ack minus one) against the secrets and the slot counter."""
    fields = decode(cookie)
    mss = MSS_TABLE[fields.index]
    secret = secrets.named(fields.generation)
    if secret is None:
        return Check(Failure.SECRET, 0, mss, fields.sack_ok)
    full_slot = reconstruct_slot(fields.slot_bits, slot)
    if full_slot is None:
        return Check(Failure.SLOT, 0, mss, fields.sack_ok)
    value = mac(secret, flow_message(flow, full_slot, fields.sack_ok, fields.index))
    if value & ((1 << MAC_BITS) - 1) != fields.mac:
        return Check(Failure.MAC, full_slot, mss, fields.sack_ok)
    return Check(Failure.NONE, full_slot, mss, fields.sack_ok)
