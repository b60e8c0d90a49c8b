#!/usr/bin/env python3
"""Writes the derivative unit cases from the test case symbols, and checks the RTL's writes."""

import os
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import ici_model as model  # noqa: E402

# name, source case, first symbol (n-1)
CASES = (
    ("workload_4k", "workload_4k", 0),
    ("qpsk_2k", "qpsk_2k", 1),
    ("qam16_4k", "qam16_4k", 0),
    ("twiddle_4k", "twiddle_4k", 0),
    ("gap_2k", "gap_2k", 2),
)


def read_case(name):
    folder = os.path.join(root, "tests", "cases", name)
    with open(os.path.join(folder, "case.hex")) as handle:
        header = [int(line, 16) for line in handle]
    with open(os.path.join(folder, "eq.hex")) as handle:
        words = [int(line, 16) for line in handle]
    carriers = header[4]
    symbols = [words[i:i + carriers] for i in range(0, len(words), carriers)]
    return header, symbols


def write_words(path, words):
    with open(path, "w") as handle:
        handle.writelines("%016x\n" % word for word in words)


def make(build):
    lines = []
    for name, source, first in CASES:
        header, symbols = read_case(source)
        mode, constellation = header[0], header[1]
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        write_words(os.path.join(folder, "kept.hex"), symbols[first])
        write_words(os.path.join(folder, "work.hex"), symbols[first + 1])
        write_words(os.path.join(folder, "newest.hex"), symbols[first + 2])
        work = model.derivative(symbols[first], symbols[first + 2], symbols[first + 1], constellation, mode)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for a in range(len(work) // 2):
                handle.write("%03x %08x %08x\n" % (a, work[2 * a], work[2 * a + 1]))
        lines.append("+case=%s +mode_4k=%d +constellation=%d" % (folder, int(mode == model.MODE_4K), constellation))
    with open(os.path.join(build, "cases.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(folder):
    with open(os.path.join(folder, "expected.hex")) as handle:
        expected = handle.read().split("\n")
    with open(os.path.join(folder, "rtl.hex")) as handle:
        actual = handle.read().split("\n")
    faults = [i for i, (a, b) in enumerate(zip(expected, actual)) if a != b]
    if len(expected) != len(actual):
        faults.append(min(len(expected), len(actual)))
    for i in faults[:5]:
        print("line %d: expected %s, RTL %s" % (i, expected[i] if i < len(expected) else "-",
                                                  actual[i] if i < len(actual) else "-"))
    return len(faults)


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(sys.argv[2])
    else:
        sys.exit(1 if check(sys.argv[2]) else 0)
