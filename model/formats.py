"""Request, dispatch, verdict, table entry and tenant words as bit fields."""

from dataclasses import dataclass, fields
from enum import IntEnum

MASK32 = (1 << 32) - 1

FIN = 1 << 0
SYN = 1 << 1
RST = 1 << 2
PSH = 1 << 3
ACK = 1 << 4
URG = 1 << 5
ECE = 1 << 6
CWR = 1 << 7


class Kind(IntEnum):
    SYN = 0
    ACK = 1
    BAD_FLAGS = 2


class Action(IntEnum):
    ADMIT = 0
    COOKIE = 1
    DROP = 2


class Reason(IntEnum):
    TABLE_ADMIT = 0
    COOKIE_ADMIT = 1
    INSERTED = 2
    STATELESS = 3
    NO_TOKENS = 4
    IN_FLIGHT = 5
    SHARD_BUSY = 6
    COOKIE_FAILED = 7
    BAD_FLAGS = 8


ACTION_OF_REASON = {
    Reason.TABLE_ADMIT: Action.ADMIT,
    Reason.COOKIE_ADMIT: Action.ADMIT,
    Reason.INSERTED: Action.COOKIE,
    Reason.STATELESS: Action.COOKIE,
    Reason.NO_TOKENS: Action.DROP,
    Reason.IN_FLIGHT: Action.DROP,
    Reason.SHARD_BUSY: Action.DROP,
    Reason.COOKIE_FAILED: Action.DROP,
    Reason.BAD_FLAGS: Action.DROP,
}


def classify(flags):
    if flags & SYN and not flags & (ACK | RST | FIN):
        return Kind.SYN
    if flags & ACK and not flags & (SYN | RST | FIN):
        return Kind.ACK
    return Kind.BAD_FLAGS


class Word:
    """Base of the fixed-layout words, whose LAYOUT lists (name, low bit, width)."""

    LAYOUT = ()
    WIDTH = 0

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = getattr(self, name)
            if value < 0 or value >> width:
                raise ValueError(f"{type(self).__name__}.{name} = {value:#x} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        if word < 0 or word >> cls.WIDTH:
            raise ValueError(f"{word:#x} is wider than {cls.WIDTH} bits")
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.LAYOUT}
        return cls(**values)

    def copy(self):
        return type(self)(**{item.name: getattr(self, item.name) for item in fields(self)})


@dataclass
class Request(Word):
    tag: int = 0
    tenant: int = 0
    v6: int = 0
    proto: int = 6
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    seq: int = 0
    ack: int = 0
    flags: int = SYN
    mss: int = 0
    wscale: int = 0
    sack_ok: int = 0

    LAYOUT = (
        ("tag", 0, 16),
        ("tenant", 16, 10),
        ("v6", 26, 1),
        ("proto", 27, 8),
        ("src_addr", 35, 128),
        ("dst_addr", 163, 128),
        ("src_port", 291, 16),
        ("dst_port", 307, 16),
        ("seq", 323, 32),
        ("ack", 355, 32),
        ("flags", 387, 8),
        ("mss", 395, 16),
        ("wscale", 411, 4),
        ("sack_ok", 415, 1),
    )
    WIDTH = 416

    @property
    def kind(self):
        return classify(self.flags)

    def hashed_addresses(self):
        # The top clears address bits 127:32 of an IPv4 request before hashing.
        if self.v6:
            return self.src_addr, self.dst_addr
        return self.src_addr & MASK32, self.dst_addr & MASK32


@dataclass
class Dispatch(Word):
    tag: int = 0
    tenant: int = 0
    v6: int = 0
    proto: int = 6
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    ack: int = 0
    kind: int = Kind.SYN
    mss: int = 0
    wscale: int = 0
    sack_ok: int = 0
    set: int = 0
    fp: int = 0

    LAYOUT = (
        ("tag", 0, 16),
        ("tenant", 16, 10),
        ("v6", 26, 1),
        ("proto", 27, 8),
        ("src_addr", 35, 128),
        ("dst_addr", 163, 128),
        ("src_port", 291, 16),
        ("dst_port", 307, 16),
        ("ack", 323, 32),
        ("kind", 355, 2),
        ("mss", 357, 16),
        ("wscale", 373, 4),
        ("sack_ok", 377, 1),
        ("set", 378, 8),
        ("fp", 386, 56),
    )
    WIDTH = 442

    @classmethod
    def from_request(cls, request, set, fp):
        src_addr, dst_addr = request.hashed_addresses()
        return cls(
            tag=request.tag,
            tenant=request.tenant,
            v6=request.v6,
            proto=request.proto,
            src_addr=src_addr,
            dst_addr=dst_addr,
            src_port=request.src_port,
            dst_port=request.dst_port,
            ack=request.ack,
            kind=int(request.kind),
            mss=request.mss,
            wscale=request.wscale,
            sack_ok=request.sack_ok,
            set=set,
            fp=fp,
        )

    @property
    def key(self):
        return self.set, self.fp


@dataclass
class Verdict(Word):
    tag: int = 0
    action: int = 0
    reason: int = 0
    isn: int = 0
    mss: int = 0
    wscale: int = 0
    sack_ok: int = 0
    tenant: int = 0
    shard: int = 0
    set: int = 0

    LAYOUT = (
        ("tag", 0, 16),
        ("action", 16, 2),
        ("reason", 18, 4),
        ("isn", 22, 32),
        ("mss", 54, 16),
        ("wscale", 70, 4),
        ("sack_ok", 74, 1),
        ("tenant", 75, 10),
        ("shard", 85, 3),
        ("set", 88, 8),
    )
    WIDTH = 96

    def res_data(self):
        """The shard's 93-bit result word, which leaves out the shard field."""
        word = self.pack()
        return (word & ((1 << 85) - 1)) | (self.set << 85)

    @classmethod
    def from_res_data(cls, word, shard):
        low = word & ((1 << 85) - 1)
        return cls.unpack(low | (shard << 85) | ((word >> 85) << 88))


@dataclass
class Entry(Word):
    valid: int = 0
    fp: int = 0
    tenant: int = 0
    isn: int = 0
    stamp: int = 0
    mss: int = 0
    wscale: int = 0
    sack_ok: int = 0

    LAYOUT = (
        ("sack_ok", 0, 1),
        ("wscale", 1, 4),
        ("mss", 5, 16),
        ("stamp", 21, 8),
        ("isn", 29, 32),
        ("tenant", 61, 10),
        ("fp", 71, 56),
        ("valid", 127, 1),
    )
    WIDTH = 128


@dataclass
class TenantWord(Word):
    count: int = 0
    quota: int = 0
    tokens: int = 0
    burst: int = 0
    rate: int = 0
    last: int = 0

    LAYOUT = (
        ("count", 0, 10),
        ("quota", 10, 10),
        ("tokens", 20, 13),
        ("burst", 33, 13),
        ("rate", 46, 10),
        ("last", 56, 8),
    )
    WIDTH = 64


def tenant_location(tenant):
    """Tenant SRAM, word and half (0 for bits 63:0) that hold a tenant word."""
    return tenant >> 9, (tenant >> 1) & 0xFF, tenant & 1
