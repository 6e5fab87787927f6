"""Self-test of the model: round trips, table checks and comparisons with py3gpp.

    build/model-venv/bin/python -m model.selftest [--cases DIR]

py3gpp covers the CRC (nrCRCEncode), the polar transform with payload interleaving and the
information set (nrPolarEncode) only for N = 2^nmax without a pre-frozen set, and rate
matching (nrRateMatchPolar) only for repetition. Puncturing and shortening (N = 128, 256
and E = 432) have no py3gpp counterpart and are covered by the round trips alone.
"""

import argparse
import pathlib
import random
import sys
from functools import lru_cache

import numpy as np
from py3gpp import nrCRCEncode, nrPolarEncode, nrRateMatchPolar

from model.decoder import ListDecoder, decode_candidate, derate_match, f_function, g_function
from model.encoder import attach_crc, channel, encode, polar_codeword, rate_match
from model.polar import (A_MAX, A_MIN, PUNCTURING, REPETITION, SHORTENING, Descriptor,
                         check_descriptor, crc_parity, crc_parity_by_powers)
from model.schedule import (CHECKPOINT_STAGE, COMBINE, F_STEP, G_STEP, TIMING, WORD_BITS,
                            candidate_timing, checkpoint, decode_timeline, first_decode_cycles,
                            first_timeline, is_special, kept_slots, node_type, program,
                            restore_targets, resumed_decode_cycles, resumed_timeline, scan,
                            size_modes, sum_words)
from model.vectors import (CASES, SETS, make_descriptor, random_valid, transmit, verify_set,
                           workload_set)

CHECKS = []
DECISION_SPACING = 3
cases = CASES


def check(function):
    CHECKS.append(function)
    return function


@check
def crc_against_py3gpp():
    rng = random.Random(11)
    for _ in range(50):
        a = rng.randint(A_MIN, A_MAX)
        rnti = rng.getrandbits(16)
        payload = [rng.randint(0, 1) for _ in range(a)]
        reference = nrCRCEncode(np.array([1] * 24 + payload), "24C", rnti)[-24:, 0]
        assert attach_crc(payload, rnti)[a:] == [int(x) for x in reference]
        assert crc_parity(payload) == crc_parity_by_powers(payload)


@check
def polar_encoding_against_py3gpp():
    rng = random.Random(12)
    for _ in range(40):
        e = rng.choice((864, 1728))
        a = rng.randint(A_MIN, A_MAX)
        desc = make_descriptor(0, rng.getrandbits(16), e, a, a)
        code = check_descriptor(desc)
        payload = [rng.randint(0, 1) for _ in range(a)]
        c = np.array(attach_crc(payload, desc.rnti))
        reference = nrPolarEncode(c, e, nmax=9, iil=True)
        d = polar_codeword(payload, desc.rnti, code, code.first)
        assert d == [int(x) for x in reference]
        matched = nrRateMatchPolar(np.array(d), a + 24, e)
        assert rate_match(d, code) == [int(x) for x in matched]


@check
def round_trip_high_snr():
    rng = random.Random(13)
    modes = set()
    for tag in range(80):
        desc = random_valid(rng, tag & 0xFF)
        code = check_descriptor(desc)
        modes.add((code.n, code.mode))
        sent = rng.randint(0, 1)
        size = code.first if sent == code.first_index else code.second
        payload = [rng.randint(0, 1) for _ in range(size.a)]
        llrs = channel(encode(payload, desc.rnti, code, size), 8.0, rng)
        results = decode_candidate(desc, llrs)
        assert [r.index for r in results] == ([code.first_index, 1 - code.first_index]
                                              if not code.equal else [0, 1])
        match = [r for r in results if r.index == sent][0]
        assert match.crc_ok and match.rnti_ok and match.payload == tuple(payload), desc
        assert all(r.tag == desc.tag and not r.error for r in results)
    assert {(128, PUNCTURING), (128, SHORTENING), (256, PUNCTURING), (256, SHORTENING),
            (512, PUNCTURING), (512, REPETITION)} <= modes, modes


@check
def wrong_rnti_fails():
    rng = random.Random(14)
    desc = make_descriptor(1, 0x1234, 432, 100, 100)
    code = check_descriptor(desc)
    payload = [rng.randint(0, 1) for _ in range(100)]
    llrs = channel(encode(payload, 0x1235, code, code.first), 8.0, rng)
    result = decode_candidate(desc, llrs)[0]
    assert not result.crc_ok and not result.rnti_ok


