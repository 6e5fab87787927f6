"""Vectors for the decoder-core unit bench: channel words, masks and every path's result."""

import random
import sys

sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parents[2]))

from model.decoder import ListDecoder, derate_match
from model.polar import VALID_E, check_descriptor
from model.schedule import TIMING, decode_cycles
from model.vectors import noise, random_offset, random_valid, review_set, transmit

RTL_TIMING = dict(TIMING, K_STEP=2, K_STEP16=2, K_SREG=2, K_R0M=5, K_R0R=5, K_REPM=5,
                  K_REPR=5, K_R1=4, K_SPC=4, K_DSTART=1, K_DEND=2)


def mask_hex(mask):
    word = 0
    for i, bit in enumerate(mask):
        word |= bit << i
    return f"{word:0128x}"


def decode_lines(channel, mask):
    decoder = ListDecoder(mask, channel)
    decoder.run()
    lines = [f"{len(decoder.paths):x} {decode_cycles(mask, RTL_TIMING):x}"]
    for p in range(8):
        if p < len(decoder.paths):
            word = 0
            for k, bit in enumerate(decoder.paths[p].info):
                word |= bit << k
            lines.append(f"{decoder.metrics[p]:x} {word:041x}")
        else:
            lines.append("0 0")
    return lines


def candidates(count, seed, energies, kind):
    if kind == "review":
        return [(item.desc, item.llrs) for item in review_set()]
    rng = random.Random(seed)
    items = []
    for index in range(count):
        desc = random_valid(rng, index & 0xFF, energies)
        if kind == "noise":
            items.append((desc, noise(rng, desc.e)))
        else:
            items.append((desc, transmit(desc, rng, random_offset(rng))))
    return items


def main():
    count = int(sys.argv[1])
    seed = int(sys.argv[2])
    energies = VALID_E
    if len(sys.argv) > 3 and sys.argv[3] != "all":
        energies = tuple(int(e) for e in sys.argv[3].split(","))
    kind = sys.argv[4] if len(sys.argv) > 4 else "random"
    items = candidates(count, seed, energies, kind)
    out = [f"{len(items):x}"]
    for desc, llrs in items:
        code = check_descriptor(desc)
        channel = derate_match(llrs, code.n, code.e, code.mode)
        n = code.n
        out.append(f"{desc.log2n:x} {code.first.k:x} {code.second.k:x} {int(code.equal):x} "
                   f"{code.first_index:x} {desc.mode:x} {desc.e:x}")
        for j in range(64):
            word = 0
            if j < n // 8:
                for q in range(4):
                    word |= (channel[4 * j + q] & 0xFF) << (8 * q)
                    word |= (channel[n // 2 + 4 * j + q] & 0xFF) << (32 + 8 * q)
            out.append(f"{word:016x}")
        out.append(mask_hex(code.first.mask))
        out.append(mask_hex(code.second.mask))
        out.extend(decode_lines(channel, code.first.mask))
        out.extend(decode_lines(channel, code.second.mask))
    print("\n".join(out))


if __name__ == "__main__":
    main()
