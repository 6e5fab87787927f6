"""PDCCH polar encoder and a BPSK/AWGN channel with 6-bit LLRs.

    llrs = channel(encode(payload, rnti, code, size), snr_db, rng)

`code` is the CandidateCode of model.polar.check_descriptor and `size` one of its SizeCodes.
"""

import math

from model.polar import (PUNCTURING, REPETITION, SHORTENING, expected_parity,
                         interleaver_pattern, polar_transform, subblock_index)

LLR_MIN = -32
LLR_MAX = 31
LLR_SCALE = 8.0


def attach_crc(payload, rnti):
    return list(payload) + expected_parity(payload, rnti)


def interleave(c):
    pattern = interleaver_pattern(len(c))
    return [c[p] for p in pattern]


def polar_codeword(payload, rnti, code, size):
    assert len(payload) == size.a
    interleaved = interleave(attach_crc(payload, rnti))
    u = [0] * code.n
    positions = [i for i in range(code.n) if size.mask[i]]
    for position, bit in zip(positions, interleaved):
        u[position] = bit
    return polar_transform(u)


def rate_match(d, code):
    n = code.n
    e = code.e
    index = subblock_index(n)
    y = [d[index[j]] for j in range(n)]
    if code.mode == REPETITION:
        return [y[k % n] for k in range(e)]
    if code.mode == PUNCTURING:
        return [y[k + n - e] for k in range(e)]
    assert code.mode == SHORTENING
    assert not any(y[e:]), "shortened bits must be zero"
    return y[:e]


def encode(payload, rnti, code, size):
    return rate_match(polar_codeword(payload, rnti, code, size), code)


def quantise(value):
    return max(LLR_MIN, min(LLR_MAX, int(math.floor(value + 0.5))))


def channel(bits, snr_db, rng, scale=LLR_SCALE):
    """BPSK (0 -> +1) in real AWGN at Es/N0 = snr_db; LLR = scale * received sample."""
    sigma = math.sqrt(0.5 / 10 ** (snr_db / 10))
    return [quantise(scale * ((1.0 - 2.0 * b) + rng.gauss(0.0, sigma))) for b in bits]
