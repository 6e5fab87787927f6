"""Invalid descriptors with payload sizes above 140 (tests/cases/sizes_beyond_range.*.hex).

`python3 tests/cases/sizes_beyond_range.py` rewrites the set with the bit-exact model, then
reads it back and checks it against the model. Run it again whenever the model changes.

Every candidate is sent at E = 432, log2 N = 9 and puncturing, in 27 beats of noise, and gives
two error results. The sizes are A1 = 12 with A2 = 233, A2 from 232 to 255 with A1 = 60 and
140, A1 = 255 with A2 = 60, and a few more pairs of large sizes. From 232 up, A + 24 no longer
fits in eight bits.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.polar import Descriptor, beat_count, check_descriptor  # noqa: E402
from model.vectors import LLRS_PER_BEAT, Item, noise, verify_set, write_set  # noqa: E402

NAME = "sizes_beyond_range"
SEED = 2324
E = 432

SIZES = ([(12, 233)]
         + [(a1, a2) for a1 in (60, 140) for a2 in range(232, 256)]
         + [(255, 60), (255, 255), (233, 232), (141, 255), (0, 255)])


def main():
    rng = random.Random(SEED)
    items = []
    for tag, (a1, a2) in enumerate(SIZES):
        desc = Descriptor(tag=tag, rnti=rng.getrandbits(16), e=E, log2n=9, a1=a1, a2=a2, mode=0)
        assert check_descriptor(desc) == "A out of range"
        items.append(Item(desc, noise(rng, LLRS_PER_BEAT * beat_count(E))))
    beats, results, _ = write_set(NAME, items)
    verify_set(NAME)
    errors = sum(1 for r in results if r.error)
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results "
          f"({errors} error)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
