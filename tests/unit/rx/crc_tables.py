#!/usr/bin/env python3
"""Print the CRC-32 tap tables of rtl/rxb_crc32.sv and check them against zlib."""

import random
import sys
import zlib

POLY = 0xEDB88320


def update(state, data, nbits):
    for i in range(nbits):
        feedback = (state ^ (data >> i)) & 1
        state >>= 1
        if feedback:
            state ^= POLY
    return state


def tables():
    state_taps = [0] * 32
    data_taps = [0] * 32
    for j in range(32):
        out = update(1 << j, 0, 128)
        for i in range(32):
            if out >> i & 1:
                state_taps[i] |= 1 << j
    for j in range(128):
        out = update(0, 1 << j, 128)
        for i in range(32):
            if out >> i & 1:
                data_taps[i] |= 1 << j
    return state_taps, data_taps


def residues():
    # Register after message and FCS, then k zero bytes
    residue = 0xDEBB20E3
    values = []
    for k in range(17):
        values.append(update(residue, 0, 8 * k))
    return values


def apply(state_taps, data_taps, state, data):
    out = 0
    for i in range(32):
        bit = bin(state & state_taps[i]).count("1") ^ bin(data & data_taps[i]).count("1")
        out |= (bit & 1) << i
    return out


def check(state_taps, data_taps, values):
    print("checking tables against zlib")
    rng = random.Random(1)
    for trial in range(200):
        length = rng.randint(1, 80)
        message = bytes(rng.randrange(256) for _ in range(length))
        fcs = (zlib.crc32(message) & 0xFFFFFFFF).to_bytes(4, "little")
        frame = message + fcs
        state = 0xFFFFFFFF
        for start in range(0, len(frame), 16):
            chunk = frame[start:start + 16]
            word = int.from_bytes(chunk + bytes(16 - len(chunk)), "little")
            state = apply(state_taps, data_taps, state, word)
        pad = (16 - len(frame) % 16) % 16
        if state != values[pad]:
            print(f"FAIL: trial {trial} length {length}")
            return False
    print("PASS: 200 frames")
    return True


def main():
    state_taps, data_taps = tables()
    values = residues()
    if "--check" in sys.argv:
        sys.exit(0 if check(state_taps, data_taps, values) else 1)
    for i in range(32):
        print(f"    32'h{state_taps[i]:08x},")
    for i in range(32):
        print(f"    128'h{data_taps[i]:032x},")
    for k in range(17):
        print(f"    32'h{values[k]:08x},")


if __name__ == "__main__":
    main()
