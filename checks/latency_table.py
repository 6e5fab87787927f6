import os
import pathlib
import re
import sys

MODES = {0: "puncturing", 1: "shortening", 2: "repetition"}
CRC_LENGTH = 24

CANDIDATE = re.compile(r"CANDIDATE n (\d+) e (\d+) a1 (\d+) a2 (\d+) mode (\d) error ([01]) "
                       r"decode (\d+) (\d+) latency (-?\d+) (-?\d+)")


class Refused(Exception):
    pass


def sections(text):
    found = {}
    lines = text.splitlines()
    for i in range(1, len(lines)):
        if re.fullmatch(r"-{3,}", lines[i]) and len(lines[i]) >= len(lines[i - 1]) > 0:
            found[lines[i - 1]] = i + 1
    return lines, found


def list_table(lines, start):
    rows = []
    i = start
    while i < len(lines) and not lines[i].startswith(".. list-table::"):
        i += 1
    if i == len(lines):
        raise Refused(f"no list-table after line {start}")
    i += 1
    while i < len(lines) and (not lines[i].strip() or lines[i].startswith("   :")):
        i += 1
    while i < len(lines) and lines[i].startswith("   "):
        line = lines[i]
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        else:
            raise Refused(f"unparsed table line {i + 1}: {line!r}")
        i += 1
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        raise Refused(f"table after line {start} has uneven rows")
    return rows[1:]


def number(text):
    if not re.fullmatch(r"\d+", text):
        raise Refused(f"not a number in the table: {text!r}")
    return int(text)


def read_table(path):
    if not path.is_file():
        raise Refused(f"no table at {path}")
    lines, found = sections(path.read_text())
    named = {}
    for title in found:
        if title.startswith("Decode cycles and latency by code length and mode"):
            named["rows"] = found[title]
        elif title.startswith("Full decode at N = "):
            named["full"] = (title, found[title])
        elif title == "Worst cases":
            named["worst"] = found[title]
    if set(named) != {"rows", "full", "worst"}:
        raise Refused(f"{path} lacks a section: found {sorted(named)}")

    # ranges and bounds by code length and mode
    rows = {}
    for n, mode, lengths, first, stall, second, latency_first, latency_second, pair in \
            list_table(lines, named["rows"]):
        span = re.fullmatch(r"(\d+) to (\d+)", first)
        if not span:
            raise Refused(f"first decode range {first!r} unparsed")
        for e in lengths.split(", "):
            rows[(number(n), mode, number(e))] = {
                "first": (int(span[1]), int(span[2])), "second": number(second),
                "latency_first": number(latency_first), "latency_second": number(latency_second)}

    # exact figures of listed descriptors: (n or None, e, a1, a2, quantity, cycles, label)
    listed = []
    title, start = named["full"]
    sizes = re.fullmatch(r"Full decode at N = (\d+) and K = (\d+)", title)
    if not sizes:
        raise Refused(f"section title {title!r} unparsed")
    n = int(sizes[1])
    a = int(sizes[2]) - CRC_LENGTH
    for e, mode, decode, latency in list_table(lines, start):
        listed.append((n, number(e), a, a, "decode_first", number(decode), f"full decode E = {e}"))
        listed.append((n, number(e), a, a, "latency_first", number(latency), f"full decode E = {e}, latency"))

    quantities = {
        "first decode with its checkpoint stall": "decode_first",
        "checkpoint stall": None,
        "resumed decode": "decode_second",
        "second result latency": "latency_second",
        "decoder cycles per candidate": None,
    }
    for case, descriptor, cycles in list_table(lines, named["worst"]):
        fields = dict(re.findall(r"(E|A1|A2) = (\d+)", descriptor))
        if "E" not in fields:
            raise Refused(f"worst case {case!r}: descriptor {descriptor!r} unparsed")
        full = re.fullmatch(r"full decode, N = (\d+), K = (\d+)", case)
        if full:
            a = int(full[2]) - CRC_LENGTH
            listed.append((int(full[1]), int(fields["E"]), a, a, "decode_first", number(cycles), case))
            continue
        if case not in quantities or not {"A1", "A2"} <= set(fields):
            raise Refused(f"worst case {case!r} unparsed")
        key = (None, int(fields["E"]), int(fields["A1"]), int(fields["A2"]))
        value = re.fullmatch(r"(\d+)(?: \(first result (\d+)\))?", cycles)
        if not value:
            raise Refused(f"worst case {case!r}: cycles {cycles!r} unparsed")
        if value[2]:
            listed.append(key + ("latency_first", int(value[2]), case + ", first result"))
        listed.append(key + (quantities[case], int(value[1]), case))

    error = re.search(r"An invalid\s+descriptor gives its two error results (\d+) and\s+(\d+) cycles",
                      "\n".join(lines))
    if not error:
        raise Refused("the error result latencies are not stated")
    return rows, listed, (int(error[1]), int(error[2]))


