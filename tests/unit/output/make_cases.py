#!/usr/bin/env python3
"""Writes the output stage unit cases and checks the RTL's demapper words."""

import os
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import ici_model as model  # noqa: E402

# name, source case, symbol, demapper stalls
CASES = (
    ("workload_4k", "workload_4k", 0, 1),
    ("workload_4k_full_rate", "workload_4k", 1, 0),
    ("qpsk_2k", "qpsk_2k", 2, 1),
    ("pass_8k", "pass_8k", 0, 1),
    ("pass_8k_full_rate", "pass_8k", 1, 0),
    ("corners_4k", None, 0, 1),
)


def read_case(name):
    folder = os.path.join(root, "tests", "cases", name)
    with open(os.path.join(folder, "case.hex")) as handle:
        header = [int(line, 16) for line in handle]
    with open(os.path.join(folder, "eq.hex")) as handle:
        words = [int(line, 16) for line in handle]
    carriers = header[4]
    return header, [words[i:i + carriers] for i in range(0, len(words), carriers)]


def corner_words():
    """Extreme and small channels: E = 0, E = 2^21, E = 1, full-scale Y."""
    words = []
    values = (-2048, -2047, -1, 0, 1, 2047)
    channels = (-1024, -1023, -512, -1, 0, 1, 2, 3, 511, 1023)
    for h_re in channels:
        for h_im in channels:
            for y_re in values:
                for y_im in (-2048, 0, 2047):
                    carrier = model.Carrier(y_re, y_im, h_re, h_im, (h_re * 7 + h_im) & 0xFF,
                                            (y_re + h_im) & 3, (h_re >> 2) & 7, y_im & 7)
                    words.append(model.pack_carrier(carrier))
    return words[:3409]


def make(build):
    lines = []
    for name, source, symbol, stall in CASES:
        if source is None:
            mode, words = model.MODE_4K, corner_words()
        else:
            header, symbols = read_case(source)
            mode, words = header[0], symbols[symbol]
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "words.hex"), "w") as handle:
            handle.writelines("%016x\n" % word for word in words)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.writelines("%011x\n" % model.output_word(word) for word in words)
        lines.append("+case=%s +mode_8k=%d +stall=%d +carriers=%d"
                     % (folder, int(mode == model.MODE_8K), stall, len(words)))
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
