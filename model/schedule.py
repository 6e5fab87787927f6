"""Pruned-tree program and exact cycle schedule of the decoder.

`program(mask)` lists the decoder's operations for one information mask; the decoder runs
that list and the RTL sequencer issues it in the same order. `timeline(...)` places every
operation in the decoder's pipeline and gives the decode cycles. `checkpoint(first, second)`
places the checkpoint of a candidate with two sizes. `candidate_timing(desc)` gives the decode
cycles and result latencies of one descriptor. `python3 -m model.schedule [--out DIR]` scans
every valid descriptor and writes latency_table.rst (default doc/).
"""

import argparse
import pathlib
import sys
from functools import lru_cache
from typing import NamedTuple

from model.polar import (A_MAX, A_MIN, CRC_LENGTH, MODE_NAMES, VALID_E, Descriptor,
                         check_descriptor, code_log2n, information_mask, rate_matching_mode)

# pipeline latencies and cycle constants, set from the RTL
TIMING = {
    "K_READ": 1,
    "K_CROSS": 1,
    "K_FG": 1,
    "K_BETA": 1,
    "K_WRITE": 1,
    "K_REG": 1,
    "K_ACC": 2,
    "K_SELECT": 3,
    "K_ZERO": 3,
    "K_FORK": 2,
    "K_CLONE": 1,
    "INFO_WIDTH": 8,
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
RATE1_LIMIT = 32
SPC_LIMIT = 32
LIST_SIZE = 8

# largest parent whose right child is formed in both signs during the left child's forks
FOLD_LIMIT = 16

F_STEP = "F"
G_STEP = "G"
COMBINE = "C"
STEPS = (F_STEP, G_STEP)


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


def is_node(operation):
    return operation.kind not in STEPS and operation.kind != COMBINE


def fork_count(operation):
    size = operation.size
    if operation.kind == REPETITION_NODE:
        return 1
    if operation.kind == RATE1:
        return min(LIST_SIZE - 1, size)
    if operation.kind == SPC:
        return min(LIST_SIZE, size) - 1
    return 0


def information_bits(operation):
    if operation.kind == REPETITION_NODE:
        return 1
    if operation.kind == RATE1:
        return operation.size
    if operation.kind == SPC:
        return operation.size - 1
    return 0


def uses_accumulators(operation):
    # a rate-1 node of one bit is a repetition node of one bit, with the same penalties
    return operation.kind in (RATE0, REPETITION_NODE) or (operation.kind == RATE1
                                                         and operation.size == 1)


def merged_steps(operations, save_index=None):
    """F steps whose pass also forms the G step's outputs, mapped to that G step: parents whose
    left child is rate-0 (beta is zero), and parents up to FOLD_LIMIT whose left child is
    special (both signs, selected at the left child's last clone). Neither child may be the
    checkpoint node, whose LLRs and penalty totals are kept."""
    merged = {}
    for index in range(len(operations) - 3):
        step = operations[index]
        left = operations[index + 1]
        if step.kind != F_STEP or not is_node(left) or save_index in (index + 1, index + 3):
            continue
        right = operations[index + 3]
        if left.kind == RATE0:
            # a right child in the stage memory streams from the same pass as the left one
            if step.size > FOLD_LIMIT and is_node(right) and uses_accumulators(right):
                continue
            merged[index] = index + 2
        elif step.size <= FOLD_LIMIT:
            merged[index] = index + 2
    return merged


class Timeline(NamedTuple):
    """First issue, metric update or first compare of each operation (None for combines), the
    compare cycles of each node's forks, the first cycle of the checkpoint save and the decode
    cycles."""
    starts: tuple
    forks: tuple
    save: object
    cycles: int


class Walk:
    def __init__(self, operations, log2n, timing, save_index, stall, restore):
        self.operations = operations
        self.log2n = log2n
        self.timing = timing
        self.save_index = save_index
        self.stall = stall
        self.merged = merged_steps(operations, save_index)
        self.folded = {g: f for f, g in self.merged.items()}
        self.fg_offset = timing["K_READ"] + timing["K_CROSS"]
        self.fetch = self.fg_offset + timing["K_FG"]
        start = timing["K_DSTART"]
        self.issue_free = start
        self.select_free = 0
        self.fg_busy = set()
        self.written = {}
        self.registers = {}
        self.feed = None
        self.hold = None
        self.last_select = None
        self.beta_ready = 0
        self.sorter_free = start
        self.update_free = start
        self.metrics_ready = 0
        self.info_done = 0
        self.clones_from = start
        self.accumulators_taken = 0
        self.selection_done = 0
        self.end = start
        self.save = None
        self.starts = [None] * len(operations)
        self.forks = [()] * len(operations)
        if restore is not None:
            self.resume(restore)

    def resume(self, restore):
        # the information bits rotate back through row 0 while steps already run
        timing = self.timing
        start = timing["K_DSTART"]
        self.clones_from = start + restore
        first = self.operations[0]
        if not is_node(first):
            return
        if uses_accumulators(first):
            self.feed = start - timing["K_ACC"]
            return
        # rate-1 or SPC at the checkpoint node: its LLRs pass from region A through the f
        # units (other operand +127), low halves first, so that positions arrive in order
        issues = 2 * (first.size // 8)
        t0 = self.issue_free
        while any(t0 + w + self.fg_offset in self.fg_busy for w in range(issues)):
            t0 += 1
        self.occupy(t0, issues)
        self.feed = t0 + issues - 1 + self.fetch

    def occupy(self, t0, issues):
        for w in range(issues):
            self.fg_busy.add(t0 + w + self.fg_offset)
        self.issue_free = t0 + issues
        self.select_free = t0 + issues - 1 + self.fetch + 1

    def run(self):
        for index, operation in enumerate(self.operations):
            if index == self.save_index and self.stall:
                self.checkpoint_save()
            if operation.kind == COMBINE:
                continue
            if index in self.folded:
                self.starts[index] = self.folded_step(index)
            elif operation.kind in STEPS and operation.size >= 16:
                self.starts[index] = self.memory_step(index)
            elif operation.kind in STEPS:
                self.starts[index] = self.register_step(index)
            elif operation.kind == RATE0:
                self.starts[index] = self.rate0(operation)
            else:
                self.starts[index] = self.forking_node(index)
        return Timeline(tuple(self.starts), tuple(self.forks), self.save,
                        self.end + self.timing["K_DEND"])

    def checkpoint_save(self):
        # the save rotates rows of the partial sums, so every G step's beta has been taken
        begin = max(self.issue_free, self.select_free, self.metrics_ready)
        self.save = begin
        done = begin + self.stall
        self.issue_free = done
        self.sorter_free = max(self.sorter_free, done)
        self.update_free = max(self.update_free, done)

    def stream_target(self, index):
        """Nodes that take this step's outputs as they leave the select stage."""
        operations = self.operations
        step = operations[index]
        targets = []
        child = operations[index + 1]
        if is_node(child):
            targets.append(child)
        if index in self.merged and step.size > FOLD_LIMIT:
            right = operations[index + 3]
            if is_node(right):
                targets.append(right)
        if index + 1 == self.save_index:
            # the totals of the checkpoint node are kept whatever its type in the first set
            targets.append(Operation(RATE0, step.stage - 1, 0))
        return targets

    def unit_free(self, targets):
        """Earliest first select-stage cycle of a stream into these nodes' units: the new totals
        or list are written only after the previous node has read its own."""
        timing = self.timing
        free = 0
        for node in targets:
            if uses_accumulators(node):
                free = max(free, self.accumulators_taken - timing["K_ACC"] + 1)
            else:
                free = max(free, self.selection_done - timing["K_SELECT"] + 2)
        return free

    def memory_step(self, index):
        timing = self.timing
        step = self.operations[index]
        words = step.size // 8
        low = max(self.issue_free, self.select_free - self.fetch,
                  self.unit_free(self.stream_target(index)) - self.fetch)
        if self.last_select is not None:
            # the crossbar takes each new path's pointer through its parent index
            low = max(low, self.last_select)
        if step.kind == G_STEP:
            # beta is registered a cycle before the select stage
            low = max(low, self.beta_ready + timing["K_BETA"] - self.fetch)
        source = self.written.get(step.stage)
        bypass = timing["K_WRITE"] - timing["K_READ"]
        after = timing["K_WRITE"] + 1

        def allowed(t0):
            for w in range(words):
                t = t0 + w
                if t + self.fg_offset in self.fg_busy:
                    return False
                if source is not None:
                    for x in (source[0][w], source[1][w]):
                        if t != x + bypass and t < x + after:
                            return False
            return True

        t0 = low
        while not allowed(t0):
            t0 += 1
        self.occupy(t0, words)
        selects = [t0 + w + self.fetch for w in range(words)]
        self.feed = selects[-1]
        if step.size >= 32:
            self.written[step.stage - 1] = (selects[:words // 2], selects[words // 2:])
        else:
            self.registers[step.stage - 1] = selects[-1] + 1
        if index in self.merged:
            self.hold = selects[-1] + 1
        return t0

    def register_step(self, index):
        step = self.operations[index]
        t = max(self.issue_free, self.registers.get(step.stage, 0))
        if self.last_select is not None:
            t = max(t, self.last_select + self.timing["K_CLONE"] + 1)
        if step.kind == G_STEP:
            t = max(t, self.beta_ready)
        while t in self.fg_busy:
            t += 1
        self.fg_busy.add(t)
        self.issue_free = t + 1
        ready = t + self.timing["K_REG"]
        self.registers[step.stage - 1] = ready
        self.feed = max(ready, self.unit_free(self.stream_target(index)))
        if index in self.merged:
            self.hold = ready
        return t

    def folded_step(self, index):
        step = self.operations[index]
        left = self.operations[index - 1]
        if step.size > FOLD_LIMIT:
            # the right child is in the stage memory since the pass
            self.feed = self.starts[self.folded[index]] + (step.size // 8) - 1 + self.fetch
            return self.starts[self.folded[index]]
        ready = self.hold
        if left.kind != RATE0:
            ready = max(ready, self.last_select + self.timing["K_CLONE"] + 1)
        self.registers[step.stage - 1] = ready
        right = self.operations[index + 1]
        self.feed = max(ready, self.unit_free([right] if is_node(right) else []))
        return ready

    def rate0(self, operation):
        timing = self.timing
        update = max(self.feed + timing["K_ACC"], self.update_free)
        if self.last_select is not None:
            update = max(update, self.last_select + timing["K_CLONE"] + 1)
        self.accumulators_taken = update
        self.update_free = update + timing["K_ZERO"]
        self.metrics_ready = update + timing["K_ZERO"]
        self.end = max(self.end, self.metrics_ready)
        return update

    def forking_node(self, index):
        timing = self.timing
        node = self.operations[index]
        drain = timing["K_ACC"] if uses_accumulators(node) else timing["K_SELECT"]
        first = max(self.feed + drain, self.sorter_free, self.metrics_ready,
                    self.info_done - timing["K_FORK"], self.clones_from - timing["K_FORK"])
        count = fork_count(node)
        compares = tuple(first + timing["K_FORK"] * t for t in range(count))
        select = compares[-1] + timing["K_FORK"] - 1
        clone = select + timing["K_CLONE"]
        self.forks[index] = compares
        self.last_select = select
        self.sorter_free = select + 1
        self.beta_ready = clone + 1
        self.info_done = clone + -(-information_bits(node) // timing["INFO_WIDTH"])
        self.end = max(self.end, clone + 1, self.info_done)
        if uses_accumulators(node):
            self.accumulators_taken = first
        else:
            # the lookahead of the last fork reads the list in the cycle before its compare
            self.selection_done = compares[-1] - 1
        return first


def timeline(operations, log2n, timing=TIMING, save_index=None, stall=0, restore=None):
    """Schedule of a list of operations. save_index and stall place the first decode's
    checkpoint save, restore (cycles) makes it the resumed decode from the checkpoint node."""
    return Walk(operations, log2n, timing, save_index, stall, restore).run()


def decode_timeline(mask, timing=TIMING):
    return timeline(program(mask), len(mask).bit_length() - 1, timing)


def decode_cycles(mask, timing=TIMING):
    return decode_timeline(mask, timing).cycles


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


def first_timeline(first_mask, second_mask, timing=TIMING):
    point = checkpoint(first_mask, second_mask)
    return timeline(program(first_mask), len(first_mask).bit_length() - 1, timing,
                    save_index=point.first_index, stall=point.stall)


def resumed_timeline(first_mask, second_mask, timing=TIMING):
    point = checkpoint(first_mask, second_mask)
    return timeline(program(second_mask)[point.second_index:], len(first_mask).bit_length() - 1,
                    timing, restore=point.restore(timing))


def first_decode_cycles(first_mask, second_mask, timing=TIMING):
    return first_timeline(first_mask, second_mask, timing).cycles


def resumed_decode_cycles(first_mask, second_mask, timing=TIMING):
    return resumed_timeline(first_mask, second_mask, timing).cycles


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


def work_count(operations, timing=TIMING):
    """Issue cycles of the steps (one per word, one per register step, a merged pass once),
    forks, rate-0 nodes and the work floor: issue cycles plus K_FORK per fork."""
    merged = merged_steps(operations)
    folded = set(merged.values())
    issues = 0
    for index, op in enumerate(operations):
        if op.kind in STEPS and index not in folded:
            issues += op.size // 8 if op.size >= 16 else 1
    forks = sum(fork_count(op) for op in operations)
    return {
        "issue_cycles": issues,
        "forks": forks,
        "rate0_nodes": sum(1 for op in operations if op.kind == RATE0),
        "nodes": sum(1 for op in operations if is_node(op)),
        "floor": issues + timing["K_FORK"] * forks,
    }


def tree_count(mask, limits=None):
    """Steps of parent size >= 16 with their n/8 cycles, all steps, forks and special nodes."""
    operations = program(mask, limits)
    steps = [op for op in operations if op.kind in STEPS]
    wide = [op for op in steps if op.size >= 16]
    return {
        "wide_steps": len(wide),
        "wide_step_cycles": sum(op.size // 8 for op in wide),
        "steps": len(steps),
        "forks": sum(fork_count(op) for op in operations),
        "special_nodes": sum(1 for op in operations if is_node(op)),
    }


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
    resumed_512: list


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
    resumed_512 = []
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
                        if n == 512:
                            resumed_512.append((resumed[key][1],) + key)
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
                worst_latency_second, worst_pair, over_bound, pairs, count, sorted(resumed_512))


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
        "Resumed decodes at N = 512",
        "--------------------------",
        "",
        "Every pair of different sizes at N = 512 (each E and each K1 > K2 once), counted by",
        "the cycles of its resumed decode.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - resumed decode (cycles)",
        "     - pairs",
    ]
    for low, high, number in resumed_bins(result.resumed_512):
        lines += [f"   * - {low} to {high}", f"     - {number}"]
    lines += [
        "",
        "Cycle constants",
        "---------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - constant",
        "     - value",
    ]
    for name, value in timing.items():
        lines += [f"   * - ``{name}``", f"     - {value}"]
    lines.append("")
    return "\n".join(lines)


def resumed_bins(resumed, width=50):
    counts = {}
    for cycles, *_ in resumed:
        counts[cycles // width] = counts.get(cycles // width, 0) + 1
    return [(b * width, b * width + width - 1, counts[b]) for b in sorted(counts)]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="model.schedule")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "doc")
    args = parser.parse_args(argv)
    result = scan()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "latency_table.rst").write_text(latency_table_text(result))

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
    over = sum(1 for cycles, *_ in result.resumed_512 if cycles > RESUME_BOUND)
    print(f"resumed decodes at N=512: {len(result.resumed_512)} pairs (E, K1 > K2), "
          f"{over} over {RESUME_BOUND}")
    for low, high, number in resumed_bins(result.resumed_512):
        print(f"  {low}..{high}: {number}")
    for e in (432, 864):
        desc = Descriptor(0, 0, e, 9, 140, 140, 0 if e == 432 else 2)
        code = check_descriptor(desc)
        print(f"pruned tree N=512 K=164 E={e}: {tree_count(code.first.mask)} "
              f"{work_count(program(code.first.mask))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
