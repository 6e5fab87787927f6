"""Candidates whose first code half is erased (tests/cases/erased_half.*.hex).

`python3 tests/cases/erased_half.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

Every candidate is sent at E = 1728 with both sizes equal, K from 88 to 95, where the last
node is an SPC node of 32. The LLRs of the first half of the code are 0, so the list ends with
eight paths that differ only in erased bits and decode the second half in step, each in its
own path unit. The payload places the transmitted path at a chosen list index. In the second
half every position of the last node saturates at 127 except one, whose eight channel LLRs
are sent with the wrong sign and add up to -126 through the g steps. The parity of the node is
repaired at that position only, so the CRC passes only if that g output stays at -126. The
list index runs over 0 to 7 and the position over the four f/g lanes. The payload seeds were
found by a search over such draws.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.decoder import decode_size, derate_match  # noqa: E402
from model.encoder import polar_codeword  # noqa: E402
from model.polar import check_descriptor, subblock_index  # noqa: E402
from model.vectors import Item, make_descriptor, verify_set, write_set  # noqa: E402

NAME = "erased_half"
E = 1728

# (payload size, seed, position in the last node), list index 0 to 7 in order
DRAWS = ((64, 42, 12), (65, 15, 13), (66, 305, 30), (67, 762, 15),
         (68, 212, 8), (69, 889, 17), (70, 225, 22), (71, 465, 19))

# aligned channel LLRs of the chosen position: offset in the second half and value
WRONG = ((0, -16), (128, -16), (64, -16), (192, -15), (32, -16), (160, -16), (96, -16), (224, -15))
STRONG = 93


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


def draw(tag, a, seed, position):
    rng = random.Random(seed)
    desc = make_descriptor(tag, rng.getrandbits(16), E, a, a)
    payload = [rng.randint(0, 1) for _ in range(a)]
    code = check_descriptor(desc)
    x = polar_codeword(payload, desc.rnti, code, code.first)
    half = code.n // 2

    # the g step into the last node adds both halves of its parent with beta = 0
    last = code.n - 32
    assert x[last - 32 + position] == 0 and x[last + position] == 0

    magnitude = [STRONG] * half
    for offset, value in WRONG:
        magnitude[position + offset] = value
    d = [0] * half + [(1 - 2 * x[half + i]) * magnitude[i] for i in range(half)]
    return Item(desc, channel_llrs(d, code)), code


def main():
    items = []
    for tag, (a, seed, position) in enumerate(DRAWS):
        item, code = draw(tag, a, seed, position)
        channel = derate_match(item.llrs, code.n, code.e, code.mode)
        outcome = decode_size(channel, code.first, item.desc.rnti)
        assert outcome.crc_ok and outcome.path == tag, (tag, outcome.crc_ok, outcome.path)
        items.append(item)
    beats, results, _ = write_set(NAME, items)
    verify_set(NAME)
    for item, (a, seed, position) in zip(items, DRAWS):
        print(f"{NAME}: tag {item.desc.tag}, A {a}, transmitted path {item.desc.tag}, "
              f"position {position} on lane {position % 4}")
    passed = sum(1 for r in results if r.crc_ok)
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results "
          f"({passed} crc ok)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
