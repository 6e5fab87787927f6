"""Where the cycles of a resumed decode go, and schedule variants that attack them.

`python -m model.resume_study [--jobs 2]` profiles the worst resumed decodes of the current
schedule cycle by cycle and scans every valid descriptor under each variant. The variants
change only this study's walk; model.schedule and the latency table keep their rules.
"""

import argparse
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

from model.polar import A_MAX, A_MIN, CRC_LENGTH, VALID_E
from model.schedule import (COMBINE, F_STEP, FOLD_LIMIT, G_STEP, RATE0, RATE1,
                            REPETITION_NODE, RESUME_BOUND, SPC, STEPS, TIMING, TYPE_NAMES,
                            Timeline, Walk, checkpoint, fork_count, information_bits, is_node,
                            program, size_modes, uses_accumulators)

FULL_BOUND = 1100
LATENCY_BOUND = 1300

BASE = {
    # a repetition node's fork carries its folded right sibling's first fork in its lookahead
    "lookahead": False,
    # a read may meet the write of its word at the same edge, with the word forwarded
    "write_forward": False,
    # a step whose child is split forms the child's left child in the same pass, so that the
    # child's F step issues no read
    "two_level": False,
    # cycles that the second level takes beyond a cycle, a sensitivity of the two-level pass
    "second_level_delay": 0,
    # register steps and folded right children take the clone's multiplexers in the clone
    # cycle
    "clone_forward": False,
    # the resumed walk starts this many cycles before the first result's CRC check ends
    "resume_lead": 0,
    # a second information-bit bank, so that the resumed decode's clones need not wait for
    # the CRC check
    "second_bank": False,
}


