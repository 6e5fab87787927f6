"""Bit-exact list decoder of Saurimo-PDEC.

    results = decode_candidate(desc, llrs)          # two Result tuples in output order
    results = decode_candidate(desc, llrs, trace)   # trace: a list that collects events

With two sizes the first decode keeps a copy of its list state at the checkpoint and the
second decode resumes from that copy, as the RTL does.

`python3 -m model.decoder SET INDEX [--llrs]` decodes candidate INDEX of
tests/cases/SET.beats.hex (or DIR/SET.beats.hex with --cases DIR) and prints its trace: every
operation with its start cycle in the decode, the checkpoint, every rate-0 metric update, every
fork with its compare cycle, candidate metrics (index 2p+u), ranks and survivors
(parent.u=metric), and the path selection. --llrs adds every path's node LLRs.
"""

import sys
from typing import NamedTuple

from model.polar import (PUNCTURING, REPETITION, SHORTENING, check_descriptor,
                         describe, expected_parity, interleaver_pattern, polar_transform,
                         subblock_index)
from model.schedule import (COMBINE, F_STEP, G_STEP, LIST_SIZE, RATE0, RATE1,
                            REPETITION_NODE, SPC, TYPE_NAMES, checkpoint, program, timeline)

LLR_LIMIT = 127
METRIC_LIMIT = 4095


class Result(NamedTuple):
    payload: tuple
    tag: int
    index: int
    crc_ok: int
    rnti_ok: int
    error: int

    def pack(self):
        word = 0
        for j, bit in enumerate(self.payload):
            word |= bit << (len(self.payload) - 1 - j)
        return (word
                | self.tag << 140
                | self.index << 148
                | self.crc_ok << 149
                | self.rnti_ok << 150
                | self.error << 151)


def sat(x):
    return max(-LLR_LIMIT, min(LLR_LIMIT, x))


