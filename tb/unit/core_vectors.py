"""Vectors for the decoder-core unit bench: channel words, masks, every path's result, and the
cycle and metrics of every fork and rate-0 update of the model's schedule."""

import random
import sys

sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parents[2]))

from model.decoder import ListDecoder, derate_match
from model.polar import A_MAX, A_MIN, VALID_E, check_descriptor
from model.schedule import checkpoint, kept_slots, program
from model.vectors import (make_descriptor, noise, random_offset, random_valid, review_set,
                           transmit)



def mask_hex(mask):
    word = 0
    for i, bit in enumerate(mask):
        word |= bit << i
    return f"{word:0128x}"


def metric_events(trace):
    """Forks (kind 0, compare cycle) and rate-0 updates (kind 1, update cycle) with the metrics
    of the paths after them."""
    events = []
    for event in trace:
        if event["event"] == "fork":
            metrics = [pm for _, _, pm in event["survivors"]]
            events.append((0, event["cycle"], metrics))
        elif event["event"] == "update":
            events.append((1, event["cycle"], list(event["metrics"])))
    lines = [f"{len(events):x}"]
    for kind, cycle, metrics in events:
        metrics = metrics + [0] * (8 - len(metrics))
        lines.append(f"{kind:x} {cycle:x} " + " ".join(f"{m:x}" for m in metrics))
    return lines


def decode_lines(decoder, cycles, trace):
    lines = [f"{len(decoder.paths):x} {cycles:x}"]
    for p in range(8):
        if p < len(decoder.paths):
            word = 0
            for k, bit in enumerate(decoder.paths[p].info):
                word |= bit << k
            lines.append(f"{decoder.metrics[p]:x} {word:041x}")
        else:
            lines.append("0 0")
    return lines + metric_events(trace)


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
            trace = []
            decoder = ListDecoder(code.first.mask, channel, trace)
            decoder.run()
            lines = decode_lines(decoder, decoder.cycle, trace)
            out.extend(lines + lines)
        else:
            first_mask, second_mask = code.first.mask, code.second.mask
            point = checkpoint(first_mask, second_mask)
            trace = []
            decoder = ListDecoder(first_mask, channel, trace)
            state = decoder.run(point=point)
            out.extend(decode_lines(decoder, decoder.cycle, trace))
            trace = []
            decoder = ListDecoder.resumed(second_mask, state, point, trace)
            out.extend(decode_lines(decoder, decoder.cycle, trace))
    print("\n".join(out))


if __name__ == "__main__":
    main()
