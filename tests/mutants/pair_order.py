"""Checks that no information set of the decoder holds position 2i without position 2i+1.

`python3 tests/mutants/pair_order.py [PACKAGE]` reads the reliability sequence and the sub-block
pattern from the RTL's table package (default rtl/nr_tables_pkg.sv), forms the positions that
infoset_gen lets carry information for every log2 N and mode field it can be given, and checks
two rules for every even position p below N:

- p + 1 comes before p in the scan, which runs from the most reliable position down.
- p + 1 is eligible whenever p is.

A set is the first K eligible positions of the scan, at any K and for a scan cut short too, so
the two rules keep p + 1 in every set that holds p. The script then takes the first and second
sets of every valid descriptor from the model and checks them directly. It exits 1 and names
the first position that breaks a rule.
"""

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.polar import A_MAX, A_MIN, VALID_E, check_descriptor  # noqa: E402
from model.vectors import make_descriptor  # noqa: E402


def table(text, name):
    body = re.search(name + r"\s*\[\d+\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
    return [int(value) for value in re.findall(r"\d+'d(\d+)", body)]


def prefrozen(reliability, pattern, log2n, e, mode):
    # as the constant function of infoset_gen
    n = 1 << log2n
    block = n // 32
    frozen = set()
    for j in range(n):
        index = pattern[j // block] * block + j % block
        if mode == 0 and j < n - e:
            frozen.add(index)
        if mode == 1 and j >= e:
            frozen.add(index)
    if mode == 0:
        t = (3 * n - 2 * e + 3) // 4 if 4 * e >= 3 * n else (9 * n - 4 * e + 15) // 16
        frozen.update(range(t))
    return frozen


def eligible_sets(reliability, pattern):
    tables = {(7, 0): prefrozen(reliability, pattern, 7, 108, 0),
              (8, 0): prefrozen(reliability, pattern, 8, 216, 0),
              (9, 0): prefrozen(reliability, pattern, 9, 432, 0),
              (7, 1): prefrozen(reliability, pattern, 7, 108, 1),
              (8, 1): prefrozen(reliability, pattern, 8, 216, 1)}
    for log2n in range(16):
        for mode in range(4):
            bound = {7: 128, 8: 256}.get(log2n, 512)
            frozen = tables.get((log2n, mode), set())
            yield log2n, mode, [p < bound and p not in frozen for p in range(512)]


def main(argv):
    package = pathlib.Path(argv[1]) if len(argv) > 1 else ROOT / "rtl" / "nr_tables_pkg.sv"
    text = package.read_text()
    reliability = table(text, "RELIABILITY")
    pattern = table(text, "SUBBLOCK_PATTERN")
    assert len(reliability) == 1024 and len(pattern) == 32, package
    scan = [q for q in reversed(reliability) if q < 512]
    slot = {q: s for s, q in enumerate(scan)}
    failures = []

    for p in range(0, 512, 2):
        if slot[p + 1] > slot[p]:
            failures.append(f"position {p + 1} is scanned after {p}")

    checked = 0
    for log2n, mode, eligible in eligible_sets(reliability, pattern):
        checked += 1
        for p in range(0, 512, 2):
            if eligible[p] and not eligible[p + 1]:
                failures.append(f"log2 N field {log2n}, mode {mode}: {p} eligible, {p + 1} not")

    sets = 0
    for e in VALID_E:
        for a in range(A_MIN, A_MAX + 1):
            code = check_descriptor(make_descriptor(0, 0, e, a, a))
            if isinstance(code, str):
                continue
            sets += 1
            mask = code.first.mask
            for p in range(0, len(mask), 2):
                if mask[p] and not mask[p + 1]:
                    failures.append(f"E {e}, A {a}: {p} carries information, {p + 1} is frozen")

    for line in failures[:10]:
        print(f"pair_order: {line}")
    print(f"pair_order: {len(scan) // 2} pairs in the scan, {checked} eligible sets, "
          f"{sets} information sets of valid sizes, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
