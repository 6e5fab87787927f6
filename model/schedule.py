"""Pruned-tree program and exact cycle schedule of the decoder.

`program(mask)` lists the decoder's operations for one information mask; the decoder runs
that list and the RTL sequencer issues it in the same order. `checkpoint(first, second)`
places the checkpoint of a candidate with two sizes, where the first decode saves its list
state and the second decode resumes. `candidate_timing(desc)` gives the decode cycles and
result latencies of one descriptor. `python3 -m model.schedule` scans every valid
descriptor and rewrites doc/latency_table.rst.
"""

import pathlib
import sys
from functools import lru_cache
from typing import NamedTuple

from model.polar import (A_MAX, A_MIN, CRC_LENGTH, MODE_NAMES, VALID_E, Descriptor,
                         check_descriptor, code_log2n, information_mask, rate_matching_mode)

# cycle constants, set from the RTL pipeline
TIMING = {
    "K_STEP": 2,
    "K_STEP16": 2,
    "K_SREG": 2,
    "K_R0M": 5,
    "K_R0R": 5,
    "K_REPM": 5,
    "K_REPR": 5,
    "K_R1": 4,
    "K_SPC": 4,
    "K_DSTART": 1,
    "K_DEND": 2,
    "K_CRC": 85,
    "K_IN": 41,
    "K_OUT": 0,
    "K_ERROR": 2,
    "K_RESTART": 1,
    "K_RESTORE": 1,
}

PLAIN = 0
RATE0 = 1
RATE1 = 2
REPETITION_NODE = 3
SPC = 4
TYPE_NAMES = {PLAIN: "plain", RATE0: "rate0", RATE1: "rate1", REPETITION_NODE: "rep", SPC: "spc"}

CHECKPOINT_STAGE = 4
WORD_BITS = 64

RATE0_LIMIT = 128
REPETITION_LIMIT = 128
RATE1_LIMIT = 8
SPC_LIMIT = 8
LIST_SIZE = 8

F_STEP = "F"
G_STEP = "G"
COMBINE = "C"


class Operation(NamedTuple):
    kind: object
    stage: int
    position: int

    @property
    def size(self):
        return 1 << self.stage


def node_type(mask, position, size):
    bits = mask[position:position + size]
    information = sum(bits)
    if information == 0:
        return RATE0
    if information == size:
        return RATE1
    if information == 1 and bits[-1]:
        return REPETITION_NODE
    if size >= 4 and information == size - 1 and not bits[0]:
        return SPC
    return PLAIN


def is_special(kind, size, limits=None):
    rate0, repetition, rate1, spc = limits or (RATE0_LIMIT, REPETITION_LIMIT, RATE1_LIMIT, SPC_LIMIT)
    if size == 1:
        return True
    if kind == RATE0:
        return size <= rate0
    if kind == REPETITION_NODE:
        return size <= repetition
    if kind == RATE1:
        return size <= rate1
    if kind == SPC:
        return size <= spc
    return False


@lru_cache(maxsize=None)
def program(mask, limits=None):
    operations = []

    def walk(stage, position):
        size = 1 << stage
        kind = node_type(mask, position, size)
        if is_special(kind, size, limits):
            operations.append(Operation(kind, stage, position))
            return
        half = size // 2
        operations.append(Operation(F_STEP, stage, position))
        walk(stage - 1, position)
        operations.append(Operation(G_STEP, stage, position))
        walk(stage - 1, position + half)
        operations.append(Operation(COMBINE, stage, position))

    walk(len(mask).bit_length() - 1, 0)
    return tuple(operations)


def fork_count(operation):
    size = operation.size
    if operation.kind == REPETITION_NODE:
        return 1
    if operation.kind == RATE1:
        return min(LIST_SIZE - 1, size)
    if operation.kind == SPC:
        return min(LIST_SIZE, size) - 1
    return 0


