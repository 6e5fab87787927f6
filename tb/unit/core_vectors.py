"""Vectors for the decoder-core unit bench: channel words, masks and every path's result."""

import random
import sys

sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parents[2]))

from model.decoder import ListDecoder, derate_match
from model.polar import A_MAX, A_MIN, VALID_E, check_descriptor
from model.schedule import (TIMING, checkpoint, decode_cycles, first_decode_cycles, kept_slots,
                            program, resumed_decode_cycles)
from model.vectors import (make_descriptor, noise, random_offset, random_valid, review_set,
                           transmit)

RTL_TIMING = dict(TIMING, K_STEP=2, K_STEP16=2, K_SREG=2, K_R0M=5, K_R0R=5, K_REPM=5,
                  K_REPR=5, K_R1=4, K_SPC=4, K_DSTART=1, K_DEND=2, K_RESTORE=1)


def mask_hex(mask):
    word = 0
    for i, bit in enumerate(mask):
        word |= bit << i
    return f"{word:0128x}"


def decode_lines(decoder, cycles):
    lines = [f"{len(decoder.paths):x} {cycles:x}"]
    for p in range(8):
        if p < len(decoder.paths):
            word = 0
            for k, bit in enumerate(decoder.paths[p].info):
                word |= bit << k
            lines.append(f"{decoder.metrics[p]:x} {word:041x}")
        else:
            lines.append("0 0")
    return lines


def checkpoint_features(code):
    point = checkpoint(code.first.mask, code.second.mask)
    log2n = code.n.bit_length() - 1
    slots = kept_slots(point.stage, point.position, log2n)
    entered = program(code.second.mask)[point.second_index].kind
    return [("n", code.n, code.mode), ("stage", point.stage), ("alive", point.alive),
            ("sums", point.sum_words, point.alive), ("info", point.information_words),
            ("top", max(slots, default=0)), ("slots", tuple(slots)), ("entered", entered),
            ("child", point.stage == log2n - 1, point.position != 0)]


def checkpoint_set(rng):
    """Descriptors that together cover every kind of checkpoint."""
    seen = set()
    chosen = []
    for e in VALID_E:
        for a1 in range(A_MIN, A_MAX + 1):
            for a2 in range(A_MIN, a1):
                desc = make_descriptor(len(chosen) & 0xFF, rng.getrandbits(16), e, a1, a2)
                code = check_descriptor(desc)
                if isinstance(code, str):
                    continue
                features = set(checkpoint_features(code)) - seen
                if features:
                    seen |= features
                    chosen.append(desc)
    return chosen


def candidates(count, seed, energies, kind):
    if kind == "review":
        return [(item.desc, item.llrs) for item in review_set()]
    if kind == "checkpoint":
        rng = random.Random(seed)
        items = []
        for index, desc in enumerate(checkpoint_set(rng)):
            if index % 2:
                items.append((desc, noise(rng, desc.e)))
            else:
                items.append((desc, transmit(desc, rng, random_offset(rng),
                                             sent_index=rng.randint(0, 1))))
        return items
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
        if code.equal:
            decoder = ListDecoder(code.first.mask, channel)
            decoder.run()
            lines = decode_lines(decoder, decode_cycles(code.first.mask, RTL_TIMING))
            out.extend(lines + lines)
        else:
            first_mask, second_mask = code.first.mask, code.second.mask
            point = checkpoint(first_mask, second_mask)
            decoder = ListDecoder(first_mask, channel)
            state = decoder.run(point=point)
            out.extend(decode_lines(decoder, first_decode_cycles(first_mask, second_mask, RTL_TIMING)))
            decoder = ListDecoder.resumed(second_mask, state, point)
            out.extend(decode_lines(decoder, resumed_decode_cycles(first_mask, second_mask, RTL_TIMING)))
    print("\n".join(out))


if __name__ == "__main__":
    main()
