"""Vectors of SPC forks whose next penalty passes 127 (tests/cases/large_penalty.*.hex).

`python3 tests/cases/large_penalty.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

Both candidates are sent near the capacity limit with full-scale LLRs, so the least and the
next magnitude of many SPC nodes add up to 128 or more. Neither passes its CRC, and each
payload comes from the path of least metric, which then depends on those penalties in
every survivor of the list. The seeds were found by a search over such draws.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.polar import check_descriptor  # noqa: E402
from model.vectors import Item, make_descriptor, transmit, verify_set, write_set  # noqa: E402

NAME = "large_penalty"
SEEDS = (93241, 97855)


def draw(tag, seed):
    rng = random.Random(seed)
    while True:
        e = rng.choice((432, 864))
        a1 = rng.randint(60, 140)
        a2 = rng.randint(12, 140)
        desc = make_descriptor(tag, rng.getrandbits(16), e, a1, a2)
        if not isinstance(check_descriptor(desc), str):
            break
    offset = rng.choice((-1.0, -0.5, 0.0, 0.5, 1.0))
    scale = rng.choice((32.0, 40.0, 60.0))
    return Item(desc, transmit(desc, rng, offset, scale=scale))


def main():
    items = [draw(tag, seed) for tag, seed in enumerate(SEEDS)]
    beats, results, _ = write_set(NAME, items)
    verify_set(NAME)
    for item in items:
        desc = item.desc
        print(f"{NAME}: tag {desc.tag}, E {desc.e}, A {desc.a1} and {desc.a2}")
    passed = sum(1 for r in results if r.crc_ok)
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results "
          f"({passed} crc ok)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
