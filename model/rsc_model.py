#!/usr/bin/env python3
# =============================================================================
# rsc_model.py : reference model of the coalescing engine
# =============================================================================

import argparse
import dataclasses
import heapq
import itertools
import ipaddress
import math
import random
import sys
from dataclasses import dataclass, field
from typing import Optional

# -----------------------------------------------------------------------------
# Field layouts, typed from the interface specification
# -----------------------------------------------------------------------------
# Each entry is (lsb, width). A self-test holds these against rtl/rsc_pkg.sv.

RX_FIELDS = {
    "first":       (0, 1),
    "cls":         (1, 2),
    "vf":          (3, 8),
    "src_addr":    (11, 128),
    "dst_addr":    (139, 128),
    "src_port":    (267, 16),
    "dst_port":    (283, 16),
    "protocol":    (299, 8),
    "seq":         (307, 32),
    "ack":         (339, 32),
    "flags":       (371, 8),
    "window":      (379, 16),
    "hdr_len":     (395, 8),
    "payload_len": (403, 16),
    "queue":       (419, 10),
}
RX_USER_W = 429

TX_FIELDS = {
    "kind":   (0, 2),
    "slot":   (2, 13),
    "queue":  (15, 10),
    "addr":   (25, 16),
    "window": (41, 16),
}
TX_USER_W = 57

SLOT_FIELDS = {
    "way":   (0, 3),
    "set":   (3, 8),
    "slice": (11, 2),
}

DESC_FIELDS = {
    "kind":   (0, 4),
    "cause":  (4, 3),
    "slot":   (8, 13),
    "queue":  (21, 10),
    "length": (32, 16),
    "segs":   (48, 6),
    "seq":    (64, 32),
    "ack":    (96, 32),
}

ANSWER_FIELDS = {
    "kind":    (0, 4),
    "status":  (4, 4),
    "tag":     (8, 8),
    "address": (16, 16),
    "data":    (32, 64),
}

REQUEST_FIELDS = {
    "op":      (0, 4),
    "tag":     (8, 8),
    "address": (16, 16),
    "data":    (32, 64),
}

ENTRY_FIELDS = {
    "valid":     (0, 1),
    "tag":       (1, 16),
    "queue":     (17, 10),
    "next_seq":  (27, 32),
    "last_ack":  (59, 32),
    "offset":    (91, 16),
    "segs":      (107, 6),
    "open_time": (113, 15),
}

MOD_FIELDS = {
    "pending":   (0, 16),
    "threshold": (16, 16),
    "interval":  (32, 16),
    "deadline":  (48, 16),
}

IRQ_FIELDS = {
    "queue":     (0, 10),
    "threshold": (10, 1),
    "timer":     (11, 1),
}

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------
CLASS_OTHER, CLASS_TCP4, CLASS_TCP6, CLASS_CONFIG = 0, 1, 2, 3

FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_PSH = 0x01, 0x02, 0x04, 0x08
FLAG_ACK, FLAG_URG, FLAG_ECE, FLAG_CWR = 0x10, 0x20, 0x40, 0x80

KIND_SINGLE, KIND_OPEN, KIND_APPEND = 0, 1, 2

DESC_FLUSH, DESC_SINGLE, DESC_CONFIG = 1, 2, 3

CAUSE_PSH, CAUSE_BYTES, CAUSE_SEGS, CAUSE_MISMATCH = 0, 1, 2, 3
CAUSE_SINGLE, CAUSE_EVICT, CAUSE_TIMER, CAUSE_FLUSHALL = 4, 5, 6, 7
ASYNC_CAUSES = (CAUSE_TIMER, CAUSE_FLUSHALL)

STATUS_OK, STATUS_BAD_OP, STATUS_BAD_ADDR = 0, 1, 2

OP_READ_REG, OP_WRITE_REG, OP_READ_QUEUE = 1, 2, 3
OP_WRITE_QUEUE, OP_FLUSH_ALL = 4, 5

REG_HOLD, REG_IDLE, REG_IDLE_SHIFT = 0, 1, 2
REG_BYTES, REG_SEGS, REG_CONTROL = 3, 4, 5

# register index: (name, width, reset value)
REGISTERS = {
    REG_HOLD:       ("hold", 14, 256),
    REG_IDLE:       ("idle", 6, 4),
    REG_IDLE_SHIFT: ("idle_shift", 3, 3),
    REG_BYTES:      ("bytes", 16, 16384),
    REG_SEGS:       ("segs", 6, 32),
    REG_CONTROL:    ("control", 1, 1),
}

SLICES = 4
SETS = 256
QUEUES = 1024
BEAT_BYTES = 64
CLOCK_NS = 0.943
MASK32 = 0xFFFFFFFF


def get_field(value, layout, name):
    lsb, width = layout[name]
    return (value >> lsb) & ((1 << width) - 1)


def pack_fields(layout, **values):
    word = 0
    for name, item in values.items():
        lsb, width = layout[name]
        word |= (int(item) & ((1 << width) - 1)) << lsb
    return word


def unpack_fields(value, layout):
    return {name: get_field(value, layout, name) for name in layout}


# -----------------------------------------------------------------------------
# Flow hash
# -----------------------------------------------------------------------------
def _crc32c_table():
    table = []
    for index in range(256):
        crc = index
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC32C_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def flow_key(src_addr, dst_addr, src_port, dst_port, protocol, vf):
    return (int(src_addr).to_bytes(16, "little")
            + int(dst_addr).to_bytes(16, "little")
            + int(src_port).to_bytes(2, "little")
            + int(dst_port).to_bytes(2, "little")
            + int(protocol).to_bytes(1, "little")
            + int(vf).to_bytes(1, "little"))


def flow_hash(src_addr, dst_addr, src_port, dst_port, protocol=6, vf=0):
    return crc32c(flow_key(src_addr, dst_addr, src_port, dst_port, protocol, vf))


def hash_slice(value):
    return value & 0x3


def hash_set(value):
    return (value >> 2) & 0xFF


def hash_tag(value):
    return (value >> 10) & 0xFFFF


def make_slot(slice_index, set_index=0, way=0):
    return pack_fields(SLOT_FIELDS, way=way, set=set_index, slice=slice_index)


# -----------------------------------------------------------------------------
# Aging word
# -----------------------------------------------------------------------------
def lru_width(ways):
    return ways * (ways - 1) // 2 if ways <= 4 else ways


def stamp_width(ways):
    return (32 - lru_width(ways)) // ways


def stamp_lsb(ways, way):
    return lru_width(ways) + stamp_width(ways) * way


def idle_limit(ways):
    return (1 << (stamp_width(ways) - 1)) - 1


def _pairs(ways):
    return [(i, j) for i in range(ways) for j in range(i + 1, ways)]


def aging_use(word, ways, way, stamp):
    if ways <= 4:
        for bit, (i, j) in enumerate(_pairs(ways)):
            if i == way:
                word |= 1 << bit
            elif j == way:
                word &= ~(1 << bit)
    else:
        full = (1 << ways) - 1
        bits = (word & full) | (1 << way)
        if bits == full:
            bits = 1 << way
        word = (word & ~full) | bits
    width = stamp_width(ways)
    lsb = stamp_lsb(ways, way)
    mask = ((1 << width) - 1) << lsb
    return (word & ~mask) | ((stamp & ((1 << width) - 1)) << lsb)


def aging_victim(word, ways):
    if ways <= 4:
        pairs = _pairs(ways)
        for way in range(ways):
            oldest = True
            for bit, (i, j) in enumerate(pairs):
                set_bit = (word >> bit) & 1
                if i == way and set_bit:
                    oldest = False
                if j == way and not set_bit:
                    oldest = False
            if oldest:
                return way
        raise ValueError("aging word holds no total order")
    for way in range(ways):
        if not (word >> way) & 1:
            return way
    raise ValueError("every recently-used bit is set")


