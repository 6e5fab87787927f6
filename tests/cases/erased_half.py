"""Candidates whose first code half is erased (tests/cases/erased_half.*.hex).

`python3 tests/cases/erased_half.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

Every candidate is sent at E = 1728 with both sizes equal. The channel LLRs of the first half of
the code are 0, so the paths that differ only in its information bits decode the second half in
step, each in its own path unit, and the payload places the transmitted path at a chosen list
index. Three groups follow.

In the first, K is 88 to 95, the first half holds eight or more information bits, and the last
node is an SPC node of 32. Every position of that node saturates at 127 except one, whose eight
channel LLRs are sent with the wrong sign and add up to -126 through the g steps. The parity is
repaired at that position only, so the CRC passes only if that g output stays at -126. The list
index runs over 0 to 7 and the position over the four f/g lanes.

In the second, K is 36 or 37, the first half holds one information bit, and the last node is an
SPC node of 16 entered by the transmitted path and its twin as paths 0 and 1. Its magnitudes are
47 at positions 0 to 4, 35, 40 and 41 at positions 8 to 10, and 60 elsewhere, and position 4 is
sent with the wrong sign. Position 4 is the fifth entry of the sorted list after the second word
and the eighth after the third, whose three smaller values move it back, so only the last fork
of the node, at the eighth entry, finds the transmitted codeword.

In the third, K is 45 or 46 and the first half holds two information bits, so four paths
decode the second half in step. The repetition node at 464 is sent against the transmitted path,
whose copies then enter the SPC node of 8 at 472 as paths 4 to 7, behind the four copies with the
other decision. That node has magnitude 4 at positions 0, 5 and 6, with position 5 sent with the
wrong sign, so both decisions of its first fork cost the same and the candidate index of each
decision, taken from the hard decision of position 5 in the list, decides which children survive
the second fork. The transmitted path enters as path 4, 5 or 6.

The payload seeds were found by a search over such draws.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.decoder import decode_size, derate_match  # noqa: E402
from model.encoder import attach_crc, interleave, polar_codeword  # noqa: E402
from model.polar import check_descriptor, subblock_index  # noqa: E402
from model.vectors import Item, make_descriptor, verify_set, write_set  # noqa: E402

NAME = "erased_half"
E = 1728
STRONG = 93

# first group: (payload size, seed, position in the last node), list index 0 to 7 in order
SATURATION_DRAWS = ((64, 42, 12), (65, 15, 13), (66, 305, 30), (67, 762, 15),
                    (68, 212, 8), (69, 889, 17), (70, 225, 22), (71, 465, 19))

# aligned channel LLRs of the chosen position: offset in the second half and value
WRONG = ((0, -16), (128, -16), (64, -16), (192, -15), (32, -16), (160, -16), (96, -16), (224, -15))

# second group: (payload size, seed, list index of the transmitted path)
LIST_DRAWS = ((12, 2, 0), (12, 1, 1), (13, 1, 0), (13, 4, 1))
LIST_MAGNITUDES = (47, 47, 47, 47, 47, 60, 60, 60, 35, 40, 41, 60, 60, 60, 60, 60)
LIST_WRONG = 4

# third group: (payload size, seed, index of the selected path)
TIE_DRAWS = ((21, 19, 0), (21, 5, 3), (21, 4, 6), (22, 4, 6))

# aligned LLRs of node [448, 480), two levels above the repetition and SPC nodes
TIE_NODE = (-4, 50, -4, -4, -4, -6, -4, -4, 6, 25, 8, 8, 8, 4, 6, 8,
            -4, 50, -4, -4, -4, -6, -4, -4, 6, 25, 8, 8, 8, 4, 6, 8)


def channel_llrs(d, code):
    # repetition undone by the decoder: each of the N values is split over its repeats
    index = subblock_index(code.n)
    llrs = [0] * code.e
    for j in range(code.n):
        rest = d[index[j]]
        for k in range(j, code.e, code.n):
            part = max(-31, min(31, rest))
            llrs[k] = part
            rest -= part
        assert rest == 0
    return llrs


def transmitted(tag, a, seed):
    rng = random.Random(seed)
    desc = make_descriptor(tag, rng.getrandbits(16), E, a, a)
    payload = [rng.randint(0, 1) for _ in range(a)]
    code = check_descriptor(desc)
    return desc, payload, code, polar_codeword(payload, desc.rnti, code, code.first)


def second_half(x, magnitude):
    half = len(x) // 2
    return [0] * half + [(1 - 2 * x[half + i]) * magnitude[i] for i in range(half)]


def saturation_item(tag, a, seed, position):
    desc, _, code, x = transmitted(tag, a, seed)

    # the g step into the last node adds both halves of its parent with beta = 0
    last = code.n - 32
    assert x[last - 32 + position] == 0 and x[last + position] == 0

    magnitude = [STRONG] * (code.n // 2)
    for offset, value in WRONG:
        magnitude[position + offset] = value
    return Item(desc, channel_llrs(second_half(x, magnitude), code)), code


def list_item(tag, a, seed, index):
    desc, payload, code, x = transmitted(tag, a, seed)

    # the erased information bit of the first half gives the list index
    bits = interleave(attach_crc(payload, desc.rnti))
    positions = [i for i in range(code.n) if code.first.mask[i]]
    assert [b for p, b in zip(positions, bits) if p < code.n // 2] == [index]

    # each position of the last node adds sixteen channel LLRs, spread evenly
    magnitude = [STRONG] * (code.n // 2)
    for k, value in enumerate(LIST_MAGNITUDES):
        value = -value if k == LIST_WRONG else value
        for m in range(16):
            part = abs(value) // 16 + (1 if m < abs(value) % 16 else 0)
            magnitude[k + 16 * m] = part if value > 0 else -part
    return Item(desc, channel_llrs(second_half(x, magnitude), code)), code


def tie_item(tag, a, seed):
    desc, _, code, x = transmitted(tag, a, seed)

    # node [448, 480) is the f output of node [448, 512), whose other half saturates, and each
    # value of node [448, 512) adds four channel LLRs
    magnitude = [STRONG] * (code.n // 2)
    for i, value in enumerate(TIE_NODE):
        for m in range(4):
            part = abs(value) // 4 + (1 if m < abs(value) % 4 else 0)
            magnitude[i + 64 * m] = part if value > 0 else -part
    return Item(desc, channel_llrs(second_half(x, magnitude), code)), code


def main():
    built = [saturation_item(tag, *draw) for tag, draw in enumerate(SATURATION_DRAWS)]
    first = len(built)
    built += [list_item(first + tag, *draw) for tag, draw in enumerate(LIST_DRAWS)]
    third = len(built)
    built += [tie_item(third + tag, a, seed) for tag, (a, seed, _) in enumerate(TIE_DRAWS)]
    for tag, (item, code) in enumerate(built):
        channel = derate_match(item.llrs, code.n, code.e, code.mode)
        outcome = decode_size(channel, code.first, item.desc.rnti)
        assert outcome.crc_ok, tag
        if tag < first:
            assert outcome.path == tag, (tag, outcome.path)
        elif tag >= third:
            assert outcome.path == TIE_DRAWS[tag - third][2], (tag, outcome.path)
    items = [item for item, _ in built]
    beats, results, _ = write_set(NAME, items)
    verify_set(NAME)
    for tag, (a, seed, position) in enumerate(SATURATION_DRAWS):
        print(f"{NAME}: tag {tag}, A {a}, transmitted path {tag}, position {position} "
              f"on lane {position % 4}")
    for tag, (a, seed, index) in enumerate(LIST_DRAWS, first):
        print(f"{NAME}: tag {tag}, A {a}, transmitted path {index}, SPC node of 16")
    for tag, (a, seed, index) in enumerate(TIE_DRAWS, third):
        print(f"{NAME}: tag {tag}, A {a}, selected path {index}, tie in the SPC node of 8")
    passed = sum(1 for r in results if r.crc_ok)
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results "
          f"({passed} crc ok)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