def read_bench(paths):
    logs = []
    for path in paths:
        if path.is_dir():
            logs += sorted(path.glob("run.*.log"))
        elif path.is_file():
            logs.append(path)
    if not logs:
        raise Refused(f"no bench logs in {', '.join(str(path) for path in paths)}")
    measured = []
    for log in logs:
        text = log.read_text(errors="replace")
        if "BENCH PASS" not in text:
            raise Refused(f"{log} has no BENCH PASS")
        for line in text.splitlines():
            if not line.startswith("CANDIDATE"):
                continue
            match = CANDIDATE.fullmatch(line.strip())
            if not match:
                raise Refused(f"{log}: unparsed line {line!r}")
            n, e, a1, a2, mode, error, first, second, latency_first, latency_second = map(int, match.groups())
            measured.append({
                "n": n, "e": e, "a1": a1, "a2": a2, "mode": mode, "error": error == 1,
                "decode_first": first, "decode_second": second,
                "latency_first": latency_first, "latency_second": latency_second, "log": log.name})
    if not measured:
        raise Refused("the bench logs hold no CANDIDATE line")
    return measured


def compare(table, measured):
    rows, listed, error_latency = table
    problems = []
    equal = []
    not_run = []

    for n, e, a1, a2, quantity, cycles, label in listed:
        if quantity is None:
            not_run.append(f"{label} (E = {e}, A1 = {a1}, A2 = {a2}): not visible to the bench")
            continue
        seen = [m for m in measured if not m["error"] and m["e"] == e and m["a1"] == a1 and m["a2"] == a2
                and (n is None or m["n"] == n) and m[quantity] >= 0]
        if not seen:
            not_run.append(f"{label} (E = {e}, A1 = {a1}, A2 = {a2}): not run by the bench")
            continue
        values = sorted({m[quantity] for m in seen})
        text = f"{label}: E = {e}, A1 = {a1}, A2 = {a2}, {quantity} table {cycles}, bench {values}"
        print(("equal    " if values == [cycles] else "DIFFERS  ") + text)
        if values == [cycles]:
            equal.append(text)
        else:
            problems.append(text)

    errors = [m for m in measured if m["error"] and m["latency_first"] >= 0]
    for m in errors:
        if (m["latency_first"], m["latency_second"]) != error_latency:
            problems.append(f"invalid descriptor E = {m['e']}, A1 = {m['a1']}, A2 = {m['a2']}: results at "
                            f"{m['latency_first']} and {m['latency_second']}, table {error_latency}")

    inside = 0
    for m in measured:
        if m["error"]:
            continue
        name = f"N = {m['n']}, E = {m['e']}, A1 = {m['a1']}, A2 = {m['a2']}"
        row = rows.get((m["n"], MODES.get(m["mode"]), m["e"]))
        if row is None:
            problems.append(f"{name}: no row of the table for mode {m['mode']}")
            continue
        low, high = row["first"]
        checks = [(low <= m["decode_first"] <= high, f"first decode {m['decode_first']} outside {low} to {high}"),
                  (m["decode_second"] <= row["second"], f"resumed decode {m['decode_second']} over {row['second']}")]
        if m["latency_first"] >= 0:
            checks.append((m["latency_first"] <= row["latency_first"],
                           f"first latency {m['latency_first']} over {row['latency_first']}"))
        if m["latency_second"] >= 0:
            checks.append((m["latency_second"] <= row["latency_second"],
                           f"second latency {m['latency_second']} over {row['latency_second']}"))
        failed = [text for ok, text in checks if not ok]
        problems += [f"{name}: {text}" for text in failed]
        inside += not failed

    if not equal:
        problems.append("no listed figure equals the bench")
    for text in not_run:
        print("unchecked " + text)
    for text in problems:
        print("problem: " + text)
    summary = (f"{len(equal)} listed figures equal the bench, {inside} decoded candidates inside their rows, "
               f"{len(errors)} invalid candidates at {error_latency[0]} and {error_latency[1]} cycles, "
               f"{len(not_run)} listed figures unchecked")
    return problems, summary


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    table_path = pathlib.Path(os.environ.get("TABLE", root / "doc" / "latency_table.rst"))
    logs = [pathlib.Path(path) for path in os.environ.get("BENCH_LOGS", "build/so_bench/bench").split()]
    try:
        table = read_table(table_path)
        measured = read_bench(logs)
    except (Refused, OSError) as reason:
        print(f"FAIL  latency_table: {reason}")
        return 1
    print(f"latency_table: {table_path} against {len(measured)} CANDIDATE lines in {' '.join(map(str, logs))}")
    problems, summary = compare(table, measured)
    if problems:
        print(f"FAIL  latency_table: {len(problems)} problems; {summary}")
        return 1
    print(f"PASS  latency_table: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