class StudyWalk(Walk):
    """The walk of model.schedule with the variant rules, and for every operation the term
    that set its time and the cycles it keeps the read port or the sorter busy."""

    def __init__(self, operations, log2n, timing, save_index, stall, restore, options):
        self.options = options
        self.reads = {}
        self.fork_cycles = {}
        self.reason = {}
        self.feed_kind = None
        self.feed_index = None
        self.reread = None
        self.absorbed = set()
        super().__init__(operations, log2n, timing, save_index, stall, restore)
        self.ready_words = {}
        if options["two_level"]:
            self.absorbed = two_level_steps(operations, self.merged, self.folded, save_index)

    def resume(self, restore):
        timing = self.timing
        start = timing["K_DSTART"]
        self.clones_from = start + restore
        first = self.operations[0]
        if not is_node(first):
            return
        if uses_accumulators(first):
            self.feed = start - timing["K_ACC"]
            self.feed_kind = "kept totals"
            return
        issues = 2 * (first.size // 8)
        t0 = self.issue_free
        while any(t0 + w + self.fg_offset in self.fg_busy for w in range(issues)):
            t0 += 1
        self.occupy(t0, issues)
        self.reread = list(range(t0, t0 + issues))
        self.feed = t0 + issues - 1 + self.fetch
        self.feed_kind = "region A reread"
        self.feed_index = 0

    def run(self):
        for index, operation in enumerate(self.operations):
            self.index = index
            if index == self.save_index and self.stall:
                self.checkpoint_save()
            if operation.kind == COMBINE:
                continue
            if index in self.folded:
                self.starts[index] = self.folded_step(index)
            elif index in self.absorbed:
                self.starts[index] = self.absorbed_step(index)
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

    @staticmethod
    def binding(terms):
        value = max(terms.values())
        return value, next(name for name, v in terms.items() if v == value)

    def memory_step(self, index):
        timing = self.timing
        step = self.operations[index]
        words = step.size // 8
        two_level = index + 1 in self.absorbed
        grandchild = self.operations[index + 2] if two_level else None
        terms = {
            "issue": self.issue_free,
            "select order": self.select_free - self.fetch,
            "unit busy": self.unit_free(self.stream_target(index)) - self.fetch,
        }
        if two_level and is_node(grandchild):
            terms["unit busy"] = (self.unit_free([grandchild]) - self.fetch - 3
                                  - self.options["second_level_delay"])
        if self.last_select is not None:
            terms["pointer"] = self.last_select
        if step.kind == G_STEP:
            terms["beta"] = self.beta_ready + timing["K_BETA"] - self.fetch
        low, why = self.binding(terms)
        # a two-level pass reads the two words of each child word in consecutive cycles
        half = words // 2
        order = [r // 2 + (half if r % 2 else 0) for r in range(words)] if two_level \
            else list(range(words))
        source = self.written.get(step.stage)
        ready = self.ready_words.get(step.stage)
        bypass = timing["K_WRITE"] - timing["K_READ"]
        after = bypass if self.options["write_forward"] else timing["K_WRITE"] + 1

        def clash(t0):
            for r, w in enumerate(order):
                t = t0 + r
                if t + self.fg_offset in self.fg_busy:
                    return "f/g busy"
                if source is not None:
                    for x in (source[0][w], source[1][w]):
                        if t != x + bypass and t < x + after:
                            return "write hazard"
                if ready is not None and t < ready[w]:
                    return "write hazard"
            return None

        t0 = low
        while (blocked := clash(t0)) is not None:
            why = blocked
            t0 += 1
        self.occupy(t0, words)
        self.reads[index] = list(range(t0, t0 + words))
        self.reason[index] = why
        selects = [t0 + r + self.fetch for r in range(words)]
        self.feed = selects[-1]
        self.feed_kind = "memory stream"
        self.feed_index = index
        if two_level:
            self.two_level_pass(step, selects[1::2], grandchild)
        elif step.size >= 32:
            self.write_stage(step.stage - 1, (selects[:half], selects[half:]))
        else:
            self.registers[step.stage - 1] = selects[-1] + 1
        if index in self.merged:
            self.hold = selects[-1] + 1
        return t0

    def write_stage(self, stage, selects):
        self.written[stage] = selects
        self.ready_words.pop(stage, None)

    def two_level_pass(self, step, pairs, grandchild):
        """Child words leave as whole words at the second select of their pair. The second
        level f takes the pair from the write register a cycle later, and its four outputs
        are written in the free write cycle after that, or go to the grandchild's unit or
        registers."""
        self.write_stage(step.stage - 1, (pairs, pairs))
        last = pairs[-1]
        delay = self.options["second_level_delay"]
        # a later second-level write waits for the next free write cycle, two cycles on
        late = delay + delay % 2
        if grandchild.size >= 16:
            spread = len(pairs) // 2
            self.written.pop(step.stage - 2, None)
            self.ready_words[step.stage - 2] = [max(pairs[w], pairs[w + spread]) + 3 + late
                                                for w in range(spread)]
        else:
            self.registers[step.stage - 2] = last + 2 + delay
        self.feed = last + 2 + delay
        # the first write of the next step would meet the last write of the second level
        self.issue_free += 1 + late
        self.select_free += 1 + late

    def absorbed_step(self, index):
        self.reason[index] = "absorbed"
        return None

    def clone_ready(self):
        # registers loaded at the clone are read in the next cycle, or in the clone cycle
        # itself through the clone's multiplexers
        return self.last_select + self.timing["K_CLONE"] + (0 if self.options["clone_forward"] else 1)

    def register_step(self, index):
        step = self.operations[index]
        terms = {"issue": self.issue_free, "registers": self.registers.get(step.stage, 0)}
        if self.last_select is not None:
            terms["clone"] = self.clone_ready()
        if step.kind == G_STEP:
            terms["beta"] = self.beta_ready - (1 if self.options["clone_forward"] else 0)
        t, why = self.binding(terms)
        while t in self.fg_busy:
            why = "f/g busy"
            t += 1
        self.fg_busy.add(t)
        self.issue_free = t + 1
        self.reads[index] = [t]
        self.reason[index] = why
        ready = t + self.timing["K_REG"]
        self.registers[step.stage - 1] = ready
        unit = self.unit_free(self.stream_target(index))
        self.feed = max(ready, unit)
        self.feed_kind = "register step" if ready >= unit else "unit busy"
        self.feed_index = index
        if index in self.merged:
            self.hold = ready
        return t

    def folded_step(self, index):
        step = self.operations[index]
        left = self.operations[index - 1]
        if step.size > FOLD_LIMIT:
            self.feed = self.starts[self.folded[index]] + (step.size // 8) - 1 + self.fetch
            self.feed_kind = "merged pass"
            self.feed_index = self.folded[index]
            self.reason[index] = "merged pass"
            return self.starts[self.folded[index]]
        right = self.operations[index + 1]
        unit = self.unit_free([right] if is_node(right) else [])
        if self.lookahead_pair(index - 1, index + 1):
            # both signs of the right child ranked from the pass, sign 1 a cycle behind
            self.registers[step.stage - 1] = max(self.hold, self.clone_ready())
            self.feed = max(self.hold, unit) + 1
            self.feed_kind = "lookahead" if self.hold >= unit else "unit busy"
            self.feed_index = index
            self.reason[index] = "lookahead"
            return self.registers[step.stage - 1]
        ready = self.hold
        why = "pass"
        if left.kind != RATE0 and self.clone_ready() > ready:
            ready = self.clone_ready()
            why = "clone"
        self.registers[step.stage - 1] = ready
        self.feed = max(ready, unit)
        self.feed_kind = "folded child" if ready >= unit else "unit busy"
        self.feed_index = index
        self.reason[index] = why
        return ready

    def lookahead_pair(self, left_index, right_index):
        if not self.options["lookahead"] or right_index >= len(self.operations):
            return False
        left = self.operations[left_index]
        right = self.operations[right_index]
        return (left.kind == REPETITION_NODE and is_node(right)
                and right.kind in (RATE1, SPC) and not uses_accumulators(right))

    def drain(self, node):
        return self.timing["K_ACC"] if uses_accumulators(node) else self.timing["K_SELECT"]

    def rate0(self, operation):
        timing = self.timing
        terms = {"stream": self.feed + timing["K_ACC"], "update busy": self.update_free}
        if self.last_select is not None:
            terms["clone"] = self.last_select + timing["K_CLONE"] + 1
        update, why = self.binding(terms)
        self.reason[self.index] = why if why != "stream" else self.feed_kind
        self.accumulators_taken = update
        self.update_free = update + timing["K_ZERO"]
        self.metrics_ready = update + timing["K_ZERO"]
        self.end = max(self.end, self.metrics_ready)
        return update

    def forking_node(self, index):
        timing = self.timing
        node = self.operations[index]
        terms = {
            self.feed_kind or "stream": self.feed + self.drain(node),
            "sorter busy": self.sorter_free,
            "rate-0 metrics": self.metrics_ready,
            "information bits": self.info_done - timing["K_FORK"],
            "restore": self.clones_from - timing["K_FORK"],
        }
        bits = information_bits(node)
        if self.feed_kind == "lookahead":
            # the repetition node's bit is written with this node's
            terms["information bits"] = self.info_done - 1 - timing["K_FORK"]
            bits += 1
        first, why = self.binding(terms)
        self.reason[index] = why
        count = fork_count(node)
        compares = tuple(first + timing["K_FORK"] * t for t in range(count))
        select = compares[-1] + timing["K_FORK"] - 1
        clone = select + timing["K_CLONE"]
        self.forks[index] = compares
        self.fork_cycles[index] = list(range(first, select + 1))
        self.last_select = select
        self.sorter_free = select + 1
        self.beta_ready = clone + 1
        self.info_done = clone + -(-bits // timing["INFO_WIDTH"])
        self.end = max(self.end, clone + 1, self.info_done)
        if uses_accumulators(node):
            self.accumulators_taken = first
        else:
            self.selection_done = compares[-1] - 1
        return first


def two_level_steps(operations, merged, folded, save_index=None):
    """F steps of a split child of 16 or more that follow the memory step of their parent and
    do not form both of their children at once. The parent's pass forms their child."""
    absorbed = set()
    for index in range(1, len(operations) - 1):
        parent = operations[index - 1]
        step = operations[index]
        if (step.kind == F_STEP and step.size >= 16 and parent.kind in STEPS
                and parent.stage == step.stage + 1 and index - 1 not in folded
                and index - 1 not in absorbed and index not in merged
                and save_index not in (index - 1, index, index + 1)):
            absorbed.add(index)
    return absorbed


def study_timeline(operations, log2n, options, timing=TIMING, save_index=None, stall=0,
                   restore=None):
    walk = StudyWalk(operations, log2n, timing, save_index, stall, restore, options)
    return walk, walk.run()


def gap_label(walk, index, compare):
    operation = walk.operations[index]
    why = walk.reason.get(index, "")
    if compare:
        name = TYPE_NAMES[operation.kind]
        if why in ("memory stream", "merged pass", "region A reread"):
            return f"stream to first compare ({why})"
        if why in ("register step", "folded child"):
            return f"registers to first compare ({why})"
        return f"first compare waits for {why}"
    if why in ("clone", "beta", "pointer"):
        return f"step waits for the clone ({'register' if operation.size < 16 else 'memory'})"
    return f"step: {why}"


def profile(walk, timeline):
    """Every cycle of a decode in one class: start, read, fork, read during a fork, or a gap
    named after the operation that ends it and the term that held that operation back."""
    owner = {}
    for index, cycles in walk.reads.items():
        for c in cycles:
            owner.setdefault(c, (index, False))
    for c in walk.reread or ():
        owner.setdefault(c, (0, False))
    fork_owner = {}
    for index, cycles in walk.fork_cycles.items():
        for c in cycles:
            fork_owner[c] = index
    classes = Counter()
    gaps = Counter()
    per_node = {}
    busy = sorted(set(owner) | set(fork_owner))
    start = walk.timing["K_DSTART"]
    position = 0
    for c in range(timeline.cycles):
        if c < start:
            classes["start"] += 1
        elif c in owner and c in fork_owner:
            classes["read during fork"] += 1
        elif c in owner:
            classes["read"] += 1
        elif c in fork_owner:
            classes["fork"] += 1
        else:
            while position < len(busy) and busy[position] < c:
                position += 1
            if position == len(busy):
                label = "end (clone, bits, update, K_DEND)"
                node = None
            else:
                b = busy[position]
                if b in owner:
                    node, _ = owner[b]
                    label = gap_label(walk, node, False)
                else:
                    node = fork_owner[b]
                    label = gap_label(walk, node, True)
            classes["gap"] += 1
            gaps[label] += 1
            if node is not None:
                per_node[node] = per_node.get(node, 0) + 1
    return classes, gaps, per_node


def listing(walk, timeline):
    """One line per operation: its cycles, and the gap cycles that wait for it."""
    _, _, per_node = profile(walk, timeline)
    lines = []
    for index, operation in enumerate(walk.operations):
        if operation.kind == COMBINE:
            continue
        kind = operation.kind if operation.kind in STEPS else TYPE_NAMES[operation.kind]
        start = timeline.starts[index]
        reads = walk.reads.get(index, [])
        forks = timeline.forks[index]
        text = f"{kind:>6} {operation.size:4} @{operation.position:<4} t={start if start is not None else '-':<4}"
        if reads:
            text += f" reads {reads[0]}..{reads[-1]}"
        if forks:
            text += f" forks {len(forks)} {forks[0]}..{forks[-1] + 1}"
        if index in per_node:
            text += f"  gap {per_node[index]} ({walk.reason.get(index)})"
        lines.append(text)
    return lines


RESUME_LEAD = TIMING["K_CRC"] - 35


def resumed_walk(first_mask, second_mask, options, timing=TIMING):
    """Walk and timeline of a resumed decode, its cycles counted from the cycle after the
    first result's crc_done as in model.schedule."""
    point = checkpoint(first_mask, second_mask)
    restore = point.restore(timing)
    lead = options["resume_lead"]
    if lead and not options["second_bank"]:
        restore += lead
    walk, result = study_timeline(program(second_mask)[point.second_index:],
                                  len(first_mask).bit_length() - 1, options, timing,
                                  restore=restore)
    return walk, result, result.cycles - lead


def first_cycles(first_mask, second_mask, options, timing=TIMING):
    point = checkpoint(first_mask, second_mask)
    return study_timeline(program(first_mask), len(first_mask).bit_length() - 1, options, timing,
                          save_index=point.first_index, stall=point.stall)[1].cycles


def full_cycles(mask, options, timing=TIMING):
    return study_timeline(program(mask), len(mask).bit_length() - 1, options, timing)[1].cycles


def masks_by_size():
    masks = {}
    for e, n, k, mode, mask in size_modes():
        masks[(e, k)] = (n, mode, mask)
    return masks


def size_pairs(masks):
    """(E, K1, K2, N, larger mask, smaller mask) of every valid pair with K1 > K2."""
    for e in VALID_E:
        for k1 in range(A_MIN + CRC_LENGTH, A_MAX + CRC_LENGTH + 1):
            for k2 in range(A_MIN + CRC_LENGTH, k1):
                if (e, k1) not in masks or (e, k2) not in masks:
                    continue
                n, mode, first = masks[(e, k1)]
                if masks[(e, k2)][:2] != (n, mode):
                    continue
                yield e, k1, k2, n, first, masks[(e, k2)][2]


def scan_variant(options, timing=TIMING):
    masks = masks_by_size()
    worst_resumed = (0,)
    over = 0
    over_512 = 0
    pairs_512 = 0
    worst_latency = (0,)
    for e, k1, k2, n, first, second in size_pairs(masks):
        _, _, resumed = resumed_walk(first, second, options, timing)
        worst_resumed = max(worst_resumed, (resumed, e, k2 - CRC_LENGTH, k1 - CRC_LENGTH))
        # both orders of the two sizes are descriptors
        over += 2 * (resumed > RESUME_BOUND)
        if n == 512:
            pairs_512 += 1
            over_512 += resumed > RESUME_BOUND
            latency = (timing["K_IN"] + first_cycles(first, second, options, timing)
                       + timing["K_CRC"] + timing["K_OUT"])
            worst_latency = max(worst_latency, (latency, e, k2 - CRC_LENGTH, k1 - CRC_LENGTH))
    for (e, k), (n, _, mask) in masks.items():
        if n == 512:
            latency = timing["K_IN"] + full_cycles(mask, options, timing) + timing["K_CRC"]
            worst_latency = max(worst_latency, (latency + timing["K_OUT"], e,
                                                k - CRC_LENGTH, k - CRC_LENGTH))
    worst_full = max((full_cycles(masks[(e, 164)][2], options, timing), e)
                     for e in VALID_E if (e, 164) in masks and masks[(e, 164)][0] == 512)
    return {
        "resumed": worst_resumed,
        "over_512": over_512,
        "pairs_512": pairs_512,
        "over": over,
        "full": worst_full,
        "latency": worst_latency,
    }


VARIANTS = {
    "current schedule": {},
    "repetition lookahead": {"lookahead": True},
    "write forward": {"write_forward": True},
    "clone forward": {"clone_forward": True},
    "two-level pass": {"two_level": True},
    "two-level pass, second level a cycle later": {"two_level": True, "second_level_delay": 1},
    "resume during the CRC check": {"resume_lead": RESUME_LEAD},
    "resume during the CRC check, second bit bank": {"resume_lead": RESUME_LEAD,
                                                     "second_bank": True},
    "two-level pass and lookahead": {"two_level": True, "lookahead": True},
    "two-level pass and lookahead, second level a cycle later": {
        "two_level": True, "lookahead": True, "second_level_delay": 1},
    "two-level pass, lookahead, write and clone forward": {
        "two_level": True, "lookahead": True, "write_forward": True, "clone_forward": True},
}


def replay_cycles(first_mask, second_mask, walk, result):
    """Cycle at which a resumed decode reaches the first node that the two sets treat
    differently, the most that a checkpoint on that node itself could save."""
    first = program(first_mask)
    second = program(second_mask)
    index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
    start = result.starts[index - checkpoint(first_mask, second_mask).second_index]
    return start or 0


def worst_profiles(options, count=None):
    """Cycle classes and gaps summed over the resumed decodes at N = 512 over the bound."""
    masks = masks_by_size()
    classes = Counter()
    gaps = Counter()
    over = 0
    worst = None
    replay = []
    for e, k1, k2, n, first, second in size_pairs(masks):
        if n != 512:
            continue
        walk, result, cycles = resumed_walk(first, second, options)
        if worst is None or cycles > worst[0]:
            worst = (cycles, e, k1, k2)
        if cycles > RESUME_BOUND:
            over += 1
            c, g, _ = profile(walk, result)
            classes.update(c)
            gaps.update(g)
            replay.append(replay_cycles(first, second, walk, result))
    return over, classes, gaps, worst, replay


def print_profile(options):
    over, classes, gaps, worst, replay = worst_profiles(options)
    cycles, e, k1, k2 = worst
    masks = masks_by_size()
    walk, result, _ = resumed_walk(masks[(e, k1)][2], masks[(e, k2)][2], options)
    point = checkpoint(masks[(e, k1)][2], masks[(e, k2)][2])
    worst_classes, worst_gaps, _ = profile(walk, result)
    print(f"worst resumed decode {cycles} at E={e} A1={k2 - CRC_LENGTH} A2={k1 - CRC_LENGTH}, "
          f"checkpoint ({point.stage}, {point.position})")
    print(f"{'cycles':52} {'worst':>6} {'mean of ' + str(over):>12}")
    for name in ("start", "read", "read during fork", "fork", "gap"):
        print(f"  {name:50} {worst_classes[name]:6} {classes[name] / max(over, 1):12.1f}")
    for name, _ in (worst_gaps + gaps).most_common():
        print(f"    {name:48} {worst_gaps[name]:6} {gaps[name] / max(over, 1):12.1f}")
    if replay:
        print(f"  cycles before the first differing node: mean {sum(replay) / len(replay):.1f}, "
              f"most {max(replay)}")
    for line in listing(walk, result):
        print("   ", line)


def check_against_schedule(options=BASE):
    """Pairs and sizes whose decode cycles differ from model.schedule's."""
    from model.schedule import decode_cycles, first_decode_cycles, resumed_decode_cycles
    masks = masks_by_size()
    differ = 0
    for _, _, _, _, first, second in size_pairs(masks):
        differ += resumed_walk(first, second, options)[2] != resumed_decode_cycles(first, second)
        differ += first_cycles(first, second, options) != first_decode_cycles(first, second)
    for n, _, mask in masks.values():
        differ += full_cycles(mask, options) != decode_cycles(mask)
    return differ


def main(argv=None):
    parser = argparse.ArgumentParser(prog="model.resume_study")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--profile", action="append", default=[],
                        help="variant whose worst resumed decodes are profiled")
    parser.add_argument("--check", metavar="VARIANT", nargs="?", const="current schedule",
                        help="compare a variant's cycles with model.schedule and stop")
    args = parser.parse_args(argv)
    if args.check:
        differ = check_against_schedule(dict(BASE, **VARIANTS[args.check]))
        print(f"{args.check}: {differ} decodes differ from model.schedule")
        return 1 if differ else 0
    for name in args.profile or ["current schedule"]:
        print(f"profile: {name}")
        print_profile(dict(BASE, **VARIANTS[name]))
        print()
    options = [dict(BASE, **VARIANTS[name]) for name in VARIANTS]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(scan_variant, options))
    print(f"bounds: resumed {RESUME_BOUND}, full {FULL_BOUND}, latency {LATENCY_BOUND}")
    print(f"{'variant':52} {'resumed':>8} {'over (512)':>11} {'over (all)':>11} "
          f"{'full':>5} {'latency':>8}")
    for name, result in zip(VARIANTS, results):
        resumed = result["resumed"]
        full = result["full"]
        latency = result["latency"]
        print(f"{name:52} {resumed[0]:8} {result['over_512']:5} of {result['pairs_512']} "
              f"{result['over']:6} {full[0]:5} {latency[0]:8}   "
              f"(resumed E={resumed[1]} A1={resumed[2]} A2={resumed[3]}; full E={full[1]}; "
              f"latency E={latency[1]} A1={latency[2]} A2={latency[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