def aging_free(word, ways, free):
    """Least recently used way among the free ways, or None."""
    if not free:
        return None
    if ways <= 4:
        pairs = _pairs(ways)
        for way in free:
            oldest = True
            for bit, (i, j) in enumerate(pairs):
                set_bit = (word >> bit) & 1
                if i == way and j in free and set_bit:
                    oldest = False
                if j == way and i in free and not set_bit:
                    oldest = False
            if oldest:
                return way
        raise ValueError("aging word holds no total order")
    for way in free:
        if not (word >> way) & 1:
            return way
    return min(free)


def aging_stamp(word, ways, way):
    return (word >> stamp_lsb(ways, way)) & ((1 << stamp_width(ways)) - 1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
@dataclass
class Packet:
    time_us: int
    cls: int
    frame: bytes
    hdr_len: int
    payload_len: int
    vf: int = 0
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    protocol: int = 6
    seq: int = 0
    ack: int = 0
    flags: int = FLAG_ACK
    window: int = 0
    queue: int = 0

    def hash(self):
        return flow_hash(self.src_addr, self.dst_addr, self.src_port,
                         self.dst_port, self.protocol, self.vf)

    def tuser(self):
        return pack_fields(
            RX_FIELDS, first=1, cls=self.cls, vf=self.vf,
            src_addr=self.src_addr, dst_addr=self.dst_addr,
            src_port=self.src_port, dst_port=self.dst_port,
            protocol=self.protocol, seq=self.seq, ack=self.ack,
            flags=self.flags, window=self.window, hdr_len=self.hdr_len,
            payload_len=self.payload_len, queue=self.queue)

    @classmethod
    def from_tuser(cls, tuser, frame, time_us):
        values = unpack_fields(tuser, RX_FIELDS)
        values.pop("first")
        return cls(time_us=time_us, frame=bytes(frame), **values)

    def rx_beats(self):
        """Beats to drive on rx_: (tdata, tkeep, tlast, tuser)."""
        beats = []
        for data, keep, _ in frame_lines(self.frame):
            beats.append([data, keep, False, 0])
        beats[0][3] = self.tuser()
        beats[-1][2] = True
        return [tuple(beat) for beat in beats]


def tcp_segment(time_us, seq, payload, src_addr=0x0A000001,
                dst_addr=0x0A000002, src_port=1000, dst_port=80, ack=0,
                flags=FLAG_ACK, window=1000, hdr_len=66, queue=0, vf=0,
                cls=CLASS_TCP4, protocol=6):
    """A TCP frame with a patterned header and the given payload bytes."""
    header = bytes((0xA0 + index) & 0xFF for index in range(hdr_len))
    return Packet(time_us=time_us, cls=cls, frame=header + bytes(payload),
                  hdr_len=hdr_len, payload_len=len(payload), vf=vf,
                  src_addr=src_addr, dst_addr=dst_addr, src_port=src_port,
                  dst_port=dst_port, protocol=protocol, seq=seq & MASK32,
                  ack=ack & MASK32, flags=flags, window=window, queue=queue)


def other_packet(time_us, length, src_addr=0x0A000001, dst_addr=0x0A000002,
                 queue=0, vf=0):
    frame = bytes((0x30 + index) & 0xFF for index in range(length))
    hdr_len = min(length, 42)
    return Packet(time_us=time_us, cls=CLASS_OTHER, frame=frame,
                  hdr_len=hdr_len, payload_len=length - hdr_len, vf=vf,
                  src_addr=src_addr, dst_addr=dst_addr, protocol=17, flags=0,
                  queue=queue)


def config_packet(time_us, op, tag=0, address=0, data=0):
    request = pack_fields(REQUEST_FIELDS, op=op, tag=tag, address=address,
                          data=data)
    frame = request.to_bytes(12, "little") + bytes(52)
    return Packet(time_us=time_us, cls=CLASS_CONFIG, frame=frame,
                  hdr_len=64, payload_len=0, flags=0)


def config_request(packet):
    value = int.from_bytes(packet.frame[:12].ljust(12, b"\0"), "little")
    return unpack_fields(value, REQUEST_FIELDS)


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
def frame_lines(frame, base=0):
    """Split bytes at buffer address base upward into 64-byte lines."""
    lines = []
    for start in range(0, max(len(frame), 1), BEAT_BYTES):
        chunk = frame[start:start + BEAT_BYTES]
        lines.append((int.from_bytes(chunk, "little"),
                      (1 << len(chunk)) - 1, base + start))
    return lines


def append_lines(payload, offset):
    first = offset // BEAT_BYTES
    last = (offset + len(payload) - 1) // BEAT_BYTES
    lines = []
    for line in range(first, last + 1):
        data = 0
        keep = 0
        for lane in range(BEAT_BYTES):
            address = line * BEAT_BYTES + lane
            if offset <= address < offset + len(payload):
                data |= payload[address - offset] << (8 * lane)
                keep |= 1 << lane
        lines.append((data, keep, line * BEAT_BYTES))
    return lines


@dataclass
class Beat:
    data: int
    keep: int
    last: bool
    user: int


@dataclass
class TxPacket:
    slice: int
    kind: int
    slot: int
    queue: int
    window: int
    beats: list
    packet_id: int
    time_us: int

    def summary(self):
        slot = unpack_fields(self.slot, SLOT_FIELDS)
        return (f"tx {['single', 'open', 'append'][self.kind]} slice "
                f"{self.slice} set {slot['set']} way {slot['way']} queue "
                f"{self.queue} beats {len(self.beats)}")


def make_tx(slice_index, kind, slot, queue, window, lines, packet_id, time_us):
    beats = []
    for index, (data, keep, address) in enumerate(lines):
        user = pack_fields(TX_FIELDS, kind=kind, slot=slot, queue=queue,
                           addr=address, window=window)
        beats.append(Beat(data, keep, index == len(lines) - 1, user))
    return TxPacket(slice_index, kind, slot, queue, window, beats, packet_id,
                    time_us)


@dataclass
class Descriptor:
    value: int
    covers: tuple = ()
    time_us: int = 0

    @property
    def kind(self):
        return get_field(self.value, DESC_FIELDS, "kind")

    @property
    def cause(self):
        return get_field(self.value, DESC_FIELDS, "cause")

    @property
    def queue(self):
        return get_field(self.value, DESC_FIELDS, "queue")

    @property
    def slot(self):
        return get_field(self.value, DESC_FIELDS, "slot")

    def summary(self):
        fields = unpack_fields(self.value, DESC_FIELDS)
        name = {DESC_FLUSH: "flush", DESC_SINGLE: "single"}.get(
            fields["kind"], "kind%d" % fields["kind"])
        slot = unpack_fields(fields["slot"], SLOT_FIELDS)
        return (f"desc {name} cause {fields['cause']} slice {slot['slice']} "
                f"set {slot['set']} way {slot['way']} queue {fields['queue']} "
                f"length {fields['length']} segs {fields['segs']} "
                f"seq {fields['seq']:#x} ack {fields['ack']:#x}")


def flush_value(context, slot, cause):
    return pack_fields(DESC_FIELDS, kind=DESC_FLUSH, cause=cause, slot=slot,
                       queue=context.queue, length=context.offset,
                       segs=context.segs, seq=context.next_seq,
                       ack=context.last_ack)


def single_value(packet, slice_index):
    tcp = packet.cls in (CLASS_TCP4, CLASS_TCP6)
    return pack_fields(DESC_FIELDS, kind=DESC_SINGLE, cause=0,
                       slot=make_slot(slice_index), queue=packet.queue,
                       length=packet.hdr_len + packet.payload_len, segs=1,
                       seq=packet.seq if tcp else 0,
                       ack=packet.ack if tcp else 0)


def answer_value(status, tag, address, data=0):
    return pack_fields(ANSWER_FIELDS, kind=DESC_CONFIG, status=status,
                       tag=tag, address=address, data=data)


def irq_value(queue, threshold, timer):
    return pack_fields(IRQ_FIELDS, queue=queue, threshold=int(threshold),
                       timer=int(timer))


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------
@dataclass
class Config:
    hold: int = 256
    idle: int = 4
    idle_shift: int = 3
    bytes: int = 16384
    segs: int = 32
    control: int = 1

    def read(self, index):
        return getattr(self, REGISTERS[index][0])

    def write(self, index, value):
        name, width, _ = REGISTERS[index]
        setattr(self, name, value & ((1 << width) - 1))


# -----------------------------------------------------------------------------
# Flow table
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Context:
    tag: int
    queue: int
    next_seq: int
    last_ack: int
    offset: int
    segs: int
    open_time: int
    open_abs: int
    use_abs: int
    packets: tuple

    def entry(self):
        return pack_fields(ENTRY_FIELDS, valid=1, tag=self.tag,
                           queue=self.queue, next_seq=self.next_seq,
                           last_ack=self.last_ack, offset=self.offset,
                           segs=self.segs, open_time=self.open_time)


def hold_expiry(context, cfg, start):
    """First time at or after start when the hold time has run out."""
    if cfg.hold == 0:
        return None
    held = ((start & 0x7FFF) - context.open_time) & 0x7FFF
    if held >= cfg.hold:
        return start
    return start + cfg.hold - held


def idle_expiry(stamp, cfg, ways, start):
    """First time at or after start when the idle time has run out."""
    limit = min(cfg.idle, idle_limit(ways))
    if limit == 0:
        return None
    width = stamp_width(ways)
    shift = cfg.idle_shift
    tick = (start & 0xFFFF) >> shift
    idle = (tick - stamp) & ((1 << width) - 1)
    if idle >= limit:
        return start
    return ((start >> shift) + limit - idle) << shift


def sweep_bound_us(ways, loaded=True):
    """Longest scanner sweep, plus one visit and the time-base crossing."""
    if loaded:
        cycles = SETS * ways * 4096 + 4096
    else:
        cycles = SETS * ways * 2 + 4
    return math.ceil(cycles * CLOCK_NS / 1000.0) + 2


def expiry_window(context, stamp, cfg, ways, sweep_us):
    """(earliest, latest) flush times for a context, latest None if unbounded."""
    hold = hold_expiry(context, cfg, context.open_abs)
    idle = idle_expiry(stamp, cfg, ways, context.use_abs)
    candidates = [time for time in (hold, idle) if time is not None]
    if not candidates:
        return None, None
    latest = []
    if hold is not None:
        latest.append(hold + sweep_us)
    if idle is not None:
        limit = min(cfg.idle, idle_limit(ways))
        span = ((1 << stamp_width(ways)) - limit) << cfg.idle_shift
        if sweep_us + (1 << cfg.idle_shift) <= span:
            latest.append(idle + sweep_us)
    return min(candidates), (min(latest) if latest else None)


@dataclass
class LookupResult:
    d0: Optional[int] = None
    d0_covers: tuple = ()
    kind: int = KIND_SINGLE
    way: Optional[int] = None
    lines: list = field(default_factory=list)
    d1: Optional[int] = None
    d1_covers: tuple = ()
    extra_beat: bool = False


def lookup_set(ways, aging, cfg, nways, packet, packet_id, slice_index,
               set_index, tag, now, previous=None):
    """One lookup on one set. Returns (ways, aging, LookupResult).

    previous is the way of this set that holds the slice's previous slot,
    or None.
    """
    ways = list(ways)
    result = LookupResult()
    payload_len = packet.payload_len
    frame_len = packet.hdr_len + payload_len

    def slot_of(way):
        return make_slot(slice_index, set_index, way)

    def emit_single():
        result.kind = KIND_SINGLE
        result.way = None
        result.lines = frame_lines(packet.frame)
        result.d1 = single_value(packet, slice_index)
        result.d1_covers = (packet_id,)

    if packet.cls == CLASS_OTHER:
        emit_single()
        return tuple(ways), aging, result

    stamp = (now & 0xFFFF) >> cfg.idle_shift
    appendable = (cfg.control & 1 and payload_len > 0 and packet.hdr_len >= 64
                  and not packet.flags & ~(FLAG_ACK | FLAG_PSH) & 0xFF)
    psh = bool(packet.flags & FLAG_PSH)
    hit = None
    for way in range(nways):
        if ways[way] is not None and ways[way].tag == tag:
            hit = way
            break

    freed = None
    if hit is not None:
        context = ways[hit]
        matches = (context.queue == packet.queue
                   and context.next_seq == packet.seq
                   and ((packet.ack - context.last_ack) & MASK32) < 65536)
        fits = context.offset + payload_len <= cfg.bytes
        if appendable and matches and fits:
            payload = packet.frame[packet.hdr_len:frame_len]
            result.kind = KIND_APPEND
            result.way = hit
            result.lines = append_lines(payload, context.offset)
            frame_beats = -(-frame_len // BEAT_BYTES)
            result.extra_beat = len(result.lines) > frame_beats
            updated = dataclasses.replace(
                context,
                next_seq=(context.next_seq + payload_len) & MASK32,
                last_ack=packet.ack,
                offset=context.offset + payload_len,
                segs=context.segs + 1,
                use_abs=now,
                packets=context.packets + (packet_id,))
            aging = aging_use(aging, nways, hit, stamp)
            cause = None
            if psh:
                cause = CAUSE_PSH
            elif updated.offset >= cfg.bytes:
                cause = CAUSE_BYTES
            elif updated.segs >= cfg.segs:
                cause = CAUSE_SEGS
            if cause is None:
                ways[hit] = updated
            else:
                result.d1 = flush_value(updated, slot_of(hit), cause)
                result.d1_covers = updated.packets
                ways[hit] = None
            return tuple(ways), aging, result
        if not appendable:
            cause = CAUSE_SINGLE
        elif not matches:
            cause = CAUSE_MISMATCH
        else:
            cause = CAUSE_BYTES
        result.d0 = flush_value(context, slot_of(hit), cause)
        result.d0_covers = context.packets
        ways[hit] = None
        freed = hit

    can_open = (appendable and not psh and cfg.segs >= 2
                and frame_len < cfg.bytes)
    if not can_open:
        emit_single()
        return tuple(ways), aging, result

    # neither the way that this lookup flushed nor the previous slot is free
    free = [index for index in range(nways)
            if ways[index] is None and index not in (freed, previous)]
    way = aging_free(aging, nways, free)
    evict = False
    if way is None and freed is not None:
        way = freed
    elif way is None:
        invalid = [index for index in range(nways) if ways[index] is None]
        way = invalid[0] if invalid else aging_victim(aging, nways)
        evict = not invalid

    # held: the open would follow the last packet of its own slot
    if not free and way == previous:
        emit_single()
        return tuple(ways), aging, result

    if evict:
        result.d0 = flush_value(ways[way], slot_of(way), CAUSE_EVICT)
        result.d0_covers = ways[way].packets
    ways[way] = Context(tag=tag, queue=packet.queue,
                        next_seq=(packet.seq + payload_len) & MASK32,
                        last_ack=packet.ack, offset=frame_len, segs=1,
                        open_time=now & 0x7FFF, open_abs=now, use_abs=now,
                        packets=(packet_id,))
    aging = aging_use(aging, nways, way, stamp)
    result.kind = KIND_OPEN
    result.way = way
    result.lines = frame_lines(packet.frame)
    return tuple(ways), aging, result


class SliceTable:
    def __init__(self, index, ways):
        self.index = index
        self.ways = ways
        self.sets = {}
        self.last = None

    def previous(self, set_index):
        """Way of the previous slot when it lies in this set."""
        if self.last is not None and self.last[0] == set_index:
            return self.last[1]
        return None

    def record(self, set_index, result):
        """Previous slot after a lookup; a single packet leaves none."""
        if result.kind in (KIND_OPEN, KIND_APPEND):
            self.last = (set_index, result.way)
        else:
            self.last = None

    def get(self, set_index):
        return self.sets.get(set_index, ((None,) * self.ways, 0))

    def put(self, set_index, ways, aging):
        self.sets[set_index] = (ways, aging)

    def open_contexts(self):
        for set_index in sorted(self.sets):
            ways, aging = self.sets[set_index]
            for way, context in enumerate(ways):
                if context is not None:
                    yield set_index, way, context, aging_stamp(aging, self.ways, way)

    def close(self, set_index, way):
        ways, aging = self.get(set_index)
        ways = list(ways)
        context = ways[way]
        ways[way] = None
        self.put(set_index, tuple(ways), aging)
        return context


# -----------------------------------------------------------------------------
# Interrupt moderation
# -----------------------------------------------------------------------------
def deadline_due(start, deadline):
    """First time at or after start when (time - deadline) mod 2^16 < 2^15."""
    behind = ((start & 0xFFFF) - deadline) & 0xFFFF
    if behind < 0x8000:
        return start
    return start + (0x10000 - behind)


class Moderator:
    def __init__(self):
        self.entries = {}
        self.due = {}
        self.heap = []
        self.events = []
        self.completions = {}

    def entry(self, queue):
        return self.entries.setdefault(queue, [0, 0, 0, 0])

    def value(self, queue):
        pending, threshold, interval, deadline = self.entry(queue)
        return pack_fields(MOD_FIELDS, pending=pending, threshold=threshold,
                           interval=interval, deadline=deadline)

    def write(self, queue, data):
        entry = self.entry(queue)
        entry[0] = 0
        entry[1] = data & 0xFFFF
        entry[2] = (data >> 16) & 0xFFFF
        entry[3] = 0
        self.due.pop(queue, None)

    def _fire(self, queue, time_us, threshold, timer):
        self.entry(queue)[0] = 0
        self.due.pop(queue, None)
        self.events.append((time_us, irq_value(queue, threshold, timer)))

    def advance(self, time_us):
        while self.heap and self.heap[0][0] <= time_us:
            due, queue = heapq.heappop(self.heap)
            if self.due.get(queue) == due:
                self._fire(queue, due, False, True)

    def next_due(self):
        while self.heap:
            due, queue = self.heap[0]
            if self.due.get(queue) == due:
                return due
            heapq.heappop(self.heap)
        return None

    def complete(self, queue, time_us):
        self.completions[queue] = self.completions.get(queue, 0) + 1
        entry = self.entry(queue)
        if entry[0] == 0:
            entry[3] = (time_us + entry[2]) & 0xFFFF
            if entry[2]:
                due = deadline_due(time_us, entry[3])
                self.due[queue] = due
                heapq.heappush(self.heap, (due, queue))
        entry[0] = min(entry[0] + 1, 0xFFFF)
        if entry[1] and entry[0] >= entry[1]:
            timer = bool(entry[2]) and self.due.get(queue, time_us + 1) <= time_us
            self._fire(queue, time_us, True, timer)
        elif entry[2] and self.due.get(queue) == time_us:
            self._fire(queue, time_us, False, True)


# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
@dataclass
class SliceOutput:
    tx: list = field(default_factory=list)
    desc: list = field(default_factory=list)
    made: list = field(default_factory=list)


class RscModel:
    """Runs inputs in arrival order and gives every output in slice order.

    Timer flushes are placed at the earliest time the specification allows,
    or timer_delay_us after it. The real design may place them up to one
    sweep later, which check_trace accepts.
    """

    def __init__(self, ways=4, sweep_us=None, timer_delay_us=0):
        self.nways = ways
        self.timer_delay_us = timer_delay_us
        self.sweep_us = sweep_bound_us(ways) if sweep_us is None else sweep_us
        self.cfg = Config()
        self.slices = [SliceTable(index, ways) for index in range(SLICES)]
        self.outputs = [SliceOutput() for _ in range(SLICES)]
        self.answers = []
        self.moderator = Moderator()
        self.windows = []
        self.heap = []
        self.serial = itertools.count()
        self.next_packet_id = 0
        self.now = 0

    # timer queue
    def _schedule(self, slice_index, set_index, way, context):
        ways, aging = self.slices[slice_index].get(set_index)
        stamp = aging_stamp(aging, self.nways, way)
        earliest, _ = expiry_window(context, stamp, self.cfg, self.nways, self.sweep_us)
        if earliest is not None:
            heapq.heappush(self.heap, (earliest + self.timer_delay_us, slice_index,
                                       set_index, way, next(self.serial), context))

    def _reschedule_all(self):
        self.heap = []
        for table in self.slices:
            for set_index, way, context, _ in table.open_contexts():
                self._schedule(table.index, set_index, way, context)

    def _next_expiry(self):
        while self.heap:
            entry = self.heap[0]
            _, slice_index, set_index, way, _, context = entry
            ways, _ = self.slices[slice_index].get(set_index)
            if ways[way] is context:
                return entry
            heapq.heappop(self.heap)
        return None

    def advance(self, time_us):
        while True:
            expiry = self._next_expiry()
            due = self.moderator.next_due()
            expiry_time = expiry[0] if expiry else None
            if expiry_time is not None and expiry_time <= time_us and (
                    due is None or expiry_time <= due):
                heapq.heappop(self.heap)
                _, slice_index, set_index, way, _, context = expiry
                ways, aging = self.slices[slice_index].get(set_index)
                stamp = aging_stamp(aging, self.nways, way)
                window = expiry_window(context, stamp, self.cfg, self.nways, self.sweep_us)
                self.windows.append((slice_index, set_index, way) + window)
                self._async_flush(slice_index, set_index, way, CAUSE_TIMER,
                                  expiry_time)
            elif due is not None and due <= time_us:
                self.moderator.advance(due)
            else:
                break
        self.now = max(self.now, time_us)

    def _emit_desc(self, slice_index, value, covers, time_us):
        output = self.outputs[slice_index]
        output.made.append(("desc", len(output.desc)))
        output.desc.append(Descriptor(value, tuple(covers), time_us))
        self.moderator.complete(get_field(value, DESC_FIELDS, "queue"), time_us)

    def _async_flush(self, slice_index, set_index, way, cause, time_us):
        context = self.slices[slice_index].close(set_index, way)
        slot = make_slot(slice_index, set_index, way)
        self._emit_desc(slice_index, flush_value(context, slot, cause),
                        context.packets, time_us)

    def flush_all(self, time_us):
        for table in self.slices:
            for set_index, way, _, _ in list(table.open_contexts()):
                self._async_flush(table.index, set_index, way,
                                  CAUSE_FLUSHALL, time_us)

    def configure(self, packet):
        request = config_request(packet)
        op, tag, address, data = (request["op"], request["tag"],
                                  request["address"], request["data"])
        status, read = STATUS_OK, 0
        if op == OP_READ_REG or op == OP_WRITE_REG:
            if address not in REGISTERS:
                status = STATUS_BAD_ADDR
            elif op == OP_READ_REG:
                read = self.cfg.read(address)
            else:
                self.cfg.write(address, data)
                self._reschedule_all()
        elif op == OP_READ_QUEUE or op == OP_WRITE_QUEUE:
            if address >= QUEUES:
                status = STATUS_BAD_ADDR
            elif op == OP_READ_QUEUE:
                read = self.moderator.value(address)
            else:
                self.moderator.write(address, data)
        elif op == OP_FLUSH_ALL:
            self.flush_all(packet.time_us)
        else:
            status = STATUS_BAD_OP
        self.answers.append(answer_value(status, tag, address, read))
        return op

    def lookup(self, packet):
        packet_id = self.next_packet_id
        self.next_packet_id += 1
        value = packet.hash()
        slice_index, set_index, tag = hash_slice(value), hash_set(value), hash_tag(value)
        table = self.slices[slice_index]
        ways, aging = table.get(set_index)
        now = packet.time_us
        ways, aging, result = lookup_set(ways, aging, self.cfg, self.nways,
                                         packet, packet_id, slice_index,
                                         set_index, tag, now,
                                         table.previous(set_index))
        table.put(set_index, ways, aging)
        table.record(set_index, result)
        output = self.outputs[slice_index]
        if result.d0 is not None:
            self._emit_desc(slice_index, result.d0, result.d0_covers, now)
        slot = (make_slot(slice_index) if result.way is None
                else make_slot(slice_index, set_index, result.way))
        window = packet.window if packet.cls != CLASS_OTHER else 0
        output.made.append(("tx", len(output.tx)))
        output.tx.append(make_tx(slice_index, result.kind, slot, packet.queue,
                                 window, result.lines, packet_id, now))
        if result.d1 is not None:
            self._emit_desc(slice_index, result.d1, result.d1_covers, now)
        if result.way is not None and ways[result.way] is not None:
            self._schedule(slice_index, set_index, result.way, ways[result.way])
        return result

    def step(self, packet):
        if packet.time_us < self.now:
            raise ValueError("inputs must arrive in time order")
        self.advance(packet.time_us)
        if packet.cls == CLASS_CONFIG:
            return self.configure(packet)
        return self.lookup(packet)

    def run(self, packets, end_us=None):
        for packet in packets:
            self.step(packet)
        if end_us is not None:
            self.advance(end_us)
        return self

    def irq_events(self):
        return list(self.moderator.events)

    def completion_counts(self):
        return dict(self.moderator.completions)


# -----------------------------------------------------------------------------
# Observed trace
# -----------------------------------------------------------------------------
@dataclass
class ObsBeat:
    data: int
    keep: int
    last: bool
    user: int
    valid_cycle: Optional[int] = None
    accept_cycle: Optional[int] = None


@dataclass
class ObsDesc:
    value: int
    time_us: Optional[int] = None
    valid_cycle: Optional[int] = None
    accept_cycle: Optional[int] = None


@dataclass
class ObsIrq:
    value: int
    time_us: int


@dataclass
class Trace:
    """What a testbench saw at the top's ports, in acceptance order."""
    tx: list = field(default_factory=list)
    desc: list = field(default_factory=list)
    irq: list = field(default_factory=list)
    end_us: Optional[int] = None


def trace_from_model(model, end_us=None, cycle_step=8):
    """The trace the model itself predicts, with invented cycle numbers."""
    trace = Trace(end_us=end_us)
    cycle = 0
    for output in model.outputs:
        for kind, index in output.made:
            cycle += cycle_step
            if kind == "tx":
                packet = output.tx[index]
                for beat in packet.beats:
                    cycle += 1
                    trace.tx.append(ObsBeat(beat.data, beat.keep, beat.last,
                                            beat.user, cycle, cycle))
            else:
                desc = output.desc[index]
                trace.desc.append(ObsDesc(desc.value, desc.time_us, cycle,
                                          cycle))
    for value in model.answers:
        cycle += 1
        trace.desc.append(ObsDesc(value, None, cycle, cycle))
    for time_us, value in model.irq_events():
        trace.irq.append(ObsIrq(value, time_us))
    return trace


def split_trace(trace):
    """Per-slice packets and descriptors, and the configuration answers."""
    packets = [[] for _ in range(SLICES)]
    descs = [[] for _ in range(SLICES)]
    answers = []
    current = []
    for beat in trace.tx:
        current.append(beat)
        if beat.last:
            slot = get_field(current[0].user, TX_FIELDS, "slot")
            packets[get_field(slot, SLOT_FIELDS, "slice")].append(current)
            current = []
    if current:
        slot = get_field(current[0].user, TX_FIELDS, "slot")
        packets[get_field(slot, SLOT_FIELDS, "slice")].append(current)
    for desc in trace.desc:
        kind = get_field(desc.value, DESC_FIELDS, "kind")
        if kind == DESC_CONFIG:
            answers.append(desc)
        else:
            slot = get_field(desc.value, DESC_FIELDS, "slot")
            descs[get_field(slot, SLOT_FIELDS, "slice")].append(desc)
    return packets, descs, answers


def _keep_mask(keep):
    mask = 0
    for lane in range(BEAT_BYTES):
        if (keep >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def compare_packet(expected, observed):
    """Empty string when an observed packet equals the expected one."""
    if len(observed) != len(expected.beats):
        return (f"{expected.summary()}: {len(observed)} beats seen, "
                f"{len(expected.beats)} expected")
    for index, (want, seen) in enumerate(zip(expected.beats, observed)):
        if seen.user != want.user:
            got = unpack_fields(seen.user, TX_FIELDS)
            exp = unpack_fields(want.user, TX_FIELDS)
            return f"{expected.summary()}: beat {index} tx_tuser {got}, expected {exp}"
        if seen.keep != want.keep:
            return (f"{expected.summary()}: beat {index} tkeep "
                    f"{seen.keep:#x}, expected {want.keep:#x}")
        if bool(seen.last) != want.last:
            return f"{expected.summary()}: beat {index} tlast {seen.last}"
        mask = _keep_mask(want.keep)
        if (seen.data & mask) != (want.data & mask):
            return f"{expected.summary()}: beat {index} data differs"
    return ""


# -----------------------------------------------------------------------------
# Trace checker
# -----------------------------------------------------------------------------
class TraceChecker:
    """Replays the inputs against an observed trace.

    Everything is compared exactly except the place of timer and flush-all
    flushes in each slice's descriptor order, which is taken from the trace.
    A timer flush is held to its window and a flush-all flush to a context
    that was open when the command arrived or opened since.
    """

    def __init__(self, ways=4, sweep_us=None, desc_slack_us=None,
                 irq_bound_us=6, irq_slack_us=2):
        self.nways = ways
        self.sweep_us = sweep_bound_us(ways) if sweep_us is None else sweep_us
        self.desc_slack_us = desc_slack_us
        self.irq_bound_us = irq_bound_us
        self.irq_slack_us = irq_slack_us
        self.cfg = Config()
        self.answer_model = RscModel(ways)
        self.answer_model.cfg = self.cfg
        self.slices = [SliceTable(index, ways) for index in range(SLICES)]
        self.errors = []
        self.made = [[] for _ in range(SLICES)]
        self.covers = [[] for _ in range(SLICES)]
        self.sweeping = [set() for _ in range(SLICES)]
        self.overdue_after = [None] * SLICES
        self.queue_writes = []
        self.next_packet_id = 0
        self.packet_ids = [[] for _ in range(SLICES)]

    def error(self, text):
        self.errors.append(text)

    # flush-all sweep: keyed by the id of each context's opening packet
    def _prune_sweep(self, slice_index):
        if self.sweeping[slice_index]:
            open_keys = {context.packets[0] for _, _, context, _
                         in self.slices[slice_index].open_contexts()}
            self.sweeping[slice_index] &= open_keys

    # async flushes
    def _async_problem(self, slice_index, desc):
        """Why an observed async flush cannot be taken now, or ''."""
        fields = unpack_fields(desc.value, DESC_FIELDS)
        slot = unpack_fields(fields["slot"], SLOT_FIELDS)
        if fields["kind"] != DESC_FLUSH or fields["cause"] not in ASYNC_CAUSES:
            return "not a timer or flush-all flush"
        if slot["way"] >= self.nways:
            return "way out of range"
        ways, _ = self.slices[slice_index].get(slot["set"])
        context = ways[slot["way"]]
        if context is None:
            return "the slot holds no open context"
        if flush_value(context, fields["slot"], fields["cause"]) != desc.value:
            return "it differs from the open context"
        if fields["cause"] == CAUSE_FLUSHALL and not self.sweeping[slice_index]:
            return "no flush-all sweep is in progress"
        return ""

    def _take_async(self, slice_index, desc, index):
        fields = unpack_fields(desc.value, DESC_FIELDS)
        slot = unpack_fields(fields["slot"], SLOT_FIELDS)
        table = self.slices[slice_index]
        ways, aging = table.get(slot["set"])
        context = ways[slot["way"]]
        stamp = aging_stamp(aging, self.nways, slot["way"])
        summary = Descriptor(desc.value).summary()
        if fields["cause"] == CAUSE_TIMER and desc.time_us is not None:
            earliest, latest = expiry_window(context, stamp, self.cfg,
                                             self.nways, self.sweep_us)
            if earliest is None:
                self.error(f"slice {slice_index}: timer flush with both "
                           f"timers off: {summary}")
            elif desc.time_us < earliest:
                self.error(f"slice {slice_index}: timer flush accepted at "
                           f"{desc.time_us} us, before expiry at {earliest} "
                           f"us: {summary}")
            elif (self.desc_slack_us is not None and latest is not None
                  and desc.time_us > latest + self.desc_slack_us):
                self.error(f"slice {slice_index}: timer flush accepted at "
                           f"{desc.time_us} us, after the latest time "
                           f"{latest} us: {summary}")
        table.close(slot["set"], slot["way"])
        self.sweeping[slice_index].discard(context.packets[0])
        self.made[slice_index].append(("desc", index))
        self.covers[slice_index].append(context.packets)

    def _check_overdue(self, slice_index, now, at_end=False):
        """Report contexts that a timer flush should have closed by now."""
        if not at_end and (self.overdue_after[slice_index] is None
                           or now <= self.overdue_after[slice_index]):
            return
        soonest = None
        for set_index, way, context, stamp in self.slices[slice_index].open_contexts():
            _, latest = expiry_window(context, stamp, self.cfg, self.nways, self.sweep_us)
            if latest is None:
                continue
            if now > latest + 1:
                self.error(f"slice {slice_index} set {set_index} way {way}: "
                           f"context still open at {now} us, its timer "
                           f"flush was due by {latest} us")
            soonest = latest + 1 if soonest is None else min(soonest, latest + 1)
        self.overdue_after[slice_index] = soonest
        if at_end:
            self._prune_sweep(slice_index)
            for set_index, way, context, _ in self.slices[slice_index].open_contexts():
                if context.packets[0] in self.sweeping[slice_index]:
                    self.error(f"slice {slice_index} set {set_index} way {way}: "
                               f"context not closed by flush-all")

    def _lookup(self, slice_index, packet, packet_id):
        value = packet.hash()
        set_index, tag = hash_set(value), hash_tag(value)
        table = self.slices[slice_index]
        ways, aging = table.get(set_index)
        return set_index, lookup_set(ways, aging, self.cfg, self.nways, packet,
                                     packet_id, slice_index, set_index, tag,
                                     packet.time_us, table.previous(set_index))

    def _tx_of(self, slice_index, packet, set_index, result, packet_id):
        slot = (make_slot(slice_index) if result.way is None
                else make_slot(slice_index, set_index, result.way))
        window = packet.window if packet.cls != CLASS_OTHER else 0
        return make_tx(slice_index, result.kind, slot, packet.queue, window,
                       result.lines, packet_id, packet.time_us)

    def _place_async(self, slice_index, packet, packet_id, seen, descs, desc_pos):
        table = self.slices[slice_index]
        start = desc_pos[slice_index]
        run = []
        saved = dict(table.sets)
        while start + len(run) < len(descs):
            desc = descs[start + len(run)]
            fields = unpack_fields(desc.value, DESC_FIELDS)
            if fields["kind"] != DESC_FLUSH or fields["cause"] not in ASYNC_CAUSES:
                break
            if self._async_problem(slice_index, desc):
                break
            slot = unpack_fields(fields["slot"], SLOT_FIELDS)
            table.close(slot["set"], slot["way"])
            run.append(desc)
        table.sets = saved
        if not run:
            return
        chosen = 0
        for count in range(len(run) + 1):
            for desc in run[:count]:
                slot = unpack_fields(get_field(desc.value, DESC_FIELDS, "slot"), SLOT_FIELDS)
                table.close(slot["set"], slot["way"])
            set_index, (_, _, result) = self._lookup(slice_index, packet, packet_id)
            table.sets = dict(saved)
            if seen is not None and compare_packet(
                    self._tx_of(slice_index, packet, set_index, result, packet_id), seen):
                continue
            own = result.d0 if result.d0 is not None else result.d1
            following = start + count
            if own is not None and (following >= len(descs) or descs[following].value != own):
                continue
            chosen = count
            break
        for _ in range(chosen):
            self._take_async(slice_index, descs[desc_pos[slice_index]], desc_pos[slice_index])
            desc_pos[slice_index] += 1

    def _configure(self, packet, answers):
        request = config_request(packet)
        op = request["op"]
        mask = (1 << 128) - 1
        if op == OP_READ_QUEUE:
            # pending and deadline depend on completion timing
            mask &= ~(0xFFFF << (32 + MOD_FIELDS["pending"][0]))
            mask &= ~(0xFFFF << (32 + MOD_FIELDS["deadline"][0]))
        if op == OP_WRITE_QUEUE and request["address"] < QUEUES:
            self.queue_writes.append((packet.time_us, request["address"],
                                      request["data"]))
        if op == OP_FLUSH_ALL:
            for table in self.slices:
                self.sweeping[table.index] |= {
                    context.packets[0] for _, _, context, _ in table.open_contexts()}
            self.answer_model.answers.append(answer_value(
                STATUS_OK, request["tag"], request["address"]))
        else:
            self.answer_model.configure(packet)
            if op == OP_WRITE_REG:
                self.overdue_after = [0] * SLICES
        answers.append((self.answer_model.answers[-1], mask))

    def check(self, packets, trace):
        obs_packets, obs_descs, obs_answers = split_trace(trace)
        tx_pos = [0] * SLICES
        desc_pos = [0] * SLICES
        answers = []

        def head(slice_index):
            if desc_pos[slice_index] < len(obs_descs[slice_index]):
                return obs_descs[slice_index][desc_pos[slice_index]]
            return None

        def is_async(desc):
            return (desc is not None
                    and get_field(desc.value, DESC_FIELDS, "kind") == DESC_FLUSH
                    and get_field(desc.value, DESC_FIELDS, "cause") in ASYNC_CAUSES)

        def take_head(slice_index):
            self._take_async(slice_index, head(slice_index), desc_pos[slice_index])
            desc_pos[slice_index] += 1

        for packet in packets:
            if packet.cls == CLASS_CONFIG:
                self._configure(packet, answers)
                continue

            slice_index = hash_slice(packet.hash())
            packet_id = self.next_packet_id
            self.next_packet_id += 1
            self.packet_ids[slice_index].append(packet_id)
            seen = (obs_packets[slice_index][tx_pos[slice_index]]
                    if tx_pos[slice_index] < len(obs_packets[slice_index])
                    else None)

            # Async flushes at the head of the descriptor order may have been
            # made before or after this lookup. The fewest of them that make
            # the lookup's result agree with what was seen are taken first.
            self._place_async(slice_index, packet, packet_id, seen,
                              obs_descs[slice_index], desc_pos)

            self._check_overdue(slice_index, packet.time_us)

            set_index, (ways, aging, result) = self._lookup(slice_index, packet, packet_id)
            self.slices[slice_index].put(set_index, ways, aging)
            self.slices[slice_index].record(set_index, result)
            self._prune_sweep(slice_index)
            if result.d0 is not None:
                self._expect_desc(slice_index, obs_descs, desc_pos, result.d0,
                                  result.d0_covers)
            expected = self._tx_of(slice_index, packet, set_index, result, packet_id)
            if seen is None:
                self.error(f"slice {slice_index}: missing {expected.summary()}")
            else:
                problem = compare_packet(expected, seen)
                if problem:
                    self.error(f"slice {slice_index} packet {tx_pos[slice_index]}: {problem}")
            self.made[slice_index].append(("tx", tx_pos[slice_index]))
            tx_pos[slice_index] += 1
            if result.d1 is not None:
                self._expect_desc(slice_index, obs_descs, desc_pos, result.d1,
                                  result.d1_covers)
            if result.way is not None and ways[result.way] is not None:
                context = ways[result.way]
                stamp = aging_stamp(aging, self.nways, result.way)
                _, latest = expiry_window(context, stamp, self.cfg, self.nways,
                                          self.sweep_us)
                if latest is not None:
                    cached = self.overdue_after[slice_index]
                    self.overdue_after[slice_index] = (
                        latest + 1 if cached is None else min(cached, latest + 1))
            if self.errors:
                return self.errors

        for slice_index in range(SLICES):
            while is_async(head(slice_index)):
                problem = self._async_problem(slice_index, head(slice_index))
                if problem:
                    self.error(f"slice {slice_index}: unexpected "
                               f"{Descriptor(head(slice_index).value).summary()} ({problem})")
                    break
                take_head(slice_index)
            if desc_pos[slice_index] < len(obs_descs[slice_index]) and not self.errors:
                extra = obs_descs[slice_index][desc_pos[slice_index]]
                self.error(f"slice {slice_index}: unexpected "
                           f"{Descriptor(extra.value).summary()}")
            if tx_pos[slice_index] < len(obs_packets[slice_index]):
                self.error(f"slice {slice_index}: "
                           f"{len(obs_packets[slice_index]) - tx_pos[slice_index]} "
                           f"unexpected packets on tx_")
            if trace.end_us is not None:
                self._check_overdue(slice_index, trace.end_us, at_end=True)

        if len(obs_answers) != len(answers):
            self.error(f"{len(obs_answers)} configuration answers seen, "
                       f"{len(answers)} expected")
        for index, ((want, mask), seen) in enumerate(zip(answers, obs_answers)):
            if (seen.value & mask) != (want & mask):
                self.error(f"configuration answer {index}: {seen.value:#034x}, "
                           f"expected {want:#034x}")

        self._check_interrupts(obs_descs, trace)
        return self.errors

    def slice_covers(self):
        """covers with packet ids turned into each slice's packet numbers."""
        result = []
        for slice_index in range(SLICES):
            number = {pid: index for index, pid in enumerate(self.packet_ids[slice_index])}
            result.append([tuple(number[pid] for pid in group if pid in number)
                           for group in self.covers[slice_index]])
        return result

    def _expect_desc(self, slice_index, obs_descs, desc_pos, value, covers):
        position = desc_pos[slice_index]
        if position >= len(obs_descs[slice_index]):
            self.error(f"slice {slice_index}: missing {Descriptor(value).summary()}")
            return
        seen = obs_descs[slice_index][position]
        if seen.value != value:
            self.error(f"slice {slice_index} descriptor {position}: seen "
                       f"{Descriptor(seen.value).summary()}, expected "
                       f"{Descriptor(value).summary()}")
        self.made[slice_index].append(("desc", position))
        self.covers[slice_index].append(covers)
        desc_pos[slice_index] += 1

    def _check_interrupts(self, obs_descs, trace):
        completions = {}
        for descs in obs_descs:
            for desc in descs:
                if desc.time_us is None:
                    return
                queue = get_field(desc.value, DESC_FIELDS, "queue")
                completions.setdefault(queue, []).append(desc.time_us)
        events = {}
        for event in trace.irq:
            fields = unpack_fields(event.value, IRQ_FIELDS)
            if event.value >> 12 or not (fields["threshold"] or fields["timer"]):
                self.error(f"malformed interrupt event {event.value:#06x}")
                continue
            events.setdefault(fields["queue"], []).append(
                (event.time_us, bool(fields["threshold"]), bool(fields["timer"])))
        writes = {}
        for time_us, queue, data in self.queue_writes:
            writes.setdefault(queue, []).append((time_us, data))
        for queue in sorted(set(completions) | set(events) | set(writes)):
            problem = check_queue_events(
                sorted(completions.get(queue, [])), events.get(queue, []),
                writes.get(queue, []), trace.end_us, self.irq_bound_us,
                self.irq_slack_us)
            if problem:
                self.error(f"queue {queue}: {problem}")


def check_trace(packets, trace, ways=4, **options):
    """Errors found in an observed trace, an empty list when it passes."""
    checker = TraceChecker(ways, **options)
    errors = checker.check(packets, trace)
    if not errors:
        errors = check_ordering(trace, checker.made, checker.slice_covers())
    return errors


# -----------------------------------------------------------------------------
# Interrupt events of one queue
# -----------------------------------------------------------------------------
def check_queue_events(completions, events, writes, end_us, bound_us=6,
                       slack_us=2):
    """Why one queue's interrupt events do not follow its completions, or ''.

    completions are the acceptance times of the queue's descriptors in
    order, events (time, threshold, timer) the queue's events in irq_ order,
    writes (time, data) its entry writes. A threshold event must follow the
    completion that reaches the threshold within bound_us plus slack_us, and
    a timer event must fall between its deadline and bound_us after it.
    The set of completion counts that the last event may have cleared is
    carried along, because a completion and an event that meet within
    slack_us can be taken in either order.
    """
    threshold, interval = 0, 0
    writes = sorted(writes)
    cleared_set = {0}
    total = len(completions)

    def upto(time_us):
        return sum(1 for time in completions if time <= time_us)

    def due_of(cleared):
        first = completions[cleared]
        return deadline_due(first, (first + interval) & 0xFFFF)

    def apply_writes(time_us):
        nonlocal threshold, interval, cleared_set
        while writes and writes[0][0] <= time_us:
            write_time, data = writes.pop(0)
            threshold, interval = data & 0xFFFF, (data >> 16) & 0xFFFF
            cleared_set = {upto(write_time)}

    def overdue(cleared, time_us):
        pending = total - cleared
        if threshold and pending >= threshold:
            if completions[cleared + threshold - 1] + slack_us + bound_us < time_us:
                return True
        if interval and pending > 0 and due_of(cleared) + bound_us < time_us:
            return True
        return False

    for time_us, by_threshold, by_timer in events:
        apply_writes(time_us)
        surely = upto(time_us - slack_us - 1)
        possibly = upto(time_us)
        following = set()
        for cleared in cleared_set:
            if by_threshold:
                candidates = [cleared + threshold] if threshold else []
            else:
                candidates = range(max(cleared + 1, surely), possibly + 1)
            for count in candidates:
                if count <= cleared or count > possibly:
                    continue
                pending = count - cleared
                if not by_threshold and threshold and pending >= threshold:
                    continue
                if by_threshold and completions[count - 1] + slack_us + bound_us < time_us:
                    continue
                if by_timer:
                    if not interval:
                        continue
                    due = due_of(cleared)
                    if time_us < due or time_us > due + bound_us:
                        continue
                elif interval and due_of(cleared) + bound_us < time_us:
                    continue
                following.add(count)
        if not following:
            cause = "threshold" if by_threshold else "timer"
            if by_threshold and by_timer:
                cause = "threshold and timer"
            recent = [time for time in completions if time <= time_us][-6:]
            return (f"{cause} event at {time_us} us does not follow the "
                    f"completions (last ones at {recent} us)")
        cleared_set = following

    if end_us is not None:
        apply_writes(end_us)
        if all(overdue(cleared, end_us) for cleared in cleared_set):
            return f"an event is missing before the end at {end_us} us"
    return ""


# -----------------------------------------------------------------------------
# Ordering rules between tx_ and desc_
# -----------------------------------------------------------------------------
def check_ordering(trace, made, covers):
    """Rules 1 and 2 of the ordering section over an observed trace.

    made holds, per slice, the order in which the slice made its packets and
    descriptors, as ('tx', n) and ('desc', n) entries, n counting the slice's
    packets or descriptors. covers holds, per slice and descriptor, the
    packet numbers that the descriptor covers. A beat or descriptor without
    valid_cycle is taken as shown in its accept_cycle. Rule 2 holds an open
    packet to the flushes of its own slot made before it.
    """
    obs_packets, obs_descs, _ = split_trace(trace)
    errors = []
    for slice_index in range(SLICES):
        packets = obs_packets[slice_index]
        descs = obs_descs[slice_index]
        latest_flush = {}
        for kind, index in made[slice_index]:
            if kind == "desc":
                if index >= len(descs):
                    continue
                desc = descs[index]
                shown = desc.valid_cycle if desc.valid_cycle is not None else desc.accept_cycle
                for packet in covers[slice_index][index]:
                    if packet >= len(packets) or shown is None:
                        continue
                    ended = packets[packet][-1].accept_cycle
                    if ended is not None and shown <= ended:
                        errors.append(
                            f"slice {slice_index}: rule 1, {Descriptor(desc.value).summary()} "
                            f"shown in cycle {shown}, packet {packet} ended in cycle {ended}")
                if get_field(desc.value, DESC_FIELDS, "kind") != DESC_FLUSH:
                    continue
                slot = get_field(desc.value, DESC_FIELDS, "slot")
                latest = latest_flush.get(slot)
                if desc.accept_cycle is not None and (
                        latest is None or desc.accept_cycle > latest[0]):
                    latest_flush[slot] = (desc.accept_cycle, desc)
                continue
            if index >= len(packets):
                continue
            beat = packets[index][0]
            if get_field(beat.user, TX_FIELDS, "kind") != KIND_OPEN:
                continue
            shown = beat.valid_cycle if beat.valid_cycle is not None else beat.accept_cycle
            latest = latest_flush.get(get_field(beat.user, TX_FIELDS, "slot"))
            if shown is not None and latest is not None and shown <= latest[0]:
                errors.append(
                    f"slice {slice_index}: rule 2, open packet {index} shown in cycle "
                    f"{shown}, {Descriptor(latest[1].value).summary()} accepted "
                    f"in cycle {latest[0]}")
    return errors


def model_order(model):
    """made and covers of a model run, in the form check_ordering takes."""
    made = []
    covers = []
    for output in model.outputs:
        made.append(list(output.made))
        position = {packet.packet_id: index for index, packet in enumerate(output.tx)}
        covers.append([tuple(position[pid] for pid in desc.covers)
                       for desc in output.desc])
    return made, covers


# -----------------------------------------------------------------------------
# Text files for a testbench
# -----------------------------------------------------------------------------
# Stimulus, one frame a line:  TIME_US RX_TUSER FRAME
# Trace, one item a line:
#   tx   VALID_CYCLE ACCEPT_CYCLE TDATA TKEEP TLAST TUSER
#   desc VALID_CYCLE ACCEPT_CYCLE TIME_US TDATA
#   irq  TIME_US TDATA
#   end  TIME_US
# Vectors are hexadecimal, most significant digit first, so byte 0 of a beat
# is the last two digits of TDATA. FRAME lists the frame bytes in order. An
# unknown cycle or time is written as '-'.

def write_stimulus(packets, path):
    with open(path, "w") as handle:
        for packet in packets:
            handle.write(f"{packet.time_us} {packet.tuser():x} {packet.frame.hex()}\n")


def read_stimulus(path):
    packets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            time_us, tuser, frame = fields
            packets.append(Packet.from_tuser(int(tuser, 16), bytes.fromhex(frame),
                                             int(time_us)))
    return packets


def _number(text, base=10):
    return None if text == "-" else int(text, base)


def _text(value, hexadecimal=False):
    if value is None:
        return "-"
    return f"{value:x}" if hexadecimal else str(value)


def write_trace(trace, path):
    with open(path, "w") as handle:
        for beat in trace.tx:
            handle.write(f"tx {_text(beat.valid_cycle)} {_text(beat.accept_cycle)} "
                         f"{beat.data:x} {beat.keep:x} {int(beat.last)} {beat.user:x}\n")
        for desc in trace.desc:
            handle.write(f"desc {_text(desc.valid_cycle)} {_text(desc.accept_cycle)} "
                         f"{_text(desc.time_us)} {desc.value:x}\n")
        for event in trace.irq:
            handle.write(f"irq {event.time_us} {event.value:x}\n")
        if trace.end_us is not None:
            handle.write(f"end {trace.end_us}\n")


def read_trace(path):
    trace = Trace()
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "tx":
                _, valid, accept, data, keep, last, user = fields
                trace.tx.append(ObsBeat(int(data, 16), int(keep, 16), last == "1",
                                        int(user, 16), _number(valid), _number(accept)))
            elif fields[0] == "desc":
                _, valid, accept, time_us, value = fields
                trace.desc.append(ObsDesc(int(value, 16), _number(time_us),
                                          _number(valid), _number(accept)))
            elif fields[0] == "irq":
                trace.irq.append(ObsIrq(int(fields[2], 16), int(fields[1])))
            elif fields[0] == "end":
                trace.end_us = int(fields[1])
            else:
                raise ValueError(f"unknown trace line: {line.strip()}")
    return trace


# -----------------------------------------------------------------------------
# Tag collisions
# -----------------------------------------------------------------------------
def find_tag_collision(src_addr=0x0A000001, dst_addr=0x0A000002, protocol=6,
                       vf=0, seed=1, tries=1 << 20):
    """Two flows of one address pair whose slice, set and tag agree.

    The hash is affine in the key bits, so flows that differ only in one
    16-bit port never agree in the 26 bits of slice, set and tag. Both ports
    are therefore drawn at random, which finds a pair after about 2^13 draws.
    Returns ((src_port, dst_port), (src_port, dst_port)) or None.
    """
    generator = random.Random(seed)
    seen = {}
    for _ in range(tries):
        ports = (generator.randrange(1024, 65536), generator.randrange(1, 65536))
        value = flow_hash(src_addr, dst_addr, ports[0], ports[1], protocol, vf)
        key = value & ((1 << 26) - 1)
        if key in seen and seen[key] != ports:
            return seen[key], ports
        seen[key] = ports
    return None


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def _address(text):
    return int(ipaddress.ip_address(text))


def _describe(src_addr, dst_addr, src_port, dst_port, protocol, vf):
    value = flow_hash(src_addr, dst_addr, src_port, dst_port, protocol, vf)
    return (f"hash 0x{value:08x} slice {hash_slice(value)} set {hash_set(value)} "
            f"tag 0x{hash_tag(value):04x}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="rsc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    hashing = commands.add_parser("hash", help="hash, slice, set and tag of a flow")
    hashing.add_argument("src")
    hashing.add_argument("dst")
    hashing.add_argument("sport", type=int)
    hashing.add_argument("dport", type=int)
    hashing.add_argument("--protocol", type=int, default=6)
    hashing.add_argument("--vf", type=int, default=0)

    collide = commands.add_parser("collide", help="two flows with one slot and tag")
    collide.add_argument("--src", default="10.0.0.1")
    collide.add_argument("--dst", default="10.0.0.2")
    collide.add_argument("--protocol", type=int, default=6)
    collide.add_argument("--vf", type=int, default=0)
    collide.add_argument("--seed", type=int, default=1)
    collide.add_argument("--output")

    running = commands.add_parser("run", help="expected trace of a stimulus file")
    running.add_argument("stimulus")
    running.add_argument("output")
    running.add_argument("--ways", type=int, default=4)
    running.add_argument("--end-us", type=int)

    checking = commands.add_parser("check", help="check an observed trace")
    checking.add_argument("stimulus")
    checking.add_argument("trace")
    checking.add_argument("--ways", type=int, default=4)
    checking.add_argument("--sweep-us", type=int,
                          help="timer flush lateness, default the loaded sweep")
    checking.add_argument("--desc-slack-us", type=int,
                          help="hold timer flush acceptance to this slack")

    args = parser.parse_args(argv)
    if args.command == "run":
        model = RscModel(args.ways).run(read_stimulus(args.stimulus), args.end_us)
        write_trace(trace_from_model(model, args.end_us), args.output)
        return 0
    if args.command == "check":
        errors = check_trace(read_stimulus(args.stimulus), read_trace(args.trace),
                             args.ways, sweep_us=args.sweep_us,
                             desc_slack_us=args.desc_slack_us)
        for text in errors:
            print(text)
        print("trace check " + ("failed" if errors else "passed"))
        return 1 if errors else 0
    if args.command == "hash":
        print(_describe(_address(args.src), _address(args.dst), args.sport,
                        args.dport, args.protocol, args.vf))
        return 0

    src, dst = _address(args.src), _address(args.dst)
    pair = find_tag_collision(src, dst, args.protocol, args.vf, args.seed)
    if pair is None:
        print("no collision found", file=sys.stderr)
        return 1
    lines = ["# Two flows with equal slice, set and tag (hash[25:0]).",
             "# Generated by model/rsc_model.py collide "
             f"--src {args.src} --dst {args.dst} --protocol {args.protocol} "
             f"--vf {args.vf} --seed {args.seed}",
             "# flow src dst sport dport protocol vf hash slice set tag"]
    for name, (sport, dport) in zip("ab", pair):
        value = flow_hash(src, dst, sport, dport, args.protocol, args.vf)
        lines.append(f"{name} {args.src} {args.dst} {sport} {dport} "
                     f"{args.protocol} {args.vf} 0x{value:08x} {hash_slice(value)} "
                     f"{hash_set(value)} 0x{hash_tag(value):04x}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
