"""Self-test of the model: round trips, table checks and comparisons with py3gpp.

    build/model-venv/bin/python -m model.selftest

py3gpp covers the CRC (nrCRCEncode), the polar transform with payload interleaving and the
information set (nrPolarEncode) only for N = 2^nmax without a pre-frozen set, and rate
matching (nrRateMatchPolar) only for repetition. Puncturing and shortening (N = 128, 256
and E = 432) have no py3gpp counterpart and are covered by the round trips alone.
"""

import random
import sys

import numpy as np
from py3gpp import nrCRCEncode, nrPolarEncode, nrRateMatchPolar

from model.decoder import decode_candidate, derate_match, f_function, g_function
from model.encoder import attach_crc, channel, encode, polar_codeword, rate_match
from model.polar import (A_MAX, A_MIN, PUNCTURING, REPETITION, SHORTENING, Descriptor,
                         check_descriptor, crc_parity, crc_parity_by_powers)
from model.schedule import TIMING, candidate_timing, size_modes
from model.vectors import SETS, make_descriptor, random_valid, verify_set

CHECKS = []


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


@check
def vector_files_match_model():
    for name in SETS:
        verify_set(name)


def main():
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
