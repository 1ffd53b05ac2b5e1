#!/usr/bin/env python3
# =============================================================================
# test_rsc_model.py : self-tests of the reference model
# =============================================================================

import dataclasses
import io
import os
import random
import re
import sys
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsc_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PKG = os.path.join(ROOT, "rtl", "rsc_pkg.sv")
COLLISION = os.path.join(ROOT, "tests", "cases", "tag_collision.txt")

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
SRC = 0x0A000001
DST = 0x0A000002


def locate(port):
    value = m.flow_hash(SRC, DST, port, 80)
    return m.hash_slice(value), m.hash_set(value), m.hash_tag(value)


def ports_in_one_set(count, first=2000):
    """Source ports of count flows that share one slice and set."""
    groups = {}
    for port in range(first, 65536):
        slice_index, set_index, _ = locate(port)
        group = groups.setdefault((slice_index, set_index), [])
        group.append(port)
        if len(group) == count:
            return group
    raise AssertionError("no set holds enough flows")


def seg(time_us, port, seq, length, flags=m.FLAG_ACK, **options):
    payload = bytes((seq + index) & 0xFF for index in range(length))
    return m.tcp_segment(time_us, seq, payload, src_port=port, flags=flags,
                         **options)


def run(packets, end_us=None, ways=4):
    return m.RscModel(ways).run(packets, end_us)


def made_items(model, slice_index):
    output = model.outputs[slice_index]
    items = []
    for kind, index in output.made:
        items.append(output.tx[index] if kind == "tx" else output.desc[index])
    return items


def desc_fields(desc):
    return m.unpack_fields(desc.value, m.DESC_FIELDS)


def descs(model, slice_index):
    return [desc_fields(desc) for desc in model.outputs[slice_index].desc]


def txs(model, slice_index):
    return model.outputs[slice_index].tx


def write_reg(time_us, index, value, tag=0):
    return m.config_packet(time_us, m.OP_WRITE_REG, tag, index, value)


# -----------------------------------------------------------------------------
# Hash and field layouts
# -----------------------------------------------------------------------------
def test_crc32c_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283
    assert m.crc32c(b"") == 0
    # iSCSI examples of RFC 3720, appendix B.4
    assert m.crc32c(bytes(32)) == 0x8A9136AA
    assert m.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert m.crc32c(bytes(range(32))) == 0x46DD794E
    assert m.crc32c(bytes(range(31, -1, -1))) == 0x113FDB5C


def test_flow_key_byte_order():
    key = m.flow_key(0x01020304, 0x0A0B0C0D, 0x1234, 0x0050, 6, 0x7F)
    assert len(key) == 38
    assert key[0:4] == bytes([4, 3, 2, 1]) and key[4:16] == bytes(12)
    assert key[16:20] == bytes([0x0D, 0x0C, 0x0B, 0x0A])
    assert key[32:34] == bytes([0x34, 0x12]) and key[34:36] == bytes([0x50, 0])
    assert key[36] == 6 and key[37] == 0x7F
    value = m.crc32c(key)
    assert m.flow_hash(0x01020304, 0x0A0B0C0D, 0x1234, 0x50, 6, 0x7F) == value
    assert m.hash_slice(value) == value & 3
    assert m.hash_set(value) == (value >> 2) & 0xFF
    assert m.hash_tag(value) == (value >> 10) & 0xFFFF


def _package_constants():
    text = open(PKG).read()
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);")
    for name, raw in pattern.findall(text):
        raw = raw.strip()
        literal = re.fullmatch(r"\d+'([dbh])([0-9a-fA-F]+)", raw)
        if literal:
            values[name] = int(literal.group(2), {"d": 10, "b": 2, "h": 16}[literal.group(1)])
        elif raw.isdigit():
            values[name] = int(raw)
    return values


def test_fields_match_package():
    if not os.path.exists(PKG):
        return
    pkg = _package_constants()
    groups = [
        ("RXU_", m.RX_FIELDS, {"first": "FIRST", "cls": "CLASS", "vf": "VF",
                               "src_addr": "SRC", "dst_addr": "DST",
                               "src_port": "SPORT", "dst_port": "DPORT",
                               "protocol": "PROTO", "seq": "SEQ", "ack": "ACK",
                               "flags": "FLAGS", "window": "WINDOW",
                               "hdr_len": "HDR_LEN", "payload_len": "PAY_LEN",
                               "queue": "QUEUE"}),
        ("TXU_", m.TX_FIELDS, {name: name.upper() for name in m.TX_FIELDS}),
        ("DSC_", m.DESC_FIELDS, {name: name.upper() for name in m.DESC_FIELDS}),
        ("ENT_", m.ENTRY_FIELDS, {"valid": "VALID", "tag": "TAG", "queue": "QUEUE",
                                  "next_seq": "SEQ", "last_ack": "ACK",
                                  "offset": "OFFSET", "segs": "SEGS",
                                  "open_time": "OPEN"}),
        ("REQ_", m.REQUEST_FIELDS, {"op": "OP", "tag": "TAG", "address": "ADDR",
                                    "data": "DATA"}),
        ("MOD_", m.MOD_FIELDS, {name: name.upper() for name in m.MOD_FIELDS}),
        ("IRQ_", m.IRQ_FIELDS, {name: name.upper() for name in m.IRQ_FIELDS}),
    ]
    for prefix, layout, names in groups:
        for name, suffix in names.items():
            assert pkg[prefix + suffix] == layout[name][0], (prefix + suffix, layout[name])
    answer = {"status": "DSC_STATUS", "tag": "DSC_TAG", "address": "DSC_CADDR",
              "data": "DSC_CDATA"}
    for name, constant in answer.items():
        assert pkg[constant] == m.ANSWER_FIELDS[name][0]
    assert pkg["RX_USER_W"] == m.RX_USER_W and pkg["TX_USER_W"] == m.TX_USER_W
    assert pkg["HASH_SET"] == 2 and pkg["HASH_TAG"] == 10 and pkg["TAG_W"] == 16
    assert pkg["OPEN_W"] == m.ENTRY_FIELDS["open_time"][1]
    codes = {"CAUSE_PSH": m.CAUSE_PSH, "CAUSE_BYTES": m.CAUSE_BYTES,
             "CAUSE_SEGS": m.CAUSE_SEGS, "CAUSE_MISMATCH": m.CAUSE_MISMATCH,
             "CAUSE_SINGLE": m.CAUSE_SINGLE, "CAUSE_EVICT": m.CAUSE_EVICT,
             "CAUSE_TIMER": m.CAUSE_TIMER, "CAUSE_FLUSHALL": m.CAUSE_FLUSHALL,
             "KIND_SINGLE": m.KIND_SINGLE, "KIND_OPEN": m.KIND_OPEN,
             "KIND_APPEND": m.KIND_APPEND, "DESC_FLUSH": m.DESC_FLUSH,
             "DESC_SINGLE": m.DESC_SINGLE, "DESC_CONFIG": m.DESC_CONFIG,
             "OP_FLUSH_ALL": m.OP_FLUSH_ALL, "REG_CONTROL": m.REG_CONTROL,
             "HOLD_RESET": 256, "IDLE_RESET": 4, "IDLE_SHIFT_RESET": 3,
             "BYTES_RESET": 16384, "SEGS_RESET": 32, "CONTROL_RESET": 1}
    for name, value in codes.items():
        assert pkg[name] == value, name
    for index, (_, _, reset) in m.REGISTERS.items():
        assert reset == getattr(m.Config(), m.REGISTERS[index][0])


