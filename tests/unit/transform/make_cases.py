#!/usr/bin/env python3
"""Writes the transform unit cases, with the model's work RAM after every stage."""

import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import ici_model as model  # noqa: E402

# name, mode, guard, input limit, seed
CASES = (
    ("4k_guard0", model.MODE_4K, 0, 21750, 1),
    ("4k_guard2", model.MODE_4K, 2, 21750, 2),
    ("2k_guard1", model.MODE_2K, 1, 21750, 3),
    ("2k_guard3", model.MODE_2K, 3, 21750, 4),
    ("4k_full_scale", model.MODE_4K, 3, 32768, 5),
)


def write_words(path, words):
    with open(path, "w") as out:
        for word in words:
            out.write("%08x\n" % word)


def main():
    build = os.path.join(root, "build", "transform")
    table = model.twiddle_table()
    lines = []
    for name, mode, guard, limit, seed in CASES:
        size, _ = model.transform_size(mode)
        carriers = model.CARRIERS[mode] if limit < 32768 else size
        rng = random.Random(seed)

        # Active bins as the derivative pass leaves them, zero above K
        work = []
        for bin_index in range(size):
            if bin_index < carriers:
                work.append(model.pack_sample(rng.randrange(-limit, limit), rng.randrange(-limit, limit)))
            else:
                work.append(0)

        stages = model.transform_stages(work, mode, guard, table)
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        write_words(os.path.join(folder, "twiddle.hex"), table)
        write_words(os.path.join(folder, "input.hex"), work)
        write_words(os.path.join(folder, "expected.hex"), stages[-1])
        write_words(os.path.join(folder, "stages.hex"), [word for stage in stages for word in stage])
        lines.append("+case=%s +mode_4k=%d +guard=%d +stages=1 +bist=1" % (folder, mode == model.MODE_4K, guard))

    with open(os.path.join(build, "cases.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
