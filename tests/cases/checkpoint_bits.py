"""Candidates that keep two or three words of information bits at the checkpoint
(tests/cases/checkpoint_bits.*.hex).

`python3 tests/cases/checkpoint_bits.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

Each candidate is sent at its smaller size, so the second result is read from paths that the
resumed decode restored. Of the pairs of sizes with a checkpoint, 37 keep more than 64
information bits and one keeps more than 128, and none of them is in another set, so only
these candidates save and restore the second and third information words of a path. All
three have eight alive paths at the checkpoint:

- E = 216, A = 78 and 77: 81 bits kept before the node of 16 at 192.
- E = 216, A = 137 and 136: 137 bits kept before the node of 16 at 192.
- E = 864, A = 113 and 112: 105 bits kept before the node of 32 at 480.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.polar import check_descriptor  # noqa: E402
from model.schedule import checkpoint  # noqa: E402
from model.vectors import Item, make_descriptor, transmit, verify_set, write_set  # noqa: E402

NAME = "checkpoint_bits"

# (E, larger A, smaller A, bits kept, seed)
DRAWS = ((216, 78, 77, 81, 7801), (216, 137, 136, 137, 13701), (864, 113, 112, 105, 11301))


def main():
    items = []
    for tag, (e, a1, a2, kept, seed) in enumerate(DRAWS):
        rng = random.Random(seed)
        desc = make_descriptor(tag, rng.getrandbits(16), e, a1, a2)
        code = check_descriptor(desc)
        point = checkpoint(code.first.mask, code.second.mask)
        assert point.information == kept and point.alive == 8, (tag, point)
        items.append(Item(desc, transmit(desc, rng, 1.0, sent_index=1 - code.first_index)))
    beats, results, _ = write_set(NAME, items)
    verify_set(NAME)
    for item, (_, _, _, kept, _) in zip(items, DRAWS):
        desc = item.desc
        print(f"{NAME}: tag {desc.tag}, E {desc.e}, A {desc.a1} and {desc.a2}, {kept} bits kept")
    passed = sum(1 for r in results if r.crc_ok)
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results "
          f"({passed} crc ok)")
    for tag in range(len(items)):
        assert results[2 * tag + 1].crc_ok, f"tag {tag}: the smaller size fails its CRC"
    return 0


if __name__ == "__main__":
    sys.exit(main())
