"""Valid candidates right behind error candidates (tests/cases/after_error.*.hex).

`python3 tests/cases/after_error.py` rewrites the set with the bit-exact model, then reads it
back and checks it against the model. Run it again whenever the model changes.

The set holds three pairs, each sent from an idle block with its beats back to back. The
first candidate of a pair gives error results, and the second is a valid candidate at
E = 108 with shortening (A1 = 65, A2 = 64), whose last beat is taken before those error
results leave. The error candidates are a one-beat descriptor of 0x33 (E = 0), a valid
descriptor of the same size interrupted by the next llr_sop beat after its own, and a
descriptor whose larger size does not fit the unfrozen positions (A1 = 100 at E = 108).
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.polar import Descriptor, beat_count, check_descriptor  # noqa: E402
from model.vectors import (LLRS_PER_BEAT, Item, make_descriptor, noise, transmit,  # noqa: E402
                           verify_set, write_set)

NAME = "after_error"
SEED = 2323


def valid(tag, rng):
    desc = make_descriptor(tag, rng.getrandbits(16), 108, 65, 64)
    assert (desc.log2n, desc.mode) == (7, 1)
    return Item(desc, transmit(desc, rng, 1.0))


def main():
    rng = random.Random(SEED)
    items = []

    invalid = Descriptor.unpack(0x33)
    assert check_descriptor(invalid) == "E is not a PDCCH length"
    items.append(Item(invalid, noise(rng, LLRS_PER_BEAT)))
    items.append(valid(1, rng))

    interrupted = make_descriptor(2, rng.getrandbits(16), 108, 65, 64)
    items.append(Item(interrupted, noise(rng, LLRS_PER_BEAT), interrupted=True))
    items.append(valid(3, rng))

    oversized = Descriptor(tag=4, rnti=rng.getrandbits(16), e=108, log2n=7, a1=100, a2=40, mode=1)
    assert check_descriptor(oversized) == "K beyond unfrozen positions"
    items.append(Item(oversized, noise(rng, LLRS_PER_BEAT * beat_count(108))))
    items.append(valid(5, rng))

    beats, results, timings = write_set(NAME, items)
    verify_set(NAME)
    for item, timing in zip(items, timings):
        desc = item.desc
        print(f"{NAME}: tag {desc.tag}, E {desc.e}, A {desc.a1} and {desc.a2}, "
              f"latency {timing.latency_first} and {timing.latency_second}"
              f"{', interrupted' if item.interrupted else ''}")
    print(f"{NAME}: {len(items)} candidates, {len(beats)} beats, {len(results)} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
