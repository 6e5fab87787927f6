"""Test vectors for the testbench (tests/cases/NAME.{beats,results,timing,count}.hex).

`python3 -m model.vectors [--out DIR]` rewrites every set from fixed seeds into DIR (default
tests/cases), then reads each set back, decodes it again and checks the files against the model.
"""

import argparse
import math
import pathlib
import random
import sys
from typing import NamedTuple

from model.decoder import decode_candidate
from model.encoder import LLR_SCALE, channel, encode, polar_codeword, rate_match
from model.polar import (A_MAX, A_MIN, CRC_LENGTH, VALID_E, Descriptor, beat_count,
                         check_descriptor, code_log2n, polar_transform, rate_matching_mode)
from model.schedule import candidate_timing, error_timing

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LLRS_PER_BEAT = 16


class Item(NamedTuple):
    """One entry of the beat stream: a candidate (llrs may be short when interrupted) or stray beats."""
    desc: Descriptor
    llrs: list
    interrupted: bool = False
    stray: int = 0


def working_snr(k, e, offset):
    # offset in dB from the real-AWGN capacity limit at rate K/E
    rate = k / e
    return 10 * math.log10((2 ** (2 * rate) - 1) / 2) + offset


def make_descriptor(tag, rnti, e, a1, a2):
    k = max(a1, a2) + CRC_LENGTH
    log2n = code_log2n(e, k)
    mode = rate_matching_mode(e, 2 ** log2n, k)
    return Descriptor(tag=tag, rnti=rnti, e=e, log2n=log2n, a1=a1, a2=a2, mode=mode)


def transmit(desc, rng, offset, scale=LLR_SCALE, sent_index=None, snr_db=None):
    """LLRs of a random payload sent at the first decode's size (or the size named)."""
    code = check_descriptor(desc)
    assert not isinstance(code, str), code
    size = code.first if sent_index is None else (code.first if sent_index == code.first_index
                                                  else code.second)
    payload = [rng.randint(0, 1) for _ in range(size.a)]
    bits = encode(payload, desc.rnti, code, size)
    if snr_db is None:
        snr_db = working_snr(size.k, code.e, offset)
    return channel(bits, snr_db, rng, scale)


def random_valid(rng, tag, energies=VALID_E):
    while True:
        e = rng.choice(energies)
        a1 = rng.randint(A_MIN, A_MAX)
        a2 = a1 if rng.random() < 0.15 else rng.randint(A_MIN, A_MAX)
        desc = make_descriptor(tag, rng.getrandbits(16), e, a1, a2)
        if not isinstance(check_descriptor(desc), str):
            return desc


def random_offset(rng):
    return rng.choice((3.0, 3.0, 2.0, 2.0, 1.0, -1.5))


def low_snr(tag, rng):
    # below capacity and with small LLRs, so that ties and LLRs one apart decide the surviving paths
    desc = random_valid(rng, tag, (108, 216))
    offset = rng.choice((-3.0, -2.0, -1.0, 0.0))
    scale = rng.choice((2.0, 3.0, 4.0, 8.0))
    return Item(desc, transmit(desc, rng, offset, scale=scale))


def workload_set():
    rng = random.Random(1001)
    items = []
    # the last two are the worst first decode and the worst resumed decode of the schedule scan
    fixed = [(432, 140, 139, 2.0), (864, 140, 100, 2.0), (432, 139, 140, 1.0), (864, 12, 140, 2.0),
             (864, 132, 140, 2.0), (432, 129, 131, 2.0)]
    for tag, (e, a1, a2, offset) in enumerate(fixed):
        desc = make_descriptor(tag, rng.getrandbits(16), e, a1, a2)
        items.append(Item(desc, transmit(desc, rng, offset)))
    for tag in range(len(fixed), 8):
        desc = random_valid(rng, tag, (432, 864, 1728))
        offset = -1.5 if tag == 6 else random_offset(rng)
        items.append(Item(desc, transmit(desc, rng, offset)))
    return items


def random_set():
    rng = random.Random(2002)
    items = []
    for tag in range(10):
        desc = random_valid(rng, tag)
        offset = -1.5 if tag in (3, 8) else random_offset(rng)
        sent = rng.randint(0, 1)
        items.append(Item(desc, transmit(desc, rng, offset, sent_index=sent)))
    return items


