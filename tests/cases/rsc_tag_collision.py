#!/usr/bin/env python3
# ============================================================================
# rsc_tag_collision.py : find two flows with equal slice, set and tag
# ============================================================================
"""Prints two IPv4 TCP flow keys whose CRC-32C flow hashes agree in bits 25:0.

CRC-32C is affine over GF(2) for messages of one length, so the difference
of two hashes depends only on the difference of the keys. The script varies
the low source address and both ports, solves for a difference whose hash
difference is zero in the slice, set and tag bits, and checks the result.
"""


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def key_bytes(src, dst, sport, dport, protocol, vf):
    return (src.to_bytes(16, "little") + dst.to_bytes(16, "little")
            + sport.to_bytes(2, "little") + dport.to_bytes(2, "little")
            + bytes([protocol, vf]))


def key_hash(key):
    return crc32c(key_bytes(*key))


def main():
    assert crc32c(b"123456789") == 0xE3069283

    base = (0x0A000001, 0x0A000002, 40000, 80, 6, 3)
    base_hash = key_hash(base)
    mask = (1 << 26) - 1

    # free bits: source address [31:0], source port, destination port
    columns = []
    for bit in range(64):
        src, dst, sport, dport, protocol, vf = base
        if bit < 32:
            src ^= 1 << bit
        elif bit < 48:
            sport ^= 1 << (bit - 32)
        else:
            dport ^= 1 << (bit - 48)
        diff = key_hash((src, dst, sport, dport, protocol, vf)) ^ base_hash
        columns.append((diff & mask, 1 << bit))

    # elimination: combine columns until one has a zero hash difference
    pivots = {}
    found = None
    for value, combo in columns:
        while value:
            top = value.bit_length() - 1
            if top not in pivots:
                pivots[top] = (value, combo)
                break
            pivot_value, pivot_combo = pivots[top]
            value ^= pivot_value
            combo ^= pivot_combo
        if value == 0:
            found = combo
            break

    src, dst, sport, dport, protocol, vf = base
    src ^= found & 0xFFFFFFFF
    sport ^= (found >> 32) & 0xFFFF
    dport ^= (found >> 48) & 0xFFFF
    other = (src, dst, sport, dport, protocol, vf)
    other_hash = key_hash(other)
    assert (other_hash ^ base_hash) & mask == 0 and other != base

    for name, key, value in (("a", base, base_hash), ("b", other, other_hash)):
        print(f"flow {name} src {key[0]:08x} dst {key[1]:08x} sport {key[2]} "
              f"dport {key[3]} protocol {key[4]} vf {key[5]} hash {value:08x}")


if __name__ == "__main__":
    main()