def test_tuser_round_trip():
    packet = seg(5, 1234, 0xFFFFFFF0, 40, flags=m.FLAG_ACK | m.FLAG_PSH,
                 ack=0x12345678, window=0xBEEF, queue=1023, vf=200)
    beats = packet.rx_beats()
    assert len(beats) == 2 and beats[-1][2] and not beats[0][2]
    assert beats[1][1] == (1 << (106 - 64)) - 1
    back = m.Packet.from_tuser(beats[0][3], packet.frame, 5)
    assert back == packet


# -----------------------------------------------------------------------------
# Lookup outcomes
# -----------------------------------------------------------------------------
def test_open_append_psh_flush():
    port = 3000
    slice_index, set_index, _ = locate(port)
    packets = [seg(0, port, 1000, 100, ack=50, window=700),
               seg(1, port, 1100, 100, ack=60, window=600),
               seg(2, port, 1200, 30, flags=m.FLAG_ACK | m.FLAG_PSH, ack=70,
                   window=500)]
    model = run(packets)
    kinds = [packet.kind for packet in txs(model, slice_index)]
    assert kinds == [m.KIND_OPEN, m.KIND_APPEND, m.KIND_APPEND]
    slot = slice_index << 11 | set_index << 3
    expected = (1 | 0 << 4 | slot << 8 | 0 << 21 | (66 + 230) << 32 | 3 << 48
                | 1230 << 64 | 70 << 96)
    assert [desc.value for desc in model.outputs[slice_index].desc] == [expected]
    last = txs(model, slice_index)[2]
    assert m.get_field(last.beats[0].user, m.TX_FIELDS, "window") == 500
    assert m.get_field(last.beats[0].user, m.TX_FIELDS, "addr") == 256
    # the descriptor comes after the packet that it closes
    assert model.outputs[slice_index].made[-1] == ("desc", 0)


def test_byte_limit_close_and_refit():
    port = 3001
    slice_index, _, _ = locate(port)
    packets = [write_reg(0, m.REG_BYTES, 300),
               seg(1, port, 0, 100),          # open, offset 166
               seg(2, port, 100, 100),        # 266
               seg(3, port, 200, 34),         # 300, closes on bytes
               seg(4, port, 234, 100),        # opens anew, offset 166
               seg(5, port, 334, 100),        # 266
               seg(6, port, 434, 50)]         # 316 does not fit
    model = run(packets)
    found = descs(model, slice_index)
    assert [(d["cause"], d["length"], d["segs"]) for d in found] == [
        (m.CAUSE_BYTES, 300, 3), (m.CAUSE_BYTES, 266, 2)]
    kinds = [packet.kind for packet in txs(model, slice_index)]
    assert kinds == [1, 2, 2, 1, 2, 1]
    # each reopen takes the least recently used free way, never the way just
    # closed or flushed
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert ways == [0, 0, 0, 1, 1, 2]
    assert [d["slot"] & 7 for d in found] == [0, 1]


def test_segment_limit():
    port = 3002
    slice_index, _, _ = locate(port)
    packets = [write_reg(0, m.REG_SEGS, 3)] + [seg(1 + i, port, 100 * i, 100) for i in range(4)]
    model = run(packets)
    assert [(d["cause"], d["segs"]) for d in descs(model, slice_index)] == [(m.CAUSE_SEGS, 3)]
    assert [packet.kind for packet in txs(model, slice_index)] == [1, 2, 2, 1]


def test_mismatch_causes():
    port = 3003
    slice_index, _, _ = locate(port)
    cases = [
        seg(2, port, 999, 10),                              # sequence gap
        seg(2, port, 1100, 10, queue=5),                    # other queue
        seg(2, port, 1100, 10, ack=65536),                  # acknowledge too far ahead
    ]
    for case in cases:
        model = run([seg(1, port, 1000, 100), case])
        found = descs(model, slice_index)
        assert [d["cause"] for d in found] == [m.CAUSE_MISMATCH]
        assert [packet.kind for packet in txs(model, slice_index)] == [1, 1]
    model = run([seg(1, port, 1000, 100, ack=10), seg(2, port, 1100, 10, ack=65545)])
    assert descs(model, slice_index) == []


def test_hit_not_appendable_flushes_then_single():
    port = 3004
    slice_index, _, _ = locate(port)
    fin = seg(2, port, 1100, 10, flags=m.FLAG_ACK | m.FLAG_FIN, ack=9)
    model = run([seg(1, port, 1000, 100), fin])
    found = descs(model, slice_index)
    assert [(d["kind"], d["cause"]) for d in found] == [
        (m.DESC_FLUSH, m.CAUSE_SINGLE), (m.DESC_SINGLE, 0)]
    single = found[1]
    assert single["slot"] == slice_index << 11 and single["length"] == 76
    assert single["seq"] == 1100 and single["ack"] == 9 and single["segs"] == 1
    kinds = [item.__class__.__name__ for item in made_items(model, slice_index)]
    assert kinds == ["TxPacket", "Descriptor", "TxPacket", "Descriptor"]
    # a single packet carries only the slice in its slot
    assert txs(model, slice_index)[1].slot == slice_index << 11