@check
def arithmetic_saturates():
    assert f_function(-127, -127) == 127
    assert f_function(-5, 7) == -5
    assert f_function(0, -3) == 0
    assert g_function(100, 100, 0) == 127
    assert g_function(100, -100, 1) == -127
    channel_input = derate_match([-32] * 1728, 512, 1728, REPETITION)
    assert min(channel_input) == -127 and max(channel_input) == -96
    channel_input = derate_match([5] * 108, 128, 108, SHORTENING)
    assert channel_input.count(127) == 20
    channel_input = derate_match([5] * 108, 128, 108, PUNCTURING)
    assert channel_input.count(0) == 20


@check
def validity_rules():
    def valid(e, log2n, a1, a2, mode):
        return not isinstance(check_descriptor(Descriptor(0, 0, e, log2n, a1, a2, mode)), str)

    assert valid(432, 9, 140, 140, PUNCTURING)
    assert valid(864, 9, 12, 140, REPETITION)
    assert valid(108, 7, 45, 40, SHORTENING)
    assert not valid(340, 9, 100, 90, PUNCTURING)
    assert not valid(432, 9, 11, 60, PUNCTURING)
    assert not valid(432, 9, 60, 141, PUNCTURING)
    assert not valid(432, 8, 60, 50, PUNCTURING)
    assert not valid(864, 9, 60, 50, PUNCTURING)
    assert not valid(108, 7, 140, 40, SHORTENING)
    assert not valid(108, 7, 20, 60, PUNCTURING)
    assert not valid(216, 8, 60, 50, 3)
    for e, n, k, mode, mask in size_modes():
        assert sum(mask) == k and len(mask) == n


@check
def timing_is_consistent():
    desc = make_descriptor(0, 0, 432, 140, 139)
    timing = candidate_timing(desc)
    assert timing.latency_first == (TIMING["K_IN"] + timing.decode_first + TIMING["K_CRC"]
                                    + TIMING["K_OUT"])
    assert timing.latency_second == timing.latency_first + TIMING["K_RESTART"] + timing.decode_second + TIMING["K_CRC"]
    equal = candidate_timing(make_descriptor(0, 0, 432, 100, 100))
    assert equal.latency_second == equal.latency_first + 1 and equal.decode_second == 0


def mask_pairs():
    masks = {}
    for e, n, k, mode, mask in size_modes():
        masks.setdefault((e, n, mode), []).append(mask)
    for group in masks.values():
        for i, second in enumerate(group):
            for first in group[i + 1:]:
                yield first, second


@check
def resume_matches_scratch():
    rng = random.Random(15)
    count = 0
    while count < 60:
        desc = random_valid(rng, 0)
        code = check_descriptor(desc)
        if code.equal:
            continue
        count += 1
        llrs = transmit(desc, rng, rng.choice((1.0, 3.0)), sent_index=rng.randint(0, 1))
        channel_input = derate_match(llrs, code.n, code.e, code.mode)
        scratch = ListDecoder(code.second.mask, channel_input)
        scratch.run()
        point = checkpoint(code.first.mask, code.second.mask)
        first = ListDecoder(code.first.mask, channel_input)
        state = first.run(point=point)
        resumed = ListDecoder.resumed(code.second.mask, state, point)
        assert resumed.metrics == scratch.metrics, desc
        assert [p.info for p in resumed.paths] == [p.info for p in scratch.paths], desc
        assert first.cycle == first_decode_cycles(code.first.mask, code.second.mask)
        assert resumed.cycle == resumed_decode_cycles(code.first.mask, code.second.mask)


@check
def checkpoint_found_by_walk():
    # the sequencer's rule: the first node of 16 or more entered by the first decode whose
    # masks differ and which has size 16 or is special in either set
    for first, second in mask_pairs():
        point = checkpoint(first, second)
        found = None
        for op in program(first):
            if op.kind in (COMBINE, G_STEP) or op.stage < CHECKPOINT_STAGE:
                continue
            size = op.size
            span = slice(op.position, op.position + size)
            special = (is_special(node_type(first, op.position, size), size)
                       or is_special(node_type(second, op.position, size), size))
            if first[span] != second[span] and (op.stage == CHECKPOINT_STAGE or special):
                found = (op.stage, op.position)
                break
        assert found == (point.stage, point.position), (found, point)
        assert point.alive in (1, 2, 4, 8) and point.sum_words <= 4
        assert point.information_words <= 3


