"""Code construction of the PDCCH polar code (TS 38.212, sections 5.3.1, 5.4.1 and 7.3.2).

Shared by the encoder, the decoder and the schedule. A descriptor is a Descriptor tuple;
`check_descriptor` gives the per-size codes or the reason it is invalid.
"""

from dataclasses import dataclass
from functools import lru_cache
from typing import NamedTuple

from model.nr_tables import CRC_POWER, INTERLEAVER_PATTERN, RELIABILITY, SUBBLOCK_PATTERN

VALID_E = (108, 216, 432, 864, 1728)
NMAX = 9
KMAX_INTERLEAVER = 164
CRC_LENGTH = 24
CRC24C_POLY = 0x1B2B117
A_MIN = 12
A_MAX = 140
PUNCTURING = 0
SHORTENING = 1
REPETITION = 2
MODE_NAMES = {PUNCTURING: "puncturing", SHORTENING: "shortening", REPETITION: "repetition"}


class Descriptor(NamedTuple):
    tag: int
    rnti: int
    e: int
    log2n: int
    a1: int
    a2: int
    mode: int

    def pack(self):
        return (self.tag
                | self.rnti << 8
                | self.e << 24
                | self.log2n << 35
                | self.a1 << 39
                | self.a2 << 47
                | self.mode << 55)

    @staticmethod
    def unpack(word):
        return Descriptor(tag=word & 0xFF,
                          rnti=(word >> 8) & 0xFFFF,
                          e=(word >> 24) & 0x7FF,
                          log2n=(word >> 35) & 0xF,
                          a1=(word >> 39) & 0xFF,
                          a2=(word >> 47) & 0xFF,
                          mode=(word >> 55) & 0x3)


def beat_count(e):
    return max(1, (e + 15) // 16)


def ceil_log2(x):
    return (x - 1).bit_length()


def code_log2n(e, k):
    # TS 38.212 5.3.1 with nmax = 9, Rmin = 1/8 and nmin = 5
    if 8 * e <= 9 * 2 ** (ceil_log2(e) - 1) and 16 * k < 9 * e:
        n1 = ceil_log2(e) - 1
    else:
        n1 = ceil_log2(e)
    n2 = ceil_log2(8 * k)
    return max(min(n1, n2, NMAX), 5)


def rate_matching_mode(e, n, k):
    if e >= n:
        return REPETITION
    if 16 * k <= 7 * e:
        return PUNCTURING
    return SHORTENING


@lru_cache(maxsize=None)
def subblock_index(n):
    block = n // 32
    return tuple(SUBBLOCK_PATTERN[j // block] * block + j % block for j in range(n))


@lru_cache(maxsize=None)
def prefrozen_set(n, e, mode):
    index = subblock_index(n)
    frozen = set()
    if mode == PUNCTURING:
        frozen.update(index[j] for j in range(n - e))
        if 4 * e >= 3 * n:
            t = -(-(3 * n - 2 * e) // 4)
        else:
            t = -(-(9 * n - 4 * e) // 16)
        frozen.update(range(t))
    elif mode == SHORTENING:
        frozen.update(index[j] for j in range(e, n))
    return frozenset(frozen)


@lru_cache(maxsize=None)
def information_mask(n, e, mode, k):
    """Tuple of n flags, 1 where the position carries information; None if K does not fit."""
    prefrozen = prefrozen_set(n, e, mode)
    ordered = [q for q in RELIABILITY if q < n and q not in prefrozen]
    if k > len(ordered):
        return None
    mask = [0] * n
    for q in ordered[len(ordered) - k:]:
        mask[q] = 1
    return tuple(mask)


@lru_cache(maxsize=None)
def interleaver_pattern(k):
    pattern = [p - (KMAX_INTERLEAVER - k) for p in INTERLEAVER_PATTERN
               if p >= KMAX_INTERLEAVER - k]
    assert len(pattern) == k
    return tuple(pattern)


def crc_parity(bits):
    """CRC24C parity of 24 ones followed by bits; returns q_0..q_23 (q_0 = coefficient of D^23)."""
    register = 0
    for bit in [1] * CRC_LENGTH + list(bits):
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLY & 0xFFFFFF
    return [(register >> (23 - j)) & 1 for j in range(CRC_LENGTH)]


def crc_parity_by_powers(bits):
    """Same parity from the CRC_POWER table (XOR of x^e mod g over the set message bits)."""
    message = [1] * CRC_LENGTH + list(bits)
    top = len(message) - 1 + CRC_LENGTH
    remainder = 0
    for index, bit in enumerate(message):
        if bit:
            remainder ^= CRC_POWER[top - index]
    return [(remainder >> (23 - j)) & 1 for j in range(CRC_LENGTH)]


def rnti_bits(rnti):
    return [(rnti >> (15 - j)) & 1 for j in range(16)]


def expected_parity(payload, rnti):
    parity = crc_parity(payload)
    scramble = [0] * 8 + rnti_bits(rnti)
    return [p ^ s for p, s in zip(parity, scramble)]


def polar_transform(bits):
    """x = u * G_m over GF(2), G_m = F^(x)log2 m, F = [[1,0],[1,1]]."""
    x = list(bits)
    m = len(x)
    half = 1
    while half < m:
        for start in range(0, m, 2 * half):
            for j in range(start, start + half):
                x[j] ^= x[j + half]
        half *= 2
    return x


@dataclass(frozen=True)
class SizeCode:
    a: int
    k: int
    mask: tuple


@dataclass(frozen=True)
class CandidateCode:
    n: int
    e: int
    mode: int
    first: SizeCode
    second: SizeCode
    first_index: int
    equal: bool


def check_descriptor(desc):
    """CandidateCode for a valid descriptor, else a string naming the first failed rule."""
    if desc.e not in VALID_E:
        return "E is not a PDCCH length"
    for a in (desc.a1, desc.a2):
        if not A_MIN <= a <= A_MAX:
            return "A out of range"
    n = None
    mode = None
    for a in (desc.a1, desc.a2):
        k = a + CRC_LENGTH
        log2n = code_log2n(desc.e, k)
        assert log2n == {108: 7, 216: 8}.get(desc.e, 9)
        if desc.log2n != log2n:
            return "log2 N mismatch"
        n = 2 ** log2n
        size_mode = rate_matching_mode(desc.e, n, k)
        if mode is not None and size_mode != mode:
            return "sizes differ in mode"
        mode = size_mode
    if desc.mode != mode:
        return "mode mismatch"
    sizes = []
    for a in (desc.a1, desc.a2):
        mask = information_mask(n, desc.e, mode, a + CRC_LENGTH)
        if mask is None:
            return "K beyond unfrozen positions"
        sizes.append(SizeCode(a=a, k=a + CRC_LENGTH, mask=mask))
    first_index = 1 if desc.a2 > desc.a1 else 0
    return CandidateCode(n=n, e=desc.e, mode=mode,
                         first=sizes[first_index], second=sizes[1 - first_index],
                         first_index=first_index, equal=desc.a1 == desc.a2)


def describe(desc):
    return (f"tag {desc.tag} rnti {desc.rnti:04x} E {desc.e} N {2 ** desc.log2n} "
            f"A1 {desc.a1} A2 {desc.a2} mode {desc.mode}")