def test_miss_that_cannot_open_leaves_single():
    port = 3005
    slice_index, _, _ = locate(port)
    cases = [
        ([], seg(1, port, 0, 100, flags=m.FLAG_ACK | m.FLAG_PSH)),
        ([], seg(1, port, 0, 0)),
        ([], seg(1, port, 0, 100, flags=m.FLAG_SYN)),
        ([], seg(1, port, 0, 100, flags=m.FLAG_ACK | m.FLAG_ECE)),
        ([write_reg(0, m.REG_SEGS, 1)], seg(1, port, 0, 100)),
        ([write_reg(0, m.REG_BYTES, 166)], seg(1, port, 0, 100)),
        ([write_reg(0, m.REG_CONTROL, 0)], seg(1, port, 0, 100)),
    ]
    for setup, packet in cases:
        model = run(setup + [packet])
        assert [t.kind for t in txs(model, slice_index)] == [m.KIND_SINGLE]
        assert [(d["kind"], d["cause"]) for d in descs(model, slice_index)] == [(m.DESC_SINGLE, 0)]
    model = run([write_reg(0, m.REG_BYTES, 167), seg(1, port, 0, 100)])
    assert [t.kind for t in txs(model, slice_index)] == [m.KIND_OPEN]


def test_other_class_single():
    packet = m.other_packet(3, 130, queue=17)
    slice_index = m.hash_slice(packet.hash())
    model = run([packet])
    tx = txs(model, slice_index)[0]
    assert tx.kind == m.KIND_SINGLE and len(tx.beats) == 3
    assert [m.get_field(beat.user, m.TX_FIELDS, "addr") for beat in tx.beats] == [0, 64, 128]
    assert tx.beats[2].keep == 3 and tx.window == 0
    desc = descs(model, slice_index)[0]
    assert desc["seq"] == 0 and desc["ack"] == 0 and desc["length"] == 130
    assert desc["queue"] == 17


def test_free_way_and_eviction():
    ports = ports_in_one_set(5)
    slice_index, set_index, _ = locate(ports[0])
    packets = [seg(i, port, 0, 10) for i, port in enumerate(ports[:4])]
    packets.append(seg(5, ports[0], 10, 10))       # way 0 most recent
    packets.append(seg(6, ports[4], 0, 10))        # evicts way 1
    model = run(packets)
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert ways == [0, 1, 2, 3, 0, 1]
    found = descs(model, slice_index)
    assert [(d["cause"], d["slot"] & 7) for d in found] == [(m.CAUSE_EVICT, 1)]
    assert model.outputs[slice_index].made[-2:] == [("desc", 0), ("tx", 5)]
    # A PSH close frees way 2, the only invalid way. It is the previous slot,
    # so the next new flow leaves single and the one after takes way 2.
    packets = [seg(i, port, 0, 10) for i, port in enumerate(ports[:4])]
    packets.append(seg(5, ports[2], 10, 10, flags=m.FLAG_ACK | m.FLAG_PSH))
    packets.append(seg(6, ports[4], 0, 10))
    packets.append(seg(7, ports[4], 10, 10))
    model = run(packets)
    kinds = [t.kind for t in txs(model, slice_index)]
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert kinds == [1, 1, 1, 1, 2, 0, 1]
    assert ways == [0, 1, 2, 3, 2, 0, 2]


def test_reopen_takes_another_free_way():
    port = 3008
    slice_index, _, _ = locate(port)

    # closed by SEGS, reopened in way 1 while way 0 is the most recent
    packets = [write_reg(0, m.REG_SEGS, 3)] + [seg(1 + i, port, 100 * i, 100) for i in range(5)]
    model = run(packets)
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert [t.kind for t in txs(model, slice_index)] == [1, 2, 2, 1, 2]
    assert ways == [0, 0, 0, 1, 1]

    # a mismatch on a hit moves the context to a free way, and the open
    # packet is made after the flush of the old one
    model = run([seg(1, port, 1000, 100), seg(2, port, 5000, 100)])
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert ways == [0, 1]
    assert [(d["cause"], d["slot"] & 7) for d in descs(model, slice_index)] == [(m.CAUSE_MISMATCH, 0)]
    assert model.outputs[slice_index].made == [("tx", 0), ("desc", 0), ("tx", 1)]

    # with no other way free, the flushed way is reused
    ports = ports_in_one_set(4)
    slice_index = locate(ports[0])[0]
    packets = [seg(i, port, 0, 10) for i, port in enumerate(ports)]
    packets.append(seg(5, ports[2], 900, 10))
    model = run(packets)
    ways = [m.get_field(t.slot, m.SLOT_FIELDS, "way") for t in txs(model, slice_index)]
    assert ways == [0, 1, 2, 3, 2]

    # least recently used among the free ways, at four and at six ways
    word = 0
    for way in (2, 0, 3, 1):
        word = m.aging_use(word, 4, way, 0)
    assert m.aging_free(word, 4, [0, 1, 3]) == 0 and m.aging_free(word, 4, [1, 3]) == 3
    assert m.aging_free(0, 4, [1, 2]) == 1 and m.aging_free(word, 4, []) is None
    assert m.aging_free(0b000101, 6, [0, 1, 2]) == 1
    assert m.aging_free(0b000101, 6, [0, 2]) == 0


# -----------------------------------------------------------------------------
# Previous slot and held segments
# -----------------------------------------------------------------------------
def way_of(packet):
    return m.get_field(packet.slot, m.SLOT_FIELDS, "way")


def set_state(model, slice_index, set_index):
    return model.slices[slice_index].get(set_index)


