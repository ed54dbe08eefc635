#!/usr/bin/env python3
"""Compare the testbench's MODEL lines with a case's expectation file."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxu_model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

DEC = r"([0-9]+)"
HEX = r"([0-9a-fA-F]+)"
LINE_FORMATS = {
    "MODEL writes": re.compile(rf"MODEL writes {DEC} digest {HEX}"),
    "BENCH writes": re.compile(rf"BENCH writes {DEC} digest {HEX}"),
    "MODEL tag": re.compile(rf"MODEL tag {DEC} head {DEC} credits {DEC}, read head {DEC}, credits sent {DEC}"),
    "MODEL lane": re.compile(rf"MODEL lane {DEC} counter {DEC}: {DEC}, read {DEC}"),
}
CHECKED_LINE = re.compile(r"\b(MODEL\b.*|BENCH writes\b.*)$")
TEST_LINE = re.compile(r"^test (\S+),")


def expected_items(words):
    """Expectation items by name, every one of which the log must hold."""
    items = {"writes": words[0], "digest": words[1]}
    for tag in range(rxu_model.TAGS):
        word = words[2 + tag]
        if word >> 63:
            items[f"tag {tag} head"] = (word >> 32) & 0xFFFF
            items[f"tag {tag} credits"] = word & 0xFFFFFFFF
    for lane in range(rxu_model.LANES):
        for kind in range(rxu_model.COUNTERS_PER_LANE):
            items[f"lane {lane} error {kind}"] = words[258 + 8 * lane + kind]
    return items


def bench_lines(words, measured=None):
    """The lines that the testbench prints for an expectation, reading back the values in measured."""
    measured = measured or {}
    expected = expected_items(words)
    read = {**expected, **measured}
    lines = [f"MODEL writes {words[0]} digest {words[1]:016x}",
             f"BENCH writes {read['writes']} digest {read['digest']:016x}"]
    for tag in range(rxu_model.TAGS):
        if f"tag {tag} head" in expected:
            lines.append(f"MODEL tag {tag} head {expected[f'tag {tag} head']} credits "
                         f"{expected[f'tag {tag} credits']}, read head {read[f'tag {tag} head']}, "
                         f"credits sent {read[f'tag {tag} credits']}")
    for lane in range(rxu_model.LANES):
        for kind in range(rxu_model.COUNTERS_PER_LANE):
            name = f"lane {lane} error {kind}"
            lines.append(f"MODEL lane {lane} counter {kind}: {expected[name]}, read {read[name]}")
    return lines


def parse_log(lines, case):
    """Printed expectation and bench values per item, and the problems met while reading them."""
    printed = {}
    measured = {}
    problems = []
    for number, line in enumerate(lines, 1):
        test = TEST_LINE.match(line)
        if test and test.group(1) != case:
            problems.append(f"line {number}: the log is of test {test.group(1)}")
        match = CHECKED_LINE.search(line)
        if not match:
            continue
        body = match.group(1).strip()
        kind = " ".join(body.split(" ", 2)[:2])
        pattern = LINE_FORMATS.get(kind)
        fields = pattern.fullmatch(body) if pattern else None
        if fields is None:
            problems.append(f"line {number}: unparsable line '{line.rstrip()}'")
            continue
        values = fields.groups()
        if kind == "MODEL writes":
            found = {"writes": (int(values[0]), None), "digest": (int(values[1], 16), None)}
        elif kind == "BENCH writes":
            found = {"writes": (None, int(values[0])), "digest": (None, int(values[1], 16))}
        elif kind == "MODEL tag":
            tag, head, credits, read_head, sent = map(int, values)
            found = {f"tag {tag} head": (head, read_head), f"tag {tag} credits": (credits, sent)}
        else:
            lane, counter, value, read = map(int, values)
            found = {f"lane {lane} error {counter}": (value, read)}
        for name, (model_value, bench_value) in found.items():
            for table, value in ((printed, model_value), (measured, bench_value)):
                if value is None:
                    continue
                if name in table:
                    problems.append(f"line {number}: {name} printed twice")
                table[name] = value
    return printed, measured, problems


def compare(words, lines, case):
    expected = expected_items(words)
    printed, measured, problems = parse_log(lines, case)
    for name, value in expected.items():
        if name not in measured:
            problems.append(f"{name}: missing from the log")
            continue
        if name not in printed:
            problems.append(f"{name}: the bench's expected value is missing from the log")
        elif printed[name] != value:
            problems.append(f"{name}: the bench expected {printed[name]:#x}, the expectation file says {value:#x}")
        if measured[name] != value:
            problems.append(f"{name}: bench {measured[name]:#x} expected {value:#x}")
    for name in sorted(set(printed) | set(measured)):
        if name not in expected:
            problems.append(f"{name}: not an item of the expectation")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare a bench log with a case's expectation.")
    parser.add_argument("case", help="case name, for example workload")
    parser.add_argument("log", help="bench log holding the MODEL lines")
    parser.add_argument("--expect", help="expectation file (default tests/cases/CASE.expect.hex)")
    args = parser.parse_args(argv)

    path = args.expect or os.path.join(CASES_DIR, f"{args.case}.expect.hex")
    try:
        words = rxu_model.read_expectation(path)
        with open(args.log, errors="replace") as handle:
            lines = handle.readlines()
    except (OSError, rxu_model.CaseError) as error:
        print(f"COMPARE FAIL {args.case}: {error}")
        return 1

    problems = compare(words, lines, args.case)
    for text in problems:
        print(f"COMPARE FAIL {args.case}: {text}")
    if problems:
        return 1
    print(f"COMPARE PASS {args.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