def operation_cycles(operation, timing=TIMING):
    size = operation.size
    kind = operation.kind
    if kind in (F_STEP, G_STEP):
        if size >= 32:
            return size // 8 + timing["K_STEP"]
        if size == 16:
            return 2 + timing["K_STEP16"]
        return timing["K_SREG"]
    if kind == COMBINE:
        return 0
    if kind == RATE0:
        return timing["K_R0M"] if size >= 16 else timing["K_R0R"]
    if kind == REPETITION_NODE:
        return timing["K_REPM"] if size >= 16 else timing["K_REPR"]
    if kind == RATE1:
        assert size <= 8
        return timing["K_R1"] + 2 * min(7, size)
    if kind == SPC:
        assert 4 <= size <= 8
        return timing["K_SPC"] + 2 * (min(8, size) - 1)
    raise ValueError(kind)


def decode_cycles(mask, timing=TIMING):
    body = sum(operation_cycles(op, timing) for op in program(mask))
    return timing["K_DSTART"] + body + timing["K_DEND"]


class Checkpoint(NamedTuple):
    """Checkpoint node (stage, position d), its operation index in both programs, the list
    state there (alive paths, information bits before d) and the words saved per path."""
    stage: int
    position: int
    first_index: int
    second_index: int
    alive: int
    information: int
    sum_words: int
    information_words: int

    @property
    def stall(self):
        return (self.sum_words + self.information_words) * self.alive

    def restore(self, timing=TIMING):
        if self.information_words == 0:
            return 0
        return self.information_words * self.alive + timing["K_RESTORE"]


def entry_index(operations, stage, position):
    for index, op in enumerate(operations):
        if op.stage == stage and op.position == position and op.kind != COMBINE:
            return index
    raise ValueError((stage, position))


def kept_slots(stage, position, log2n):
    """Partial-sum slots (by ancestor stage) that hold decoded bits needed after the resume:
    ancestors whose left child holds the node and starts before it. Every lower one is a part
    of the highest one."""
    return [s for s in range(stage + 1, log2n + 1)
            if not position >> (s - 1) & 1 and position & ((1 << (s - 1)) - 1)]