def test_held_on_a_hit():
    ports = ports_in_one_set(4)
    slice_index, set_index, _ = locate(ports[0])
    flow = ports[3]
    packets = [write_reg(0, m.REG_BYTES, 300)]
    packets += [seg(1, port, 0, 100) for port in ports[:3]]
    packets += [seg(2, flow, 0, 100), seg(3, flow, 100, 100)]
    model = m.RscModel(4).run(packets)
    _, aging = set_state(model, slice_index, set_index)

    # 266 + 100 does not fit: flush of way 3, and no open in it
    model.step(seg(4, flow, 200, 100))
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-2:]] == [
        (m.KIND_APPEND, 3), (m.KIND_SINGLE, 0)]
    found = descs(model, slice_index)
    assert [(d["kind"], d["cause"], d["slot"] & 7) for d in found] == [
        (m.DESC_FLUSH, m.CAUSE_BYTES, 3), (m.DESC_SINGLE, 0, 0)]
    assert found[0]["length"] == 266 and found[1]["length"] == 166
    ways, held_aging = set_state(model, slice_index, set_index)
    assert [context is not None for context in ways] == [True, True, True, False]
    assert held_aging == aging
    assert model.slices[slice_index].last is None


def test_held_on_a_miss():
    ports = ports_in_one_set(5)
    slice_index, set_index, _ = locate(ports[0])
    packets = [seg(0, port, 0, 100) for port in ports[:4]]
    packets.append(seg(1, ports[3], 100, 100, flags=m.FLAG_ACK | m.FLAG_PSH))
    model = m.RscModel(4).run(packets)
    _, aging = set_state(model, slice_index, set_index)

    # way 3 is invalid and is the previous slot, ways 0 to 2 are valid
    model.step(seg(2, ports[4], 0, 100))
    assert txs(model, slice_index)[-1].kind == m.KIND_SINGLE
    found = descs(model, slice_index)
    assert [(d["kind"], d["cause"]) for d in found] == [
        (m.DESC_FLUSH, m.CAUSE_PSH), (m.DESC_SINGLE, 0)]
    ways, held_aging = set_state(model, slice_index, set_index)
    assert [context is not None for context in ways] == [True, True, True, False]
    assert held_aging == aging


def test_not_held_after_a_single():
    ports = ports_in_one_set(5)
    slice_index, set_index, _ = locate(ports[0])
    other = next(m.other_packet(1, 80, src_addr=address)
                 for address in range(1, 1000)
                 if m.hash_slice(m.other_packet(1, 80, src_addr=address).hash()) == slice_index)
    packets = [seg(0, port, 0, 100) for port in ports[:4]]
    packets.append(seg(1, ports[3], 100, 100, flags=m.FLAG_ACK | m.FLAG_PSH))
    packets.append(other)
    packets.append(seg(2, ports[4], 0, 100))
    model = run(packets)
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-2:]] == [
        (m.KIND_SINGLE, 0), (m.KIND_OPEN, 3)]
    assert [d["cause"] for d in descs(model, slice_index)
            if d["kind"] == m.DESC_FLUSH] == [m.CAUSE_PSH]

    # a packet of another set also leaves the previous slot behind
    elsewhere = next(port for port in range(40000, 65536)
                     if locate(port)[0] == slice_index and locate(port)[1] != set_index)
    packets[-2] = seg(1, elsewhere, 0, 100)
    model = run(packets)
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-1:]] == [(m.KIND_OPEN, 3)]


def test_not_held_with_a_free_way():
    ports = ports_in_one_set(4)
    slice_index, set_index, _ = locate(ports[0])

    # ways 2 and 3 are invalid, way 2 the previous slot
    packets = [seg(0, port, 0, 100) for port in ports[:3]]
    packets.append(seg(1, ports[2], 100, 100, flags=m.FLAG_ACK | m.FLAG_PSH))
    packets.append(seg(2, ports[3], 0, 100))
    model = run(packets)
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-1:]] == [(m.KIND_OPEN, 3)]

    # a hit that flushes the previous slot opens in the other free way
    packets = [seg(0, port, 0, 100) for port in ports[:3]]
    packets.append(seg(1, ports[2], 5000, 100))
    model = run(packets)
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-1:]] == [(m.KIND_OPEN, 3)]
    assert [(d["cause"], d["slot"] & 7) for d in descs(model, slice_index)] == [
        (m.CAUSE_MISMATCH, 2)]


def test_open_after_held_single():
    ports = ports_in_one_set(5)
    slice_index, set_index, _ = locate(ports[0])
    packets = [seg(0, port, 0, 100) for port in ports[:4]]
    packets.append(seg(1, ports[3], 100, 100, flags=m.FLAG_ACK | m.FLAG_PSH))
    packets.append(seg(2, ports[4], 0, 100))
    packets.append(seg(3, ports[4], 100, 100))
    model = run(packets)
    assert [(t.kind, way_of(t)) for t in txs(model, slice_index)[-2:]] == [
        (m.KIND_SINGLE, 0), (m.KIND_OPEN, 3)]
    assert model.slices[slice_index].last == (set_index, 3)
    ways, _ = set_state(model, slice_index, set_index)
    assert ways[3].next_seq == 200 and ways[3].segs == 1


def test_stream_into_a_full_set():
    ports = ports_in_one_set(4)
    slice_index, set_index, _ = locate(ports[0])
    flow = ports[0]
    packets = [write_reg(0, m.REG_IDLE, 31)]
    packets += [seg(1, port, 0, 62) for port in ports[1:]]
    packets += [seg(2, flow, 1467 * i, 1467) for i in range(36)]
    model = run(packets)
    stream = txs(model, slice_index)[3:]

    # open, ten appends and one held single, over and over, in one way
    pattern = [m.KIND_OPEN] + [m.KIND_APPEND] * 10 + [m.KIND_SINGLE]
    assert [t.kind for t in stream] == pattern * 3
    assert {way_of(t) for t in stream if t.kind != m.KIND_SINGLE} == {3}
    flushes = [d for d in descs(model, slice_index) if d["kind"] == m.DESC_FLUSH]
    assert [(d["cause"], d["length"], d["segs"]) for d in flushes] == [
        (m.CAUSE_BYTES, 66 + 1467 * 11, 11)] * 3

    # no open packet directly follows a packet of its own slot
    for before, after in zip(stream, stream[1:]):
        assert not (after.kind == m.KIND_OPEN and before.slot == after.slot)

    # the checker replays the same rule
    end_us = 10
    trace = m.trace_from_model(model, end_us)
    assert m.check_trace(packets, trace) == []


