"""One candidate for the reading of STATUS during its decode (tests/cases/status_alone.*.hex).

`python3 tests/cases/status_alone.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

The candidate is sent at E = 1728 with A1 = 57 and A2 = 36, whose first decode is long enough
for a read of STATUS to complete inside it.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.vectors import Item, make_descriptor, transmit, verify_set, write_set  # noqa: E402

NAME = "status_alone"
SEED = 2325


def main():
    rng = random.Random(SEED)
    desc = make_descriptor(0, rng.getrandbits(16), 1728, 57, 36)
    items = [Item(desc, transmit(desc, rng, 2.0))]
    beats, results, timings = write_set(NAME, items)
    verify_set(NAME)
    timing = timings[0]
    print(f"{NAME}: E {desc.e}, A {desc.a1} and {desc.a2}, decodes {timing.decode_first} and "
          f"{timing.decode_second} cycles, {len(beats)} beats, {len(results)} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
