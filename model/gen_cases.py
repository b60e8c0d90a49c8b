#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the bit-true model."""

import argparse
import sys
import tempfile
from pathlib import Path
from typing import NamedTuple, Optional

import numpy as np

import channel
import ici_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
NO_GAP = 0xFFFF
CASE_LINES = 8
SNR_DB = 27.0
DOPPLER = 0.1


class Case(NamedTuple):
    name: str
    mode: int
    constellation: int
    guard: int
    count: int
    seed: int
    unused_bits: bool = False
    gap: Optional[int] = None
    directed: bool = False


CASES = (
    Case('workload_4k', model.MODE_4K, model.QAM64, 0, 6, 101),
    Case('qpsk_2k', model.MODE_2K, model.QPSK, 2, 4, 102, unused_bits=True),
    Case('qam16_4k', model.MODE_4K, model.QAM16, 3, 3, 103, unused_bits=True),
    Case('pass_8k', model.MODE_8K, model.QAM16, 0, 2, 104, unused_bits=True),
    Case('gap_2k', model.MODE_2K, model.QAM64, 1, 5, 105, gap=1),
    Case('twiddle_4k', model.MODE_4K, model.QAM64, 0, 3, 106, directed=True),
)

# Directed twiddle case. The derivative pass writes T u into bin b and -T u
# into bin b + 2048, with u a random odd multiple of 45 degrees, so every
# butterfly of the first IFFT stage multiplies a difference of close to full
# scale and the sums of that stage are zero.
DIRECTED_LEVEL = 15000
DIRECTED_SEED = 9
DIRECTED_COVERAGE_LSB = 4


def with_channel(word, h_re, h_im):
    carrier = model.unpack_carrier(word)
    h_re = model.saturate(h_re, 11)
    h_im = model.saturate(h_im, 11)
    energy = h_re * h_re + h_im * h_im
    csi = min(255, (64 * energy + 32768) >> 16)
    return model.pack_carrier(carrier._replace(h_re=h_re, h_im=h_im, csi=csi))


def directed_words(symbols, constellation):
    """Symbols n-1 and n+1 get H(n) minus and plus half of the chosen difference."""
    rng = np.random.default_rng(DIRECTED_SEED)
    middle = [model.unpack_carrier(word) for word in symbols[1].words]
    count = len(middle)
    half = 2048
    phases = np.exp(2j * np.pi * (rng.integers(0, 4, half) / 4 + 1 / 8))
    target = np.zeros(count, dtype=complex)
    target[:half] = DIRECTED_LEVEL * phases
    target[half:] = -DIRECTED_LEVEL * phases[:count - half]
    points = np.array([complex(*model.point(carrier, constellation)) for carrier in middle])
    difference = 16 * target * np.conj(points) / np.abs(points) ** 2
    step_re = np.round(difference.real / 2).astype(int)
    step_im = np.round(difference.imag / 2).astype(int)
    words = [list(symbol.words) for symbol in symbols]
    for n, sign in ((0, -1), (2, 1)):
        words[n] = [with_channel(word, carrier.h_re + sign * int(re), carrier.h_im + sign * int(im))
                    for word, carrier, re, im in zip(words[n], middle, step_re, step_im)]
    return words


def case_words(case, table):
    symbols = channel.simulate(case.mode, case.constellation, case.guard, case.count,
                               DOPPLER, SNR_DB, case.seed, case.unused_bits)
    if case.directed:
        words = directed_words(symbols, case.constellation)
    else:
        words = [symbol.words for symbol in symbols]
    breaks = () if case.gap is None else (case.gap,)
    output, cancelled = model.symbol_stream(words, breaks, case.mode, case.constellation,
                                            case.guard, table)
    return words, output, cancelled


def write_lines(path, values, digits):
    path.write_text(''.join(f'{value:0{digits}x}\n' for value in values))


def write_case(folder, case, table):
    words, output, cancelled = case_words(case, table)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / 'eq.hex', [word for symbol in words for word in symbol], 16)
    write_lines(folder / 'dm.hex', output, 11)
    header = [case.mode, case.constellation, case.guard, case.count,
              model.CARRIERS[case.mode], cancelled,
              NO_GAP if case.gap is None else case.gap]
    header += [0] * (CASE_LINES - len(header))
    write_lines(folder / 'case.hex', header, 4)
    return cancelled


