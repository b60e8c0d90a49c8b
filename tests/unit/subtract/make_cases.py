#!/usr/bin/env python3
"""Writes the subtract-and-decide unit cases and checks the RTL's write-back words."""

import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import ici_model as model  # noqa: E402

# name, source case, symbol, ICI limit (the work RAM range that is drawn), seed
CASES = (
    ("workload_4k", "workload_4k", 1, 2000, 1),
    ("qpsk_2k", "qpsk_2k", 1, 3000, 2),
    ("qam16_4k", "qam16_4k", 1, 2000, 3),
    ("gap_2k_full_scale", "gap_2k", 3, 32768, 4),
    ("workload_4k_full_scale", "workload_4k", 2, 32768, 5),
)


def read_case(name):
    folder = os.path.join(root, "tests", "cases", name)
    with open(os.path.join(folder, "case.hex")) as handle:
        header = [int(line, 16) for line in handle]
    with open(os.path.join(folder, "eq.hex")) as handle:
        words = [int(line, 16) for line in handle]
    carriers = header[4]
    return header, [words[i:i + carriers] for i in range(0, len(words), carriers)]


def make(build):
    lines = []
    for name, source, symbol, limit, seed in CASES:
        header, symbols = read_case(source)
        mode, constellation = header[0], header[1]
        size, _ = model.transform_size(mode)
        rng = random.Random(seed)
        work = [model.pack_sample(rng.randrange(-limit, limit), rng.randrange(-limit, limit))
                for _ in range(size)]
        words = symbols[symbol]
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "words.hex"), "w") as handle:
            handle.writelines("%016x\n" % word for word in words)
        with open(os.path.join(folder, "ici.hex"), "w") as handle:
            handle.writelines("%08x\n" % value for value in work)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for c, word in enumerate(words):
                handle.write("%03x %016x\n" % (c, model.writeback(word, work[c], constellation, mode)))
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