def test_tag_collision_with_another_sequence_costs_an_early_flush():
    first, second = m.find_tag_collision(SRC, DST)
    assert first != second
    hashes = [m.flow_hash(SRC, DST, sport, dport) for sport, dport in (first, second)]
    assert hashes[0] & 0x3FFFFFF == hashes[1] & 0x3FFFFFF
    slice_index = m.hash_slice(hashes[0])

    def seg(time_us, ports, seq, length):
        return m.tcp_segment(time_us, seq, bytes(length), src_port=ports[0],
                             dst_port=ports[1])

    packets = [seg(0, first, 0, 100), seg(1, second, 5000, 100),
               seg(2, first, 100, 100)]
    model = run(packets)
    found = descs(model, slice_index)
    assert [(d["cause"], d["seq"]) for d in found] == [
        (m.CAUSE_MISMATCH, 100), (m.CAUSE_MISMATCH, 5100)]
    assert [t.kind for t in txs(model, slice_index)] == [1, 1, 1]
    # same sequence and queue and a near acknowledge would append
    packets = [seg(0, first, 0, 100), seg(1, second, 100, 100)]
    assert [t.kind for t in txs(run(packets), slice_index)] == [1, 2]


def test_flush_all():
    ports = ports_in_one_set(3)
    slice_index = locate(ports[0])[0]
    packets = [seg(0, port, 0, 10) for port in ports]
    packets.append(m.config_packet(1, m.OP_FLUSH_ALL, tag=9))
    packets.append(seg(2, ports[0], 10, 10))
    model = run(packets)
    found = descs(model, slice_index)
    assert [(d["cause"], d["slot"] & 7) for d in found] == [(m.CAUSE_FLUSHALL, w) for w in range(3)]
    assert txs(model, slice_index)[-1].kind == m.KIND_OPEN
    assert model.answers == [m.answer_value(0, 9, 0)]


# -----------------------------------------------------------------------------
# Aging word
# -----------------------------------------------------------------------------
def test_aging_layout():
    table = {3: (3, 9, 255), 4: (6, 6, 31), 5: (5, 5, 15), 6: (6, 4, 7)}
    for ways, (lru, width, largest) in table.items():
        assert m.lru_width(ways) == lru and m.stamp_width(ways) == width
        assert m.idle_limit(ways) == largest
        for way in range(ways):
            assert m.stamp_lsb(ways, way) == lru + width * way
        assert m.stamp_lsb(ways, ways - 1) + width <= 32


def test_pair_order_is_true_lru():
    generator = random.Random(1)
    for ways in (3, 4):
        word, order = 0, list(range(ways))
        for _ in range(400):
            way = generator.randrange(ways)
            word = m.aging_use(word, ways, way, generator.randrange(64))
            order.remove(way)
            order.append(way)
            assert m.aging_victim(word, ways) == order[0]


def test_recently_used_bits():
    word = 0
    for way in range(4):
        word = m.aging_use(word, 5, way, 0)
    assert word & 0x1F == 0b01111 and m.aging_victim(word, 5) == 4
    word = m.aging_use(word, 5, 4, 0)
    assert word & 0x1F == 0b10000 and m.aging_victim(word, 5) == 0
    word = m.aging_use(word, 5, 0, 0)
    assert m.aging_victim(word, 5) == 1
    word = m.aging_use(0, 6, 3, 0xF)
    assert m.aging_stamp(word, 6, 3) == 0xF and m.aging_victim(word, 6) == 0


def test_eviction_with_six_ways():
    ports = ports_in_one_set(7)
    slice_index = locate(ports[0])[0]
    packets = [seg(i, port, 0, 10) for i, port in enumerate(ports[:6])]
    packets.append(seg(7, ports[6], 0, 10))
    model = run(packets, ways=6)
    # six uses set every bit, which leaves only way 5's; the victim is way 0
    assert [(d["cause"], d["slot"] & 7) for d in descs(model, slice_index)] == [(m.CAUSE_EVICT, 0)]