README_HEAD = """\
Test cases
==========

Every file in this folder is written by ``model/gen_cases.py`` from the
bit-true model and must not be edited. To change a case, change the generator
and run it again (``python3 model/gen_cases.py``).
``python3 model/gen_cases.py --check`` regenerates the cases in a temporary
folder and fails on any difference from this folder.

Files
-----

Every file is read with ``$readmemh`` and holds one hexadecimal word per line.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``twiddle.hex``
     - 512
     - standard twiddle table, words 0 to 511 (8 digits, cos [31:16], sin [15:0])
   * - ``<case>/eq.hex``
     - symbols x K
     - equalizer words in the order they are sent (16 digits, 62 bits)
   * - ``<case>/dm.hex``
     - symbols x K
     - expected demapper words in order (11 digits, 42 bits)
   * - ``<case>/case.hex``
     - 8
     - parameters of the case (4 digits), listed below

The lines of ``case.hex`` are:

.. list-table::
   :header-rows: 1

   * - line
     - value
   * - 0
     - mode (0 2K, 1 4K, 2 8K), as in CONTROL
   * - 1
     - constellation (0 QPSK, 1 16-QAM, 2 64-QAM)
   * - 2
     - guard (0 1/32, 1 1/16, 2 1/8, 3 1/4)
   * - 3
     - number of symbols
   * - 4
     - K, carriers per symbol
   * - 5
     - number of symbols that are cancelled
   * - 6
     - index (from 0) of the symbol after which the testbench must leave the
       equalizer idle for longer than IDLE_LIMIT, ``ffff`` for none
   * - 7
     - 0

The expected output assumes that the symbols of a case are sent in one run
from a start, with the twiddle tables holding ``twiddle.hex``, and that the
last symbol is ended by a stop or by the idle limit. No other pause may be
longer than IDLE_LIMIT. The first symbol, the last one and the symbol before
the gap are therefore sent as they came, and every other symbol is cancelled.

Cases
-----

The symbols come from ``model/channel.py``, a typical urban six-path channel
in which every path gain changes sample by sample (maximum Doppler shift
{doppler} of the carrier spacing) with white noise at {snr:g} dB SNR. Its
continual pilot and TPS positions are the 2K positions of EN 300 744, repeated
every 1,704 carriers in 4K and 8K.

.. list-table::
   :header-rows: 1

   * - case
     - mode
     - constellation
     - guard
     - symbols
     - cancelled
     - notes
"""

MODE_NAMES = ('2K', '4K', '8K')
CONSTELLATION_NAMES = ('QPSK', '16-QAM', '64-QAM')
GUARD_NAMES = ('1/32', '1/16', '1/8', '1/4')
NOTES = {
    'workload_4k': 'paced workload',
    'qpsk_2k': 'unused decision bits random',
    'qam16_4k': 'unused decision bits random',
    'pass_8k': 'pass-through, unused decision bits random',
    'gap_2k': 'idle gap after symbol 1, so symbol 2 is a first symbol',
    'twiddle_4k': 'directed, see below',
}

README_TAIL = """
In the cases marked random, the decision bits that the canceller must ignore
(the high index bits of QPSK and 16-QAM, and all but bit 0 of decision I of a
pilot or TPS carrier) are random. A cancelled symbol has them written 0 on its
data carriers, and every other word keeps them.

In ``twiddle_4k`` the channel estimates of symbols 0 and 2 are those of
symbol 1 minus and plus half of a chosen difference. The derivative pass then
writes about {level} u into bin b and -{level} u into bin b + 2048, with u a random odd
multiple of 45 degrees, so every butterfly of the first IFFT stage multiplies
a difference of close to full scale. Every twiddle exponent meets large
operands, including P = 0 and P = 1,024 (exact rotations) and P = 512 (the 45
degree word). A change of {lsb} LSB in the cosine or sine of any one table word
changes the demapper output of symbol 1, and so does a rounded rotation in
place of an exact one or the 45 degree word read as angle 0.
"""


def write_readme(folder, cancelled_counts):
    text = README_HEAD.format(doppler=DOPPLER, snr=SNR_DB)
    for case in CASES:
        cancelled = cancelled_counts[case.name]
        text += (f'   * - ``{case.name}``\n'
                 f'     - {MODE_NAMES[case.mode]}\n'
                 f'     - {CONSTELLATION_NAMES[case.constellation]}\n'
                 f'     - {GUARD_NAMES[case.guard]}\n'
                 f'     - {case.count}\n'
                 f'     - {cancelled}\n'
                 f'     - {NOTES[case.name]}\n')
    text += README_TAIL.format(level=f'{DIRECTED_LEVEL:,}', lsb=DIRECTED_COVERAGE_LSB)
    (folder / 'README.rst').write_text(text)


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    table = model.twiddle_table()
    write_lines(folder / 'twiddle.hex', table, 8)
    cancelled_counts = {}
    for case in CASES:
        cancelled_counts[case.name] = write_case(folder / case.name, case, table)
        print(f'{case.name}: {case.count} symbols, {cancelled_counts[case.name]} cancelled')
    write_readme(folder, cancelled_counts)


def compare(expected, actual):
    """Number of files that differ between two case folders, with a line for each."""
    expected_files = {path.relative_to(expected) for path in expected.rglob('*') if path.is_file()}
    actual_files = {path.relative_to(actual) for path in actual.rglob('*') if path.is_file()}
    faults = 0
    for name in sorted(expected_files - actual_files):
        print(f'missing in {actual}: {name}')
        faults += 1
    for name in sorted(actual_files - expected_files):
        print(f'not generated: {name}')
        faults += 1
    for name in sorted(expected_files & actual_files):
        new = (expected / name).read_bytes()
        old = (actual / name).read_bytes()
        if new == old:
            continue
        faults += 1
        new, old = new.splitlines(), old.splitlines()
        line = next((i for i, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
        print(f'differs: {name} from line {line + 1} ({len(old)} lines, {len(new)} expected)')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare')
    parser.add_argument('--cases', type=Path, default=CASES_DIR, help='case folder')
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.cases)
        return 0

    if not arguments.cases.is_dir():
        print(f'CASES FAIL: no folder {arguments.cases}')
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        faults = compare(Path(scratch), arguments.cases)
    print('CASES PASS' if faults == 0 else f'CASES FAIL: {faults} files differ')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