def sum_words(stage, position, log2n):
    slots = kept_slots(stage, position, log2n)
    if not slots:
        return 0
    kept = position & ((1 << (max(slots) - 1)) - 1)
    return -(-kept // WORD_BITS)


def restore_targets(stage, position, log2n, word):
    """Slot words (slot, word in slot) that saved word `word` of a path is written into at the
    resume. Slot 6 (32 bits) takes the low half of its word."""
    slots = kept_slots(stage, position, log2n)
    top = max(slots)
    start = (position & ~((1 << top) - 1)) + WORD_BITS * word
    return [(s, (start & ((1 << (s - 1)) - 1)) // WORD_BITS) for s in slots
            if start >> s == position >> s]


@lru_cache(maxsize=None)
def checkpoint(first_mask, second_mask):
    first = program(first_mask)
    second = program(second_mask)
    index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
    node = first[index]
    assert node.kind != COMBINE and second[index].kind != COMBINE
    assert (node.stage, node.position) == (second[index].stage, second[index].position)
    # below 16 the node's LLRs are in path-unit registers, so its ancestor of 16 is kept
    stage = max(node.stage, CHECKPOINT_STAGE)
    position = node.position & ~((1 << stage) - 1)
    first_index = entry_index(first, stage, position)
    second_index = entry_index(second, stage, position)
    assert first[:first_index] == second[:second_index]
    assert stage < len(first_mask).bit_length() - 1
    forks = sum(fork_count(op) for op in first[:first_index])
    information = sum(first_mask[:position])
    assert information == sum(second_mask[:position])
    return Checkpoint(
        stage=stage,
        position=position,
        first_index=first_index,
        second_index=second_index,
        alive=min(LIST_SIZE, 2 ** forks),
        information=information,
        sum_words=sum_words(stage, position, len(first_mask).bit_length() - 1),
        information_words=-(-information // WORD_BITS),
    )


def first_decode_cycles(first_mask, second_mask, timing=TIMING):
    return decode_cycles(first_mask, timing) + checkpoint(first_mask, second_mask).stall


def resumed_decode_cycles(first_mask, second_mask, timing=TIMING):
    point = checkpoint(first_mask, second_mask)
    body = sum(operation_cycles(op, timing) for op in program(second_mask)[point.second_index:])
    return timing["K_DSTART"] + point.restore(timing) + body + timing["K_DEND"]


class CandidateTiming(NamedTuple):
    latency_first: int
    latency_second: int
    decode_first: int
    decode_second: int


def error_timing(timing=TIMING):
    first = timing["K_IN"] + timing["K_ERROR"] + timing["K_OUT"]
    return CandidateTiming(first, first + 1, 0, 0)


def code_timing(code, timing=TIMING):
    if code.equal:
        decode_first = decode_cycles(code.first.mask, timing)
        latency_first = timing["K_IN"] + decode_first + timing["K_CRC"] + timing["K_OUT"]
        return CandidateTiming(latency_first, latency_first + 1, decode_first, 0)
    decode_first = first_decode_cycles(code.first.mask, code.second.mask, timing)
    latency_first = timing["K_IN"] + decode_first + timing["K_CRC"] + timing["K_OUT"]
    decode_second = resumed_decode_cycles(code.first.mask, code.second.mask, timing)
    latency_second = latency_first + timing["K_RESTART"] + decode_second + timing["K_CRC"]
    return CandidateTiming(latency_first, latency_second, decode_first, decode_second)


def candidate_timing(desc, timing=TIMING):
    code = check_descriptor(desc)
    if isinstance(code, str):
        return error_timing(timing)
    return code_timing(code, timing)


def tree_count(mask, limits=None):
    """Steps of parent size >= 16 with their n/8 cycles, all steps, forks and special nodes."""
    operations = program(mask, limits)
    steps = [op for op in operations if op.kind in (F_STEP, G_STEP)]
    wide = [op for op in steps if op.size >= 16]
    special = [op for op in operations if op.kind not in (F_STEP, G_STEP, COMBINE)]
    return {
        "wide_steps": len(wide),
        "wide_step_cycles": sum(op.size // 8 for op in wide),
        "steps": len(steps),
        "forks": sum(fork_count(op) for op in operations),
        "forks_plan": sum(plan_fork_count(op) for op in operations),
        "special_nodes": len(special),
    }


def plan_fork_count(operation):
    # forks as the architecture plan counts them: parity nodes on min(L, n)
    if operation.kind == SPC:
        return min(LIST_SIZE, operation.size)
    return fork_count(operation)


def size_modes():
    """(E, N, K, mode, mask) for every E and K with a mask, in E then K order."""
    for e in VALID_E:
        for a in range(A_MIN, A_MAX + 1):
            k = a + CRC_LENGTH
            n = 2 ** code_log2n(e, k)
            mode = rate_matching_mode(e, n, k)
            mask = information_mask(n, e, mode, k)
            if mask is not None:
                yield e, n, k, mode, mask


class Scan(NamedTuple):
    rows: list
    full_512: list
    worst_full_512: tuple
    worst_first: tuple
    worst_second: tuple
    worst_stall: tuple
    worst_latency_second: tuple
    worst_pair: tuple
    over_bound: int
    pairs: int
    descriptors: int


RESUME_BOUND = 660


def scan(timing=TIMING):
    masks = {}
    for e, n, k, mode, mask in size_modes():
        masks[(e, k)] = (n, mode, mask)

    groups = {}
    resumed = {}
    worst_first = None
    worst_second = None
    worst_stall = None
    worst_latency_second = None
    worst_pair = None
    over_bound = 0
    pairs = 0
    count = 0
    for e in VALID_E:
        for a1 in range(A_MIN, A_MAX + 1):
            for a2 in range(A_MIN, A_MAX + 1):
                k1 = a1 + CRC_LENGTH
                k2 = a2 + CRC_LENGTH
                if (e, k1) not in masks or (e, k2) not in masks:
                    continue
                n, mode, first_mask = masks[(e, max(k1, k2))]
                if masks[(e, min(k1, k2))][:2] != (n, mode):
                    continue
                second_mask = masks[(e, min(k1, k2))][2]
                count += 1
                if k1 == k2:
                    decode_first = decode_cycles(first_mask, timing)
                    decode_second = 0
                    stall = 0
                else:
                    key = (e, max(k1, k2), min(k1, k2))
                    if key not in resumed:
                        resumed[key] = (first_decode_cycles(first_mask, second_mask, timing),
                                        resumed_decode_cycles(first_mask, second_mask, timing),
                                        checkpoint(first_mask, second_mask).stall)
                    decode_first, decode_second, stall = resumed[key]
                    pairs += 1
                    over_bound += decode_second > RESUME_BOUND
                latency_first = timing["K_IN"] + decode_first + timing["K_CRC"] + timing["K_OUT"]
                if k1 == k2:
                    latency_second = latency_first + 1
                    pair = decode_first + timing["K_CRC"]
                else:
                    latency_second = (latency_first + timing["K_RESTART"] + decode_second
                                      + timing["K_CRC"])
                    pair = decode_first + decode_second + 2 * timing["K_CRC"]
                group = groups.setdefault((n, mode), {
                    "e": set(), "first_min": None, "first_max": 0, "latency_first": 0,
                    "latency_second": 0, "second_max": 0, "stall_max": 0, "pair_max": 0})
                group["e"].add(e)
                if group["first_min"] is None or decode_first < group["first_min"]:
                    group["first_min"] = decode_first
                group["first_max"] = max(group["first_max"], decode_first)
                group["latency_first"] = max(group["latency_first"], latency_first)
                group["latency_second"] = max(group["latency_second"], latency_second)
                group["second_max"] = max(group["second_max"], decode_second)
                group["stall_max"] = max(group["stall_max"], stall)
                group["pair_max"] = max(group["pair_max"], pair)
                if worst_first is None or decode_first > worst_first[0]:
                    worst_first = (decode_first, e, a1, a2)
                if worst_second is None or decode_second > worst_second[0]:
                    worst_second = (decode_second, e, a1, a2)
                if worst_stall is None or stall > worst_stall[0]:
                    worst_stall = (stall, e, a1, a2)
                if worst_latency_second is None or latency_second > worst_latency_second[0]:
                    worst_latency_second = (latency_second, e, a1, a2, latency_first)
                if worst_pair is None or pair > worst_pair[0]:
                    worst_pair = (pair, e, a1, a2)

    full_512 = [(e, masks[(e, 164)][1], decode_cycles(masks[(e, 164)][2], timing))
                for e in VALID_E if (e, 164) in masks and masks[(e, 164)][0] == 512]
    worst_full_512 = max((c, e) for e, _, c in full_512)
    rows = [(n, mode, groups[(n, mode)]) for n, mode in sorted(groups)]
    return Scan(rows, full_512, worst_full_512, worst_first, worst_second, worst_stall,
                worst_latency_second, worst_pair, over_bound, pairs, count)


def latency_table_text(result, timing=TIMING):
    lines = [
        ".. generated by model/schedule.py, do not edit",
        "",
        "Latency table",
        "=============",
        "",
        "The reference model computes the decode schedule of every valid descriptor from the",
        "cycle constants below. The first decode, at the larger size, runs from the root and",
        "stalls at the checkpoint to save the partial sums and information bits. The second",
        "decode resumes from the checkpoint. The latency of a result is counted from the edge",
        "that accepts the candidate's last beat to the edge at which ``res_valid`` rises, with",
        "the decoder idle and ``res_ready`` high. It depends on the descriptor alone. The",
        "second decode starts when the first result's CRC check ends. With equal sizes there",
        "is one decode, without a checkpoint, and the second result follows the first by one",
        "cycle. The decoder cycles of a candidate count both decodes and both CRC checks, the",
        "time for which the decoder is busy.",
        "",
        "Decode cycles and latency by code length and mode",
        "--------------------------------------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - N",
        "     - mode",
        "     - E",
        "     - first decode (cycles)",
        "     - checkpoint stall, worst (cycles)",
        "     - resumed decode, worst (cycles)",
        "     - first result latency, bound (cycles)",
        "     - second result latency, bound (cycles)",
        "     - decoder cycles per candidate, worst",
    ]
    for n, mode, group in result.rows:
        lines += [
            f"   * - {n}",
            f"     - {MODE_NAMES[mode]}",
            f"     - {', '.join(str(e) for e in sorted(group['e']))}",
            f"     - {group['first_min']} to {group['first_max']}",
            f"     - {group['stall_max']}",
            f"     - {group['second_max']}",
            f"     - {group['latency_first']}",
            f"     - {group['latency_second']}",
            f"     - {group['pair_max']}",
        ]
    lines += [
        "",
        "Full decode at N = 512 and K = 164",
        "----------------------------------",
        "",
        "Without a second size there is no checkpoint stall.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - E",
        "     - mode",
        "     - decode (cycles)",
        "     - first result latency (cycles)",
    ]
    for e, mode, cycles in result.full_512:
        latency = timing["K_IN"] + cycles + timing["K_CRC"] + timing["K_OUT"]
        lines += [f"   * - {e}", f"     - {MODE_NAMES[mode]}", f"     - {cycles}",
                  f"     - {latency}"]
    full, full_e = result.worst_full_512
    first, first_e, first_a1, first_a2 = result.worst_first
    second, second_e, second_a1, second_a2 = result.worst_second
    stall, stall_e, stall_a1, stall_a2 = result.worst_stall
    latency, latency_e, latency_a1, latency_a2, latency_first = result.worst_latency_second
    pair, pair_e, pair_a1, pair_a2 = result.worst_pair
    lines += [
        "",
        "Worst cases",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - descriptor",
        "     - cycles",
        "   * - full decode, N = 512, K = 164",
        f"     - E = {full_e}",
        f"     - {full}",
        "   * - first decode with its checkpoint stall",
        f"     - E = {first_e}, A1 = {first_a1}, A2 = {first_a2}",
        f"     - {first}",
        "   * - checkpoint stall",
        f"     - E = {stall_e}, A1 = {stall_a1}, A2 = {stall_a2}",
        f"     - {stall}",
        "   * - resumed decode",
        f"     - E = {second_e}, A1 = {second_a1}, A2 = {second_a2}",
        f"     - {second}",
        "   * - second result latency",
        f"     - E = {latency_e}, A1 = {latency_a1}, A2 = {latency_a2}",
        f"     - {latency} (first result {latency_first})",
        "   * - decoder cycles per candidate",
        f"     - E = {pair_e}, A1 = {pair_a1}, A2 = {pair_a2}",
        f"     - {pair}",
        "",
        f"The scan covers {result.descriptors} valid descriptors. Of the {result.pairs} with two",
        f"different sizes, {result.over_bound} resume in more than {RESUME_BOUND} cycles. An invalid",
        f"descriptor gives its two error results {error_timing(timing).latency_first} and "
        f"{error_timing(timing).latency_second} cycles after its last beat.",
        "",
        "Cycle constants",
        "---------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - constant",
        "     - cycles",
    ]
    for name, value in TIMING.items():
        lines += [f"   * - ``{name}``", f"     - {value}"]
    lines.append("")
    return "\n".join(lines)


def main():
    result = scan()
    root = pathlib.Path(__file__).resolve().parent.parent
    (root / "doc").mkdir(exist_ok=True)
    (root / "doc" / "latency_table.rst").write_text(latency_table_text(result))

    full, full_e = result.worst_full_512
    print(f"worst full decode N=512 K=164: {full} cycles at E={full_e}")
    print("worst first decode with stall: {} cycles at E={} A1={} A2={}".format(*result.worst_first))
    print("worst checkpoint stall: {} cycles at E={} A1={} A2={}".format(*result.worst_stall))
    print("worst resumed decode: {} cycles at E={} A1={} A2={}".format(*result.worst_second))
    print(f"resumed decodes over {RESUME_BOUND}: {result.over_bound} of {result.pairs}")
    print("worst second latency: {} cycles at E={} A1={} A2={} (first {})".format(
        *result.worst_latency_second))
    print("worst decoder cycles per candidate: {} at E={} A1={} A2={}".format(*result.worst_pair))
    for n, mode, group in result.rows:
        print(f"N={n} {MODE_NAMES[mode]}: first {group['first_min']}..{group['first_max']} "
              f"stall max {group['stall_max']} resumed max {group['second_max']} "
              f"latency {group['latency_first']}/{group['latency_second']} pair {group['pair_max']}")
    for e in (432, 864):
        desc = Descriptor(0, 0, e, 9, 140, 140, 0 if e == 432 else 2)
        code = check_descriptor(desc)
        print(f"pruned tree N=512 K=164 E={e}: {tree_count(code.first.mask)}")
        print(f"  with the plan's limits (rate-1, SPC up to 32): "
              f"{tree_count(code.first.mask, (128, 128, 32, 32))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