def review_set():
    rng = random.Random(3003)
    items = []

    # clones inside plain size-8 nodes
    desc = make_descriptor(0, 0x1A2B, 864, 140, 100)
    items.append(Item(desc, transmit(desc, rng, 1.5)))

    # checkpoint node of size 4
    desc = make_descriptor(1, 0x0F0F, 108, 45, 40)
    items.append(Item(desc, transmit(desc, rng, 1.5, sent_index=1)))

    desc = make_descriptor(2, 0xC001, 864, 44, 41)
    items.append(Item(desc, transmit(desc, rng, 1.0)))

    desc = make_descriptor(3, 0x7E57, 864, 140, 139)
    items.append(Item(desc, transmit(desc, rng, 1.0, sent_index=1)))

    # full-scale LLRs at AL16: repetition sums reach -128 before saturation
    desc = make_descriptor(4, 0xFFFF, 1728, 140, 60)
    items.append(Item(desc, transmit(desc, rng, 0.0, scale=40.0, snr_db=3.0)))

    # all LLRs at -32: the all-ones codeword, every other candidate saturates at 4095
    desc = make_descriptor(5, 0x8000, 1728, 140, 12)
    items.append(Item(desc, [-32] * 1728))

    # rate-0 node [256, 320) entered by eight paths, with its last frozen bit sent as 1
    desc = make_descriptor(6, 0x0001, 1728, 48, 30)
    code = check_descriptor(desc)
    payload = [rng.randint(0, 1) for _ in range(48)]
    d = polar_codeword(payload, desc.rnti, code, code.first)
    row = polar_transform([int(i == 319) for i in range(code.n)])
    bits = rate_match([x ^ r for x, r in zip(d, row)], code)
    items.append(Item(desc, channel(bits, 3.0, rng, 40.0)))

    desc = make_descriptor(7, 0x3C3C, 216, 50, 50)
    items.append(Item(desc, transmit(desc, rng, 2.0)))

    desc = make_descriptor(8, 0x5A5A, 432, 164 - CRC_LENGTH, 164 - CRC_LENGTH)
    items.append(Item(desc, transmit(desc, rng, 2.0)))

    # low SNR: the result comes from path 6's information bits, from an f on magnitudes one apart
    # in path 2, and from a clone into path 2 inside a plain node of 8
    for tag, seed in ((9, 9042), (10, 9004), (11, 9028)):
        items.append(low_snr(tag, random.Random(seed)))

    # low SNR: the result depends on the penalty that path 7's children take two forks ahead
    for tag, seed in ((12, 9120), (13, 9275)):
        items.append(low_snr(tag, random.Random(seed)))

    # a repetition node at the checkpoint with eight paths, after a checkpoint whose totals differ
    desc = make_descriptor(14, 0xC002, 864, 44, 41)
    items.append(Item(desc, transmit(desc, random.Random(14014), 1.0)))
    desc = make_descriptor(15, 0x5EED, 216, 24, 19)
    items.append(Item(desc, transmit(desc, random.Random(43), 1.0)))

    # the smaller set treats the checkpoint node as an SPC node, whose LLRs the resumed decode
    # reads again from region A: 16 positions with eight paths, 32 with eight and with one
    for tag, (a1, a2) in ((16, (49, 48)), (17, (75, 74)), (18, (84, 83))):
        desc = make_descriptor(tag, 0x2400 + tag, 108, a1, a2)
        items.append(Item(desc, transmit(desc, random.Random(tag), 1.0, sent_index=1)))

    # the checkpoint node is the right child of a parent whose left child is rate-0, so the
    # parent is not read once for both children: 128 positions, and 16 under a parent of 32
    for tag, (e, a1, a2) in ((19, (432, 19, 12)), (20, (108, 25, 24))):
        desc = make_descriptor(tag, 0x1900 + tag, e, a1, a2)
        items.append(Item(desc, transmit(desc, random.Random(tag), 1.0, sent_index=1)))

    # far below capacity, so that paths other than the first carry the result: right children
    # of 2 that a repetition node of 2 folds, and SPC and rate-1 nodes of 16 and 32
    groups = ((21, 14, [(108, 34, 32, o, s) for o in (-6.0, -5.0) for s in (2.0, 3.0)]
               + [(108, 47, 40, o, 3.0) for o in (-6.0, -4.0)]),
              (27, 13, [(864, 140, 120, o, s) for o in (-1.5, -0.5) for s in (3.0, 6.0)]),
              (31, 31, [(108, a1, a2, o, s) for a1, a2 in ((55, 28), (54, 40), (60, 52), (42, 30))
                        for o, s in ((-4.0, 2.0), (-3.0, 3.0), (-2.0, 4.0))]))
    for first_tag, seed, specs in groups:
        group_rng = random.Random(seed)
        for tag, (e, a1, a2, offset, scale) in enumerate(specs, first_tag):
            desc = make_descriptor(tag, group_rng.getrandbits(16), e, a1, a2)
            items.append(Item(desc, transmit(desc, group_rng, offset, scale=scale)))
    return items