# -----------------------------------------------------------------------------
# Aligner
# -----------------------------------------------------------------------------
def test_append_lines():
    payload = bytes(range(200))
    lines = m.append_lines(payload, 100)
    assert [address for _, _, address in lines] == [64, 128, 192, 256]
    assert lines[0][1] == ((1 << 64) - 1) ^ ((1 << 36) - 1)
    assert lines[-1][1] == (1 << 44) - 1
    assert (lines[0][0] >> (8 * 36)) & 0xFF == 0 and (lines[1][0] & 0xFF) == 28
    generator = random.Random(2)
    for _ in range(300):
        offset = generator.randrange(64, 16000)
        length = generator.randrange(1, 1461)
        hdr_len = generator.randrange(64, 200)
        count = len(m.append_lines(bytes(length), offset))
        assert count == (offset + length - 1) // 64 - offset // 64 + 1
        assert count <= -(-(hdr_len + length) // 64)


def test_short_header_segments_are_never_coalesced():
    port = 3006
    slice_index, _, _ = locate(port)
    packets = [seg(0, port, 0, 9, hdr_len=54), seg(1, port, 9, 10, hdr_len=54)]
    model = run(packets)
    kinds = [packet.kind for packet in txs(model, slice_index)]
    assert kinds == [m.KIND_SINGLE, m.KIND_SINGLE]


# -----------------------------------------------------------------------------
# Timers
# -----------------------------------------------------------------------------
def test_hold_and_idle_expiry():
    cfg = m.Config(hold=20, idle=0)
    context = m.Context(0, 0, 0, 0, 100, 1, 5, 5, 5, ())
    assert m.hold_expiry(context, cfg, 5) == 25
    assert m.hold_expiry(context, cfg, 30) == 30
    cfg = m.Config(hold=0, idle=4, idle_shift=3)
    assert m.idle_expiry(0, cfg, 4, 7) == 32
    assert m.idle_expiry(1, cfg, 4, 9) == 40
    # largest honoured IDLE at six ways is 7 ticks
    cfg = m.Config(hold=0, idle=63, idle_shift=0)
    assert m.idle_expiry(0, cfg, 6, 0) == 7
    # wrap of the 16-bit count
    cfg = m.Config(hold=0, idle=4, idle_shift=3)
    stamp = (65530 >> 3) & 0x3F
    assert m.idle_expiry(stamp, cfg, 4, 65530) == (65530 // 8 + 4) * 8
    cfg = m.Config(hold=100, idle=4, idle_shift=3)
    earliest, latest = m.expiry_window(context, 0, cfg, 4, 50)
    assert earliest == 32 and latest == 82
    # an idle span that the sweep does not fit in leaves only the hold bound
    earliest, latest = m.expiry_window(context, 0, cfg, 4, 4000)
    assert earliest == 32 and latest == 105 + 4000


def test_timer_flush_in_model():
    port = 3007
    slice_index, _, _ = locate(port)
    packets = [seg(7, port, 0, 10), seg(20, port, 10, 10)]
    model = run(packets, end_us=1000)
    found = model.outputs[slice_index].desc
    assert [(desc.cause, desc.time_us) for desc in found] == [(m.CAUSE_TIMER, 48)]
    packets = [write_reg(0, m.REG_IDLE, 0), seg(7, port, 0, 10), seg(20, port, 10, 10)]
    model = run(packets, end_us=1000)
    found = model.outputs[slice_index].desc
    assert [(desc.cause, desc.time_us) for desc in found] == [(m.CAUSE_TIMER, 263)]
    assert model.windows[0][3:] == (263, 263 + m.sweep_bound_us(4))


def test_sweep_bound():
    assert m.sweep_bound_us(4) == 3962
    assert m.sweep_bound_us(4, loaded=False) <= 5


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------
def test_configuration_answers():
    packets = [
        m.config_packet(0, m.OP_WRITE_REG, 1, m.REG_SEGS, 0xFFFF),
        m.config_packet(0, m.OP_READ_REG, 2, m.REG_SEGS),
        m.config_packet(0, m.OP_READ_REG, 3, m.REG_HOLD),
        m.config_packet(0, m.OP_READ_REG, 4, 6),
        m.config_packet(0, 0, 5, 0),
        m.config_packet(0, 9, 6, 0),
        m.config_packet(0, m.OP_WRITE_QUEUE, 7, 1023, 0x0005_0003),
        m.config_packet(0, m.OP_READ_QUEUE, 8, 1023),
        m.config_packet(0, m.OP_READ_QUEUE, 9, 1024),
    ]
    model = run(packets)
    expected = [
        3 | 0 << 4 | 1 << 8 | 4 << 16,
        3 | 0 << 4 | 2 << 8 | 4 << 16 | 63 << 32,
        3 | 0 << 4 | 3 << 8 | 0 << 16 | 256 << 32,
        3 | 2 << 4 | 4 << 8 | 6 << 16,
        3 | 1 << 4 | 5 << 8,
        3 | 1 << 4 | 6 << 8,
        3 | 0 << 4 | 7 << 8 | 1023 << 16,
        3 | 0 << 4 | 8 << 8 | 1023 << 16 | (3 << 16 | 5 << 32) << 32,
        3 | 2 << 4 | 9 << 8 | 1024 << 16,
    ]
    assert model.answers == expected


# -----------------------------------------------------------------------------
# Interrupt moderation
# -----------------------------------------------------------------------------
def test_threshold_events_exact():
    packets = [m.config_packet(0, m.OP_WRITE_QUEUE, 0, 5, 3)]
    packets += [m.other_packet(10 + i, 80, queue=5, src_addr=i) for i in range(7)]
    model = run(packets, end_us=100)
    assert model.irq_events() == [(12, m.irq_value(5, 1, 0)), (15, m.irq_value(5, 1, 0))]
    assert model.completion_counts() == {5: 7}


def test_timer_events():
    packets = [m.config_packet(0, m.OP_WRITE_QUEUE, 0, 6, 10 << 16 | 4)]
    packets += [m.other_packet(100, 80, queue=6), m.other_packet(105, 80, queue=6, src_addr=9),
                m.other_packet(200, 80, queue=6)]
    model = run(packets, end_us=300)
    assert model.irq_events() == [(110, m.irq_value(6, 0, 1)), (210, m.irq_value(6, 0, 1))]


def test_queue_event_checker():
    completions = [10, 11, 12, 20, 21, 22]
    writes = [(0, 3)]
    good = [(12, True, False), (23, True, False)]
    assert m.check_queue_events(completions, good, writes, 100) == ""
    assert m.check_queue_events(completions, good[:1], writes, 100)
    assert m.check_queue_events(completions, [(11, True, False)], writes, 13)
    writes = [(0, 10 << 16)]
    assert m.check_queue_events([5, 6], [(15, False, True)], writes, 100) == ""
    assert m.check_queue_events([5, 6], [(14, False, True)], writes, 100)
    assert m.check_queue_events([5, 6], [(40, False, True)], writes, 100)
    assert m.check_queue_events([5, 6], [], writes, 100)


# -----------------------------------------------------------------------------
# Trace checker
# -----------------------------------------------------------------------------
def random_workload(seed, count=600, flows=24):
    generator = random.Random(seed)
    ports = [4000 + generator.randrange(20000) for _ in range(flows)]
    ports += ports_in_one_set(5, first=30000)
    state = {port: generator.randrange(1 << 32) for port in ports}
    packets = [m.config_packet(0, m.OP_WRITE_QUEUE, 1, 3, 5 | 20 << 16),
               m.config_packet(0, m.OP_WRITE_QUEUE, 2, 4, 0 | 30 << 16)]
    time_us = 1
    for _ in range(count):
        time_us += generator.choice([0, 0, 0, 1, 1, 2, 5, 40])
        roll = generator.random()
        if roll < 0.05:
            packets.append(m.other_packet(time_us, generator.randrange(60, 300),
                                          src_addr=generator.randrange(1 << 32),
                                          queue=generator.randrange(8)))
            continue
        if roll < 0.06:
            packets.append(m.config_packet(time_us, m.OP_READ_REG, 3,
                                           generator.randrange(7)))
            continue
        if roll < 0.065:
            packets.append(m.config_packet(time_us, m.OP_FLUSH_ALL, 4))
            continue
        port = generator.choice(ports)
        length = generator.choice([0, 1, 63, 64, 200, 700, 1460])
        flags = m.FLAG_ACK
        if generator.random() < 0.1:
            flags |= m.FLAG_PSH
        if generator.random() < 0.03:
            flags |= generator.choice([m.FLAG_FIN, m.FLAG_ECE, m.FLAG_CWR])
        seq = state[port]
        if generator.random() < 0.03:
            seq = (seq + 7) & m.MASK32
        state[port] = (seq + length) & m.MASK32
        packets.append(seg(time_us, port, seq, length, flags=flags,
                           queue=3 + (port & 1), window=generator.randrange(65536)))
    return packets, time_us + 5000


def test_model_trace_passes_checker():
    causes = set()
    for seed in range(3):
        packets, end_us = random_workload(seed)
        model = run(packets, end_us)
        trace = m.trace_from_model(model, end_us)
        assert m.check_trace(packets, trace) == [], seed
        made, covers = m.model_order(model)
        assert m.check_ordering(trace, made, covers) == []
        causes |= {desc.cause for output in model.outputs for desc in output.desc
                   if desc.kind == m.DESC_FLUSH}
    assert {m.CAUSE_PSH, m.CAUSE_MISMATCH, m.CAUSE_SINGLE, m.CAUSE_EVICT,
            m.CAUSE_TIMER, m.CAUSE_FLUSHALL} <= causes


def test_checker_accepts_late_timer_flushes():
    for seed in (0, 1):
        packets, end_us = random_workload(seed, count=400)
        for delay in (1, 30):
            model = m.RscModel(timer_delay_us=delay).run(packets, end_us)
            trace = m.trace_from_model(model, end_us)
            assert m.check_trace(packets, trace) == [], (seed, delay)
        late = m.trace_from_model(m.RscModel(timer_delay_us=30).run(packets, end_us), end_us)
        assert m.check_trace(packets, late, sweep_us=10)


def _timer_case(second_time):
    """Flow A expires at 32 us; flow B of the same slice arrives later."""
    first = 3008
    slice_index = locate(first)[0]
    second = next(port for port in range(5000, 9000)
                  if locate(port)[0] == slice_index and locate(port)[1] != locate(first)[1])
    packets = [seg(0, first, 0, 10), seg(second_time, second, 0, 10)]
    return packets, slice_index


def _move_first_timer_flush(trace, new_time, to_end):
    timer = next(d for d in trace.desc
                 if m.get_field(d.value, m.DESC_FIELDS, "cause") == m.CAUSE_TIMER
                 and m.get_field(d.value, m.DESC_FIELDS, "kind") == m.DESC_FLUSH)
    trace.desc.remove(timer)
    moved = dataclasses.replace(timer, time_us=new_time)
    if to_end:
        moved = dataclasses.replace(moved, valid_cycle=10**6, accept_cycle=10**6)
        trace.desc.append(moved)
    else:
        trace.desc.insert(0, moved)
    return trace


def test_timer_flush_window():
    packets, _ = _timer_case(100)
    model = run(packets, end_us=500)
    trace = m.trace_from_model(model, 500)
    assert m.check_trace(packets, trace) == []
    # a flush made after the later lookup is still inside the loaded bound
    late = _move_first_timer_flush(m.trace_from_model(model, 500), 101, True)
    assert m.check_trace(packets, late) == []
    # with the idle-slice bound of 10 us the same trace is late
    assert m.check_trace(packets, late, sweep_us=10)
    # a flush before expiry is wrong
    early = _move_first_timer_flush(m.trace_from_model(model, 500), 20, False)
    assert m.check_trace(packets, early)
    # a missing flush is found at the end
    missing = m.trace_from_model(model, 500)
    missing.desc = [d for d in missing.desc
                    if m.get_field(d.value, m.DESC_FIELDS, "cause") != m.CAUSE_TIMER]
    assert m.check_trace(packets, missing, sweep_us=10)


def test_timer_flush_against_an_append():
    port = 3009
    slice_index = locate(port)[0]
    packets = [seg(0, port, 0, 10), seg(33, port, 10, 10)]
    model = run(packets, end_us=600)
    assert [t.kind for t in txs(model, slice_index)] == [1, 1]
    trace = m.trace_from_model(model, 600)
    assert m.check_trace(packets, trace) == []
    # the scanner had not reached the set yet: the segment appends, and the
    # context is flushed later with both segments
    other = m.RscModel()
    other.cfg.idle = 0
    other.run(packets)
    other.cfg.idle = 4
    other._reschedule_all()
    other.advance(600)
    assert [t.kind for t in txs(other, slice_index)] == [1, 2]
    late = m.trace_from_model(other, 600)
    for desc in late.desc:
        desc.time_us = 70
    assert m.check_trace(packets, late) == []
    # the same flush before the appended segment's own idle expiry is early
    for desc in late.desc:
        desc.time_us = 60
    assert m.check_trace(packets, late)


def test_flush_all_sweep_interleaves():
    ports = ports_in_one_set(2)
    other = next(port for port in range(6000, 9000)
                 if locate(port)[0] == locate(ports[0])[0]
                 and locate(port)[1] != locate(ports[0])[1])
    packets = [write_reg(0, m.REG_IDLE, 0), seg(1, ports[0], 0, 10),
               seg(1, ports[1], 0, 10), m.config_packet(2, m.OP_FLUSH_ALL, 1),
               seg(3, other, 0, 10)]
    model = run(packets)
    trace = m.trace_from_model(model)
    assert m.check_trace(packets, trace) == []
    # the sweep reaches the second context only after the next lookup
    flushes = [d for d in trace.desc if m.get_field(d.value, m.DESC_FIELDS, "cause") == m.CAUSE_FLUSHALL]
    trace.desc.remove(flushes[1])
    trace.desc.append(dataclasses.replace(flushes[1], valid_cycle=10**6, accept_cycle=10**6))
    assert m.check_trace(packets, trace) == []
    # a sweep that has not reached either context when the next lookup comes
    trace = m.trace_from_model(model)
    for flush in flushes:
        trace.desc.remove(next(d for d in trace.desc if d.value == flush.value))
        trace.desc.append(dataclasses.replace(flush, valid_cycle=10**6, accept_cycle=10**6))
    assert m.check_trace(packets, trace) == []
    # a flush-all flush without the command is wrong
    assert m.check_trace([p for p in packets if p.cls != m.CLASS_CONFIG or
                          m.config_request(p)["op"] != m.OP_FLUSH_ALL],
                         trace)


def test_checker_finds_wrong_outputs():
    packets, end_us = random_workload(7, count=200)
    model = run(packets, end_us)
    trace = m.trace_from_model(model, end_us)
    broken = m.trace_from_model(model, end_us)
    index = next(i for i, d in enumerate(broken.desc)
                 if m.get_field(d.value, m.DESC_FIELDS, "kind") == m.DESC_FLUSH)
    broken.desc[index] = dataclasses.replace(broken.desc[index],
                                             value=broken.desc[index].value ^ (1 << 32))
    assert m.check_trace(packets, broken)
    broken = m.trace_from_model(model, end_us)
    append = next(i for i, b in enumerate(broken.tx)
                  if m.get_field(b.user, m.TX_FIELDS, "kind") == m.KIND_APPEND)
    broken.tx[append] = dataclasses.replace(broken.tx[append], keep=broken.tx[append].keep >> 1)
    assert m.check_trace(packets, broken)
    assert m.check_trace(packets, trace) == []


def test_ordering_rules():
    ports = ports_in_one_set(5)
    slice_index = locate(ports[0])[0]
    packets = [seg(i, port, 0, 10) for i, port in enumerate(ports[:4])]
    packets.append(seg(5, ports[0], 10, 20))
    packets.append(seg(6, ports[4], 0, 10))
    packets.append(seg(7, ports[2], 10, 20, flags=m.FLAG_ACK | m.FLAG_PSH))
    model = run(packets)
    made, covers = m.model_order(model)
    trace = m.trace_from_model(model)
    assert m.check_ordering(trace, made, covers) == []
    # rule 2: the evicting lookup's open packet shown before its own flush
    evict = next(d for d in trace.desc
                 if m.get_field(d.value, m.DESC_FIELDS, "cause") == m.CAUSE_EVICT)
    last_open = [b for b in trace.tx if m.get_field(b.user, m.TX_FIELDS, "kind") == m.KIND_OPEN
                 and m.get_field(b.user, m.TX_FIELDS, "addr") == 0][-1]
    last_open.valid_cycle = evict.accept_cycle - 1
    assert any("rule 2" in text for text in m.check_ordering(trace, made, covers))
    # rule 1: the PSH flush shown before the append that it covers ended
    trace = m.trace_from_model(model)
    psh = next(d for d in trace.desc
               if m.get_field(d.value, m.DESC_FIELDS, "cause") == m.CAUSE_PSH)
    append = [b for b in trace.tx if m.get_field(b.user, m.TX_FIELDS, "kind") == m.KIND_APPEND][-1]
    psh.valid_cycle = append.accept_cycle
    assert any("rule 1" in text for text in m.check_ordering(trace, made, covers))
    assert made[slice_index][-4:] == [("desc", 0), ("tx", 5), ("tx", 6), ("desc", 1)]


# -----------------------------------------------------------------------------
# Command line and the collision case
# -----------------------------------------------------------------------------
def test_cli_hash():
    out = io.StringIO()
    with redirect_stdout(out):
        assert m.main(["hash", "10.0.0.1", "10.0.0.2", "1234", "80"]) == 0
    value = m.flow_hash(0x0A000001, 0x0A000002, 1234, 80)
    assert out.getvalue().split()[1] == f"0x{value:08x}"


def test_text_files(tmp_path=None):
    import tempfile
    folder = str(tmp_path) if tmp_path else tempfile.mkdtemp()
    packets, end_us = random_workload(3, count=80)
    stimulus = os.path.join(folder, "stimulus.txt")
    m.write_stimulus(packets, stimulus)
    assert m.read_stimulus(stimulus) == packets
    model = run(packets, end_us)
    trace = m.trace_from_model(model, end_us)
    trace.desc[-1].time_us = None
    path = os.path.join(folder, "trace.txt")
    m.write_trace(trace, path)
    assert m.read_trace(path) == trace
    out = io.StringIO()
    with redirect_stdout(out):
        assert m.main(["run", stimulus, path, "--end-us", str(end_us)]) == 0
        assert m.main(["check", stimulus, path]) == 0
    assert out.getvalue().strip().endswith("trace check passed")


def test_collision_case_file():
    if not os.path.exists(COLLISION):
        return
    flows = []
    with open(COLLISION) as handle:
        text = handle.read()
    assert "rsc_model.py collide" in text
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, src, dst, sport, dport, protocol, vf, value, slice_index, set_index, tag = line.split()
        src, dst = m._address(src), m._address(dst)
        computed = m.flow_hash(src, dst, int(sport), int(dport), int(protocol), int(vf))
        assert computed == int(value, 16)
        assert (m.hash_slice(computed), m.hash_set(computed), m.hash_tag(computed)) == (
            int(slice_index), int(set_index), int(tag, 16))
        flows.append((src, dst, int(sport), int(dport), int(protocol), int(vf), computed))
    assert len(flows) == 2 and flows[0][:6] != flows[1][:6]
    assert flows[0][6] & 0x3FFFFFF == flows[1][6] & 0x3FFFFFF


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------
if __name__ == "__main__":
    names = sorted(name for name in globals() if name.startswith("test_"))
    failed = 0
    for name in names:
        try:
            globals()[name]()
        except Exception as problem:  # report every failure, then exit
            failed += 1
            print(f"FAIL {name}: {problem!r}")
    print(f"{len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