def merge_slots(slots, stage, position, beta, log2n):
    # the partial-sum array's update at the end of a node
    for s in range(stage + 1, log2n + 1):
        if position >> (s - 1) & 1:
            continue
        size = 1 << (s - 1)
        if position & (size - 1) == 0:
            slots[s] = [0] * size
        block = (position & (size - 1)) >> stage
        for x in range(size):
            if (x >> stage) & ~block == 0:
                slots[s][x] ^= beta[x % (1 << stage)]


def walk_slots(operations, log2n, slots, beta_of, reads):
    codewords = {}
    for op in operations:
        if op.kind == F_STEP:
            continue
        if op.kind == G_STEP:
            reads.append((op.stage, op.position, list(slots[op.stage])))
            left = codewords.get((op.stage - 1, op.position))
            if left is not None:
                assert slots[op.stage] == left
        elif op.kind == COMBINE:
            half = op.size // 2
            left = codewords.get((op.stage - 1, op.position))
            right = codewords.get((op.stage - 1, op.position + half))
            if left is not None and right is not None:
                codewords[(op.stage, op.position)] = [a ^ b for a, b in zip(left, right)] + right
        else:
            beta = beta_of(op)
            codewords[(op.stage, op.position)] = beta
            merge_slots(slots, op.stage, op.position, beta, log2n)


@check
def partial_sums_restored():
    # the saved words and their restore targets rebuild every slot the resumed decode reads
    rng = random.Random(16)
    pairs = list(mask_pairs())
    for first, second in rng.sample(pairs, 400):
        log2n = len(first).bit_length() - 1
        point = checkpoint(first, second)
        betas = {}

        def beta_of(op):
            key = (op.stage, op.position, op.kind)
            if key not in betas:
                betas[key] = [rng.randint(0, 1) for _ in range(op.size)]
            return betas[key]

        empty = {s: [rng.randint(0, 1) for _ in range(1 << (s - 1))] for s in range(1, 10)}
        reference = []
        walk_slots(program(second), log2n, {s: list(v) for s, v in empty.items()}, beta_of,
                   reference)
        slots = {s: list(v) for s, v in empty.items()}
        walk_slots(program(first)[:point.first_index], log2n, slots, beta_of, [])
        words = sum_words(point.stage, point.position, log2n)
        restored = {s: [0] * (1 << (s - 1)) for s in range(1, 10)}
        if words:
            top = max(kept_slots(point.stage, point.position, log2n))
            for word in range(words):
                bits = slots[top][WORD_BITS * word:WORD_BITS * (word + 1)]
                for s, target in restore_targets(point.stage, point.position, log2n, word):
                    width = min(WORD_BITS, 1 << (s - 1))
                    restored[s][WORD_BITS * target:WORD_BITS * target + width] = bits[:width]
        resumed = []
        walk_slots(program(second)[point.second_index:], log2n, restored, beta_of, resumed)
        skipped = sum(1 for op in program(second)[:point.second_index] if op.kind == G_STEP)
        assert resumed == reference[skipped:], (point, len(resumed))


@lru_cache(maxsize=None)
def schedule_scan():
    return scan()


def decision_gaps(times):
    """Largest spacing of consecutive decisions within one node."""
    gaps = [b - a for compares in times.forks for a, b in zip(compares, compares[1:])]
    return max(gaps, default=0)


@check
def decisions_within_three_cycles():
    slow = dict(TIMING, K_FORK=4)
    for e, n, k, mode, mask in size_modes():
        assert decision_gaps(decode_timeline(mask)) <= DECISION_SPACING, (e, k)
        if n == 512 and k == 164:
            assert decision_gaps(decode_timeline(mask, slow)) > DECISION_SPACING
    rng = random.Random(17)
    for first, second in rng.sample(list(mask_pairs()), 300):
        assert decision_gaps(first_timeline(first, second)) <= DECISION_SPACING
        assert decision_gaps(resumed_timeline(first, second)) <= DECISION_SPACING


@check
def workload_holds_worst_cases():
    result = schedule_scan()
    held = {(item.desc.e, item.desc.a1, item.desc.a2) for item in workload_set()}
    for _, e, a1, a2 in (result.worst_first, result.worst_second):
        assert (e, a1, a2) in held, (e, a1, a2)


@check
def vector_files_match_model():
    for name in SETS:
        verify_set(name, cases)


def main(argv=None):
    global cases
    parser = argparse.ArgumentParser(prog="model.selftest")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES)
    cases = parser.parse_args(argv).cases
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