def noise(rng, count):
    return [rng.randint(-32, 31) for _ in range(count)]


def invalid_set():
    rng = random.Random(4004)
    items = []

    def valid(tag, e, a1, a2):
        desc = make_descriptor(tag, rng.getrandbits(16), e, a1, a2)
        return Item(desc, transmit(desc, rng, 2.0))

    def invalid(tag, e, log2n, a1, a2, mode, **extra):
        desc = Descriptor(tag=tag, rnti=rng.getrandbits(16), e=e, log2n=log2n, a1=a1, a2=a2,
                          mode=mode)
        assert isinstance(check_descriptor(desc), str)
        return Item(desc, noise(rng, LLRS_PER_BEAT * beat_count(e)), **extra)

    items.append(Item(None, None, stray=2))
    items.append(invalid(0, 340, 9, 100, 90, 0))
    items.append(valid(1, 108, 20, 14))
    items.append(invalid(2, 432, 9, 11, 60, 0))
    items.append(invalid(3, 432, 9, 60, 141, 0))
    items.append(invalid(4, 432, 8, 60, 50, 0))
    items.append(invalid(5, 864, 9, 60, 50, 0))
    items.append(invalid(6, 108, 7, 140, 40, 1))
    items.append(invalid(7, 108, 7, 100, 40, 1))
    items.append(invalid(8, 108, 7, 20, 60, 0))
    items.append(invalid(9, 216, 8, 60, 50, 3))
    items.append(Item(None, None, stray=3))
    items.append(valid(10, 216, 30, 45))

    # interrupted after three beats by the next sop
    desc = make_descriptor(11, rng.getrandbits(16), 432, 100, 80)
    items.append(Item(desc, noise(rng, 3 * LLRS_PER_BEAT), interrupted=True))
    items.append(valid(12, 432, 100, 80))

    # interrupted where its last beat was due, next candidate invalid
    desc = make_descriptor(13, rng.getrandbits(16), 108, 40, 30)
    items.append(Item(desc, noise(rng, 6 * LLRS_PER_BEAT), interrupted=True))
    items.append(invalid(14, 1728, 9, 40, 30, 3))
    items.append(valid(15, 864, 60, 61))

    # beats follow the descriptor's own E, one beat for E = 0
    items.append(invalid(16, 500, 9, 60, 50, 0))
    items.append(invalid(17, 0, 9, 60, 50, 0))
    items.append(valid(18, 108, 22, 16))
    items.append(Item(None, None, stray=1))

    # one-beat candidates back to back: the third waits for the queue in a full input buffer
    for tag in range(19, 24):
        items.append(invalid(tag, 0, 9, 60, 50, 0))
    return items


def reset_set():
    rng = random.Random(5005)
    items = []
    for tag, e in enumerate((432, 216, 864, 108, 1728, 432)):
        desc = random_valid(rng, tag, (e,))
        items.append(Item(desc, transmit(desc, rng, 2.0)))
    return items


SETS = {
    "workload": workload_set,
    "random": random_set,
    "review": review_set,
    "invalid": invalid_set,
    "reset": reset_set,
}


def pack_llrs(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0x3F) << (6 * j)
    return word