def f_function(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_function(a, b, beta):
    return sat(b - a) if beta else sat(b + a)


def hard(x):
    return 1 if x < 0 else 0


def derate_match(llrs, n, e, mode):
    """Channel LLRs e_k to decoder input alpha_i = d_i (TS 38.212 5.4.1 undone)."""
    y = [0] * n
    if mode == REPETITION:
        for k, value in enumerate(llrs):
            if k < n:
                y[k] = value
            else:
                y[k % n] = sat(y[k % n] + value)
    elif mode == PUNCTURING:
        for k, value in enumerate(llrs):
            y[k + n - e] = value
    else:
        assert mode == SHORTENING
        for k in range(n):
            y[k] = llrs[k] if k < e else LLR_LIMIT
    index = subblock_index(n)
    d = [0] * n
    for j in range(n):
        d[index[j]] = y[j]
    return d


class Path:
    __slots__ = ("alpha", "beta", "left", "info")

    def __init__(self, stages):
        self.alpha = [None] * (stages + 1)
        self.beta = [None] * (stages + 1)
        self.left = [None] * (stages + 1)
        self.info = []

    def copy(self):
        other = Path.__new__(Path)
        other.alpha = [None if x is None else list(x) for x in self.alpha]
        other.beta = [None if x is None else list(x) for x in self.beta]
        other.left = [None if x is None else list(x) for x in self.left]
        other.info = list(self.info)
        return other


class ListDecoder:
    def __init__(self, mask, channel, trace=None):
        self.mask = mask
        self.stages = len(mask).bit_length() - 1
        root = Path(self.stages)
        root.alpha[self.stages] = list(channel)
        self.paths = [root]
        self.metrics = [0]
        self.trace = trace
        self.cycle = 0
        self.times = None
        self.index = 0
        self.fork_number = 0

    def rank(self, penalties):
        """Candidates of all paths, sorted by (metric, index); penalties[p] = {u: penalty}."""
        candidates = []
        for p, choices in enumerate(penalties):
            for u, penalty in sorted(choices.items()):
                candidates.append((min(METRIC_LIMIT, self.metrics[p] + penalty), 2 * p + u))
        candidates.sort()
        return candidates

    def select(self, candidates, operation, step):
        survivors = candidates[:LIST_SIZE]
        base = survivors[0][0]
        decisions = [(x >> 1, x & 1) for _, x in survivors]
        self.paths = [self.paths[p].copy() for p, _ in decisions]
        self.metrics = [c - base for c, _ in survivors]
        self.fork_number += 1
        if self.trace is not None:
            self.trace.append({
                "event": "fork",
                "cycle": self.times.forks[self.index][self.fork_number - 1],
                "node": (operation.stage, operation.position),
                "type": TYPE_NAMES[operation.kind],
                "step": step,
                "metrics": {x: c for c, x in candidates},
                "ranks": {x: r for r, (_, x) in enumerate(candidates)},
                "survivors": [(p, u, pm) for (p, u), pm in zip(decisions, self.metrics)],
            })
        return decisions

    def fork(self, penalties, operation, step):
        return self.select(self.rank([{0: p0, 1: p1} for p0, p1 in penalties]), operation, step)

    def state(self):
        return [path.copy() for path in self.paths], list(self.metrics)

    @classmethod
    def resumed(cls, mask, state, point, trace=None):
        """Second decode from the list state kept at the checkpoint."""
        decoder = cls.__new__(cls)
        decoder.mask = mask
        decoder.stages = len(mask).bit_length() - 1
        paths, metrics = state
        decoder.paths = [path.copy() for path in paths]
        decoder.metrics = list(metrics)
        decoder.trace = trace
        decoder.cycle = 0
        operations = program(mask)[point.second_index:]
        decoder.times = timeline(operations, decoder.stages, restore=point.restore())
        if trace is not None:
            trace.append({"event": "resume", "cycle": 0, "node": (point.stage, point.position),
                          "alive": point.alive, "restore": point.restore()})
        decoder.run(operations)
        return decoder

    def run(self, operations=None, point=None):
        """Runs the operations (default: the whole program). With a checkpoint, returns the
        list state on entry to the checkpoint node, where the decode stalls for the save."""
        if operations is None:
            operations = program(self.mask)
        if self.times is None:
            save_index = None if point is None else point.first_index
            stall = 0 if point is None else point.stall
            self.times = timeline(operations, self.stages, save_index=save_index, stall=stall)
        kept = None
        for index, operation in enumerate(operations):
            self.index = index
            self.fork_number = 0
            if point is not None and index == point.first_index:
                kept = self.state()
                if self.trace is not None:
                    save = self.times.save
                    self.trace.append({"event": "checkpoint",
                                       "cycle": self.times.starts[index] if save is None else save,
                                       "node": (point.stage, point.position),
                                       "alive": point.alive, "stall": point.stall})
            self.operation(operation)
        self.cycle = self.times.cycles
        return kept

    def operation(self, operation):
        if self.trace is None or operation.kind == COMBINE:
            self.execute(operation)
            return
        event = {"event": "op", "cycle": self.times.starts[self.index],
                 "kind": TYPE_NAMES.get(operation.kind, operation.kind),
                 "node": (operation.stage, operation.position),
                 "alive": len(self.paths)}
        self.trace.append(event)
        if operation.kind in (F_STEP, G_STEP):
            self.execute(operation)
            event["llrs"] = [list(path.alpha[operation.stage - 1]) for path in self.paths]
        else:
            event["llrs"] = [list(path.alpha[operation.stage]) for path in self.paths]
            self.execute(operation)

    def execute(self, operation):
        s = operation.stage
        half = operation.size // 2
        kind = operation.kind
        if kind == F_STEP:
            for path in self.paths:
                alpha = path.alpha[s]
                path.alpha[s - 1] = [f_function(alpha[k], alpha[k + half]) for k in range(half)]
        elif kind == G_STEP:
            for path in self.paths:
                alpha = path.alpha[s]
                left = path.beta[s - 1]
                path.left[s] = left
                path.alpha[s - 1] = [g_function(alpha[k], alpha[k + half], left[k])
                                     for k in range(half)]
        elif kind == COMBINE:
            for path in self.paths:
                left = path.left[s]
                right = path.beta[s - 1]
                path.beta[s] = [l ^ r for l, r in zip(left, right)] + right
        elif kind == RATE0:
            self.rate0(operation)
        elif kind == REPETITION_NODE:
            self.repetition(operation)
        elif kind == RATE1:
            self.rate1(operation)
        elif kind == SPC:
            self.spc(operation)
        else:
            raise ValueError(kind)

    def rate0(self, operation):
        # paths keep their numbers, and the metrics are normalised to the minimum
        s = operation.stage
        penalties = [sum(-a for a in path.alpha[s] if a < 0) for path in self.paths]
        candidates = [min(METRIC_LIMIT, pm + pen) for pm, pen in zip(self.metrics, penalties)]
        base = min(candidates)
        self.metrics = [c - base for c in candidates]
        for path in self.paths:
            path.beta[s] = [0] * operation.size
        if self.trace is not None:
            self.trace.append({"event": "update", "cycle": self.times.starts[self.index],
                               "node": (operation.stage, operation.position),
                               "penalties": penalties, "metrics": list(self.metrics)})

    def repetition(self, operation):
        s = operation.stage
        penalties = [(sum(-a for a in path.alpha[s] if a < 0), sum(a for a in path.alpha[s] if a > 0))
                     for path in self.paths]
        decisions = self.fork(penalties, operation, 0)
        for path, (_, u) in zip(self.paths, decisions):
            path.beta[s] = [u] * operation.size
            path.info.append(u)

    def reliability_order(self, alpha):
        return sorted(range(len(alpha)), key=lambda j: (abs(alpha[j]), j))

    def rate1(self, operation):
        s = operation.stage
        m = operation.size
        order = [self.reliability_order(path.alpha[s]) for path in self.paths]
        word = [[hard(a) for a in path.alpha[s]] for path in self.paths]
        for t in range(min(LIST_SIZE - 1, m)):
            penalties = []
            for p, path in enumerate(self.paths):
                position = order[p][t]
                cost = abs(path.alpha[s][position])
                penalties.append((0, cost) if word[p][position] == 0 else (cost, 0))
            decisions = self.fork(penalties, operation, t)
            order = [order[parent] for parent, _ in decisions]
            word = [list(word[parent]) for parent, _ in decisions]
            for p, (_, u) in enumerate(decisions):
                word[p][order[p][t]] = u
        for path, codeword in zip(self.paths, word):
            path.beta[s] = codeword
            path.info.extend(polar_transform(codeword))

    def spc(self, operation):
        s = operation.stage
        m = operation.size
        order = [self.reliability_order(path.alpha[s]) for path in self.paths]
        decided = [[hard(a) for a in path.alpha[s]] for path in self.paths]
        word = []
        initial = []
        for p, path in enumerate(self.paths):
            parity = 0
            for bit in decided[p]:
                parity ^= bit
            codeword = list(decided[p])
            least = order[p][0]
            if parity:
                codeword[least] ^= 1
            word.append(codeword)
            initial.append(parity * abs(path.alpha[s][least]))

        for t in range(1, min(LIST_SIZE, m)):
            penalties = []
            for p, path in enumerate(self.paths):
                least = order[p][0]
                position = order[p][t]
                keep = initial[p] if t == 1 else 0
                least_cost = abs(path.alpha[s][least])
                if word[p][least] == decided[p][least]:
                    flip = keep + abs(path.alpha[s][position]) + least_cost
                else:
                    flip = keep + abs(path.alpha[s][position]) - least_cost
                assert flip >= 0
                penalties.append((keep, flip) if word[p][position] == 0 else (flip, keep))
            decisions = self.fork(penalties, operation, t)
            order = [order[parent] for parent, _ in decisions]
            decided = [decided[parent] for parent, _ in decisions]
            initial = [initial[parent] for parent, _ in decisions]
            word = [list(word[parent]) for parent, _ in decisions]
            for p, (_, u) in enumerate(decisions):
                position = order[p][t]
                if word[p][position] != u:
                    word[p][position] = u
                    word[p][order[p][0]] ^= 1
        for path, codeword in zip(self.paths, word):
            path.beta[s] = codeword
            bits = polar_transform(codeword)
            assert bits[0] == 0
            path.info.extend(bits[1:])


class DecodeOutcome(NamedTuple):
    payload: tuple
    crc_ok: int
    rnti_ok: int
    path: int
    cycles: int


def decode_size(channel, size, rnti, trace=None):
    if trace is not None:
        trace.append({"event": "decode", "a": size.a, "k": size.k})
    decoder = ListDecoder(size.mask, channel, trace)
    decoder.run()
    return select_path(decoder, size, rnti, trace)


def select_path(decoder, size, rnti, trace=None):
    pattern = interleaver_pattern(size.k)
    best = None
    best_valid = None
    outcomes = []
    for p, path in enumerate(decoder.paths):
        assert len(path.info) == size.k
        c = [0] * size.k
        for k, bit in enumerate(path.info):
            c[pattern[k]] = bit
        payload = c[:size.a]
        parity = c[size.a:]
        expected = expected_parity(payload, rnti)
        crc_ok = int(parity == expected)
        rnti_ok = int(parity[8:] == expected[8:])
        outcomes.append((payload, crc_ok, rnti_ok))
        metric = decoder.metrics[p]
        if best is None or metric < decoder.metrics[best]:
            best = p
        if crc_ok and (best_valid is None or metric < decoder.metrics[best_valid]):
            best_valid = p
    chosen = best if best_valid is None else best_valid
    payload, crc_ok, rnti_ok = outcomes[chosen]
    if trace is not None:
        trace.append({"event": "select", "cycle": decoder.cycle,
                      "paths": [(p, decoder.metrics[p], o[1], o[2]) for p, o in enumerate(outcomes)],
                      "chosen": chosen})
    return DecodeOutcome(tuple(payload), crc_ok, rnti_ok, chosen, decoder.cycle)


def decode_resumed(channel, code, rnti, trace=None):
    """Both decodes of a candidate with two sizes, the second resumed from the checkpoint."""
    point = checkpoint(code.first.mask, code.second.mask)
    if trace is not None:
        trace.append({"event": "decode", "a": code.first.a, "k": code.first.k})
    decoder = ListDecoder(code.first.mask, channel, trace)
    state = decoder.run(point=point)
    first = select_path(decoder, code.first, rnti, trace)
    if trace is not None:
        trace.append({"event": "decode", "a": code.second.a, "k": code.second.k})
    decoder = ListDecoder.resumed(code.second.mask, state, point, trace)
    return first, select_path(decoder, code.second, rnti, trace)


def error_results(tag):
    return [Result((), tag, 0, 0, 0, 1), Result((), tag, 1, 0, 0, 1)]


def decode_candidate(desc, llrs, trace=None):
    """llrs is None for a candidate interrupted by the next sop beat."""
    code = "interrupted" if llrs is None else check_descriptor(desc)
    if isinstance(code, str):
        if trace is not None:
            trace.append({"event": "error", "reason": code})
        return error_results(desc.tag)
    assert len(llrs) == code.e
    channel = derate_match(llrs, code.n, code.e, code.mode)
    if code.equal:
        first = decode_size(channel, code.first, desc.rnti, trace)
        result = Result(first.payload, desc.tag, code.first_index, first.crc_ok, first.rnti_ok, 0)
        return [result, result._replace(index=1)]
    first, second = decode_resumed(channel, code, desc.rnti, trace)
    results = [Result(first.payload, desc.tag, code.first_index, first.crc_ok, first.rnti_ok, 0)]
    results.append(Result(second.payload, desc.tag, 1 - code.first_index,
                          second.crc_ok, second.rnti_ok, 0))
    return results


def format_trace(trace, llrs=False):
    """One line per operation, fork and selection; llrs adds each path's node LLRs
    (F and G steps: the child's, special nodes: the node's own)."""
    lines = []
    for event in trace:
        kind = event["event"]
        if kind == "op":
            stage, position = event["node"]
            lines.append(f"{event['cycle']:6d} {event['kind']:6s} size {1 << stage:3d} "
                         f"at {position:3d} alive {event['alive']}")
            if llrs:
                for p, values in enumerate(event["llrs"]):
                    lines.append(f"         path {p}: {' '.join(str(v) for v in values)}")
        elif kind == "fork":
            stage, position = event["node"]
            ordered = sorted(event["metrics"].items())
            metrics = " ".join(f"{x}:{c}/r{event['ranks'][x]}" for x, c in ordered)
            survivors = " ".join(f"{p}.{u}={pm}" for p, u, pm in event["survivors"])
            lines.append(f"{event['cycle']:6d}   fork {event['type']} t{event['step']} at {position} "
                         f"size {1 << stage}: {metrics} -> {survivors}")
        elif kind == "update":
            stage, position = event["node"]
            penalties = " ".join(str(x) for x in event["penalties"])
            metrics = " ".join(str(x) for x in event["metrics"])
            lines.append(f"{event['cycle']:6d}   update rate0 at {position} size {1 << stage}: "
                         f"penalties {penalties} -> metrics {metrics}")
        elif kind == "select":
            paths = " ".join(f"{p}:pm{pm}/crc{c}/rnti{r}" for p, pm, c, r in event["paths"])
            lines.append(f"{event['cycle']:6d} select {paths} -> path {event['chosen']}")
        elif kind in ("checkpoint", "resume"):
            stage, position = event["node"]
            stall = (f" stall {event['stall']}" if kind == "checkpoint"
                     else f" restore {event['restore']}")
            lines.append(f"{event['cycle']:6d} {kind} size {1 << stage} at {position} "
                         f"alive {event['alive']}{stall}")
        elif kind == "decode":
            lines.append(f"decode A {event['a']} K {event['k']}")
        else:
            lines.append(f"error: {event['reason']}")
    return "\n".join(lines)


def main(argv):
    import argparse
    import pathlib

    from model.vectors import CASES, read_candidates
    parser = argparse.ArgumentParser(prog="model.decoder")
    parser.add_argument("set")
    parser.add_argument("index", type=int)
    parser.add_argument("--llrs", action="store_true")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES)
    args = parser.parse_args(argv[1:])
    desc, llrs = read_candidates(args.set, args.cases)[args.index]
    print(describe(desc))
    trace = []
    for result in decode_candidate(desc, llrs, trace):
        print(f"result index {result.index} crc {result.crc_ok} rnti {result.rnti_ok} "
              f"error {result.error} word {result.pack():040x}")
    print(format_trace(trace, args.llrs))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
