"""Vectors for the front-end unit bench, with expected values from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.decoder import derate_match  # noqa: E402
from model.polar import (VALID_E, Descriptor, beat_count, check_descriptor,  # noqa: E402
                         code_log2n, rate_matching_mode)
from model.schedule import node_type  # noqa: E402

TYPE_SLOTS = 1024


def valid_descriptor(rng, tag):
    while True:
        e = 108 if rng.random() < 0.3 else rng.choice(VALID_E)
        a1 = rng.randint(12, 140)
        a2 = a1 if rng.random() < 0.15 else rng.randint(12, 140)
        log2n = code_log2n(e, a1 + 24)
        mode = rate_matching_mode(e, 2 ** log2n, a1 + 24)
        desc = Descriptor(tag, rng.getrandbits(16), e, log2n, a1, a2, mode)
        if not isinstance(check_descriptor(desc), str):
            return desc


def broken_descriptor(rng, tag):
    desc = valid_descriptor(rng, tag)
    kind = rng.randrange(6)
    if kind == 0:
        return desc._replace(e=rng.choice([0, 1, 17, 107, 340, 500, 1000, 2047]))
    if kind == 1:
        return desc._replace(a1=rng.choice([0, 11, 141, 255]))
    if kind == 2:
        return desc._replace(log2n=desc.log2n ^ rng.choice([1, 2, 8]))
    if kind == 3:
        return desc._replace(mode=3)
    if kind == 4:
        return desc._replace(mode=(desc.mode + 1) % 3)
    # K beyond the unfrozen positions or sizes differing in mode
    return desc._replace(e=108, log2n=7, a1=rng.choice([100, 130, 140]), a2=rng.choice([20, 60]),
                         mode=rng.randrange(2))


def llr_values(rng, count):
    style = rng.randrange(4)
    if style == 0:
        value = rng.choice([-32, 31])
        return [value] * count
    if style == 1:
        return [rng.choice([-32, 31, -31, 30]) for _ in range(count)]
    return [rng.randint(-32, 31) for _ in range(count)]


def pack_data(llrs):
    word = 0
    for j, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * j)
    return word


def types_of(mask, other, log2n):
    # bit 3: the two masks differ within a node of 16 or more
    types = [0] * TYPE_SLOTS
    for stage in range(log2n + 1):
        size = 1 << stage
        for position in range(0, 1 << log2n, size):
            differs = stage >= 4 and mask[position:position + size] != other[position:position + size]
            types[(512 >> stage) + (position >> stage)] = node_type(mask, position, size) | differs << 3
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=60)
    parser.add_argument("--isolated", action="store_true",
                        help="back-to-back beats, candidates far apart (worst input latency)")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    cands = []
    chans = []
    types = []
    drops = 0
    previous_interrupted = False
    for index in range(args.candidates):
        tag = index & 0xFF
        roll = rng.random()
        desc = broken_descriptor(rng, tag) if roll < 0.15 else valid_descriptor(rng, tag)
        total = beat_count(desc.e)
        interrupted = roll > 0.9 and index < args.candidates - 1 and total > 1
        llrs = llr_values(rng, 16 * total)
        sent = rng.randint(1, total - 1) if interrupted else total

        while not previous_interrupted and rng.random() < 0.1:
            lines.append((0, 1, rng.randrange(8), 0, 0, rng.getrandbits(96)))
            drops += 1

        for b in range(sent):
            gap = rng.choice([0, 0, 0, 1, 2, 5]) if rng.random() < 0.5 else 0
            if b == 0 and rng.random() < 0.5:
                gap = 0
            if rng.random() < 0.02:
                gap = rng.randint(20, 120)
            if args.isolated:
                gap = 250 if b == 0 else 0
            close = int(b == total - 1 or (b == 0 and previous_interrupted))
            word = desc.pack() if b == 0 else 0
            lines.append((close, 0, gap, int(b == 0), word, pack_data(llrs[16 * b:16 * b + 16])))
        previous_interrupted = interrupted

        code = check_descriptor(desc)
        error = interrupted or isinstance(code, str)
        if error:
            cands.append((1, 0, 0, 0, 0, 0, 0, 0, desc.tag, desc.rnti))
            chans.append([0] * 64)
            types.append([0] * (2 * TYPE_SLOTS))
            continue
        cands.append((0, int(code.equal), code.first_index, code.n.bit_length() - 1,
                      code.first.k, code.second.k, code.first.a, code.second.a,
                      desc.tag, desc.rnti))
        alpha = derate_match(llrs[:desc.e], code.n, code.e, code.mode)
        words = [0] * 64
        for j in range(code.n // 8):
            word = 0
            for q in range(4):
                word |= (alpha[4 * j + q] & 0xFF) << (8 * q)
                word |= (alpha[code.n // 2 + 4 * j + q] & 0xFF) << (32 + 8 * q)
            words[j] = word
        chans.append(words)
        log2n = code.n.bit_length() - 1
        types.append(types_of(code.first.mask, code.second.mask, log2n)
                     + types_of(code.second.mask, code.first.mask, log2n))

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "front.beats.hex"), "w") as out:
        for close, drop, gap, sop, word, data in lines:
            value = close << 171 | drop << 170 | gap << 162 | sop << 160 | word << 96 | data
            out.write(f"{value:044x}\n")
    with open(os.path.join(args.outdir, "front.cand.hex"), "w") as out:
        for error, equal, first_index, log2n, k1, k2, a1, a2, tag, rnti in cands:
            value = (error << 75 | equal << 74 | first_index << 73 | log2n << 68 | k1 << 60
                     | k2 << 52 | a1 << 44 | a2 << 36 | tag << 16 | rnti)
            out.write(f"{value:020x}\n")
    with open(os.path.join(args.outdir, "front.chan.hex"), "w") as out:
        for words in chans:
            for word in words:
                out.write(f"{word:016x}\n")
    with open(os.path.join(args.outdir, "front.types.hex"), "w") as out:
        for entry in types:
            for value in entry:
                out.write(f"{value:x}\n")
    with open(os.path.join(args.outdir, "front.count.hex"), "w") as out:
        out.write(f"{len(lines):08x}\n{len(cands):08x}\n{drops:08x}\n")


if __name__ == "__main__":
    main()