def beats_of(item, rng):
    if item.stray:
        return [(0, 0, pack_llrs(noise(rng, LLRS_PER_BEAT))) for _ in range(item.stray)]
    beats = []
    count = -(-len(item.llrs) // LLRS_PER_BEAT)
    if not item.interrupted:
        assert count == beat_count(item.desc.e)
    for b in range(count):
        chunk = item.llrs[LLRS_PER_BEAT * b:LLRS_PER_BEAT * (b + 1)]
        desc = item.desc.pack() if b == 0 else 0
        beats.append((int(b == 0), desc, pack_llrs(chunk)))
    return beats


def expected(item):
    if item.interrupted:
        return decode_candidate(item.desc, None), error_timing()
    return decode_candidate(item.desc, item.llrs), candidate_timing(item.desc)


def write_set(name, items, directory=CASES):
    rng = random.Random(name)
    beats = []
    results = []
    timings = []
    for item in items:
        beats += beats_of(item, rng)
        if item.stray:
            continue
        item_results, timing = expected(item)
        results += item_results
        timings.append(timing)

    directory.mkdir(parents=True, exist_ok=True)
    lines = [f"{sop << 160 | desc << 96 | data:041x}" for sop, desc, data in beats]
    (directory / f"{name}.beats.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{result.pack():040x}" for result in results]
    (directory / f"{name}.results.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{t.latency_first:04x}{t.latency_second:04x}{t.decode_first:04x}{t.decode_second:04x}"
             for t in timings]
    (directory / f"{name}.timing.hex").write_text("\n".join(lines) + "\n")
    (directory / f"{name}.count.hex").write_text(f"{len(beats):08x}\n{len(results):08x}\n")
    return beats, results, timings


def read_lines(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    return [line for line in lines if line]


def read_candidates(name, directory=CASES):
    """Candidates of a beats file as the ingress frames them: (desc, llrs or None if interrupted)."""
    candidates = []
    current = None
    for line in read_lines(directory / f"{name}.beats.hex"):
        word = int(line, 16)
        sop = (word >> 160) & 1
        desc = Descriptor.unpack((word >> 96) & (2 ** 64 - 1))
        data = word & (2 ** 96 - 1)
        values = []
        for j in range(LLRS_PER_BEAT):
            value = (data >> (6 * j)) & 0x3F
            values.append(value - 64 if value & 0x20 else value)
        if sop:
            if current is not None:
                candidates.append((current[0], None))
            current = (desc, values, beat_count(desc.e) - 1)
        elif current is not None:
            current = (current[0], current[1] + values, current[2] - 1)
        else:
            continue
        if current[2] == 0:
            candidates.append((current[0], current[1][:current[0].e]))
            current = None
    assert current is None, "beat stream ends inside a candidate"
    return candidates


def verify_set(name, directory=CASES):
    """Decode the written beats again and compare with the written results and timing."""
    candidates = read_candidates(name, directory)
    results = []
    timings = []
    for desc, llrs in candidates:
        results += decode_candidate(desc, llrs)
        timings.append(error_timing() if llrs is None else candidate_timing(desc))
    result_lines = read_lines(directory / f"{name}.results.hex")
    timing_lines = read_lines(directory / f"{name}.timing.hex")
    count_lines = read_lines(directory / f"{name}.count.hex")
    assert result_lines == [f"{r.pack():040x}" for r in results], name
    assert timing_lines == [
        f"{t.latency_first:04x}{t.latency_second:04x}{t.decode_first:04x}{t.decode_second:04x}"
        for t in timings], name
    assert int(count_lines[0], 16) == len(read_lines(directory / f"{name}.beats.hex")), name
    assert int(count_lines[1], 16) == len(result_lines), name
    return candidates, results


def main(argv=None):
    parser = argparse.ArgumentParser(prog="model.vectors")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args(argv)
    for name, build in SETS.items():
        beats, results, timings = write_set(name, build(), args.out)
        candidates, _ = verify_set(name, args.out)
        passed = sum(1 for r in results if r.crc_ok and r.rnti_ok)
        errors = sum(1 for r in results if r.error)
        cycles = sum(t.latency_second for t in timings)
        print(f"{name}: {len(candidates)} candidates, {len(beats)} beats, {len(results)} results "
              f"({passed} crc and rnti ok, {errors} error), about {cycles} cycles idle-serial")
    return 0


if __name__ == "__main__":
    sys.exit(main())
