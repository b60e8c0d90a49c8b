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
    ties: bool = False


CASES = (
    Case('workload_4k', model.MODE_4K, model.QAM64, 0, 6, 101),
    Case('qpsk_2k', model.MODE_2K, model.QPSK, 2, 4, 102, unused_bits=True),
    Case('qam16_4k', model.MODE_4K, model.QAM16, 3, 3, 103, unused_bits=True),
    Case('pass_8k', model.MODE_8K, model.QAM16, 0, 2, 104, unused_bits=True),
    Case('gap_2k', model.MODE_2K, model.QAM64, 1, 5, 105, gap=1),
    Case('twiddle_4k', model.MODE_4K, model.QAM64, 0, 3, 106, directed=True),
    Case('slicer_2k', model.MODE_2K, model.QAM64, 3, 3, 107, ties=True),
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


# Directed slicer case. Every data carrier of the cancelled symbol gets a
# channel whose kq E is a multiple of 2048 and a Y' on a decision threshold
# of the write-back, 4096 P = 2 m kq E on both axes, or one LSB of Y' away
# from it. In 64-QAM these channels are the multiples of 128 with an even
# E / 128^2. The pairs are drawn in random order, because there are more of
# them than data carriers.
TIE_CHANNELS = ((256, 0), (0, 256), (-256, 0), (0, -256), (128, 128), (-128, 128),
                (128, -128), (-128, -128), (512, 0), (0, -512), (384, 128), (-128, 384))
TIE_OFFSETS = ((0, 0), (0, 0), (1, 0), (-1, 0), (0, 1), (0, -1))


def tie_points(constellation):
    """(H, Y') pairs, each with Y' on a threshold of both axes or next to one."""
    half = model.LEVELS[constellation] // 2
    scale = model.SLICER_SCALE[constellation]
    levels = range(-(half - 1), half)
    points = []
    for h_re, h_im in TIE_CHANNELS:
        for m_re in levels:
            for m_im in levels:
                # Y' = (m_re + j m_im) kq H / 2048, where it is a whole number
                y_re = scale * (m_re * h_re - m_im * h_im)
                y_im = scale * (m_re * h_im + m_im * h_re)
                if y_re % 2048 or y_im % 2048:
                    continue
                for d_re, d_im in TIE_OFFSETS:
                    points.append(((h_re, h_im), (y_re // 2048 + d_re, y_im // 2048 + d_im)))
    return points


def tie_words(symbols, case, table):
    """Symbol 1 with its data carriers on the slicer thresholds after cancellation.

    The ICI estimate depends only on the neighbours' channel and the
    decisions of symbol 1, so it is computed first and Y is set to the
    wanted Y' plus the estimate.
    """
    _, stages = model.transform_size(case.mode)
    half = model.LEVELS[case.constellation] // 2
    scale = model.SLICER_SCALE[case.constellation]
    words = [list(symbol.words) for symbol in symbols]
    work = model.derivative(words[0], words[2], words[1], case.constellation, case.mode)
    work = model.transform(work, case.mode, case.guard, table)
    points = tie_points(case.constellation)
    order = np.random.default_rng(case.seed).permutation(len(points))
    used = []
    for c, word in enumerate(words[1]):
        carrier = model.unpack_carrier(word)
        if carrier.carrier_class != model.DATA:
            continue
        (h_re, h_im), (wanted_re, wanted_im) = points[order[len(used) % len(points)]]
        used.append(((h_re, h_im), (wanted_re, wanted_im)))
        ici_re, ici_im = model.unpack_sample(work[c])
        y_re = wanted_re + model.round_shift(ici_re, 16 - stages)
        y_im = wanted_im + model.round_shift(ici_im, 16 - stages)
        if model.saturate(y_re, 12) != y_re or model.saturate(y_im, 12) != y_im:
            raise ValueError(f'carrier {c}: Y ({y_re}, {y_im}) does not fit 12 bits')
        words[1][c] = with_channel(model.pack_carrier(carrier._replace(y_re=y_re, y_im=y_im)), h_re, h_im)
        new = model.unpack_carrier(model.writeback(words[1][c], work[c], case.constellation, case.mode))
        if (new.y_re, new.y_im) != (wanted_re, wanted_im):
            raise ValueError(f'carrier {c}: Y\' is ({new.y_re}, {new.y_im}), not ({wanted_re}, {wanted_im})')
    for axis in (0, 1):
        for m in range(-(half - 1), half):
            ties = sum(1 for (h_re, h_im), (y_re, y_im) in used
                       if 4096 * model.correlate(y_re, y_im, h_re, h_im)[axis]
                       == 2 * m * scale * (h_re * h_re + h_im * h_im))
            if ties == 0:
                raise ValueError(f'no carrier meets threshold m = {m} on axis {axis}')
    return words


def case_words(case, table):
    symbols = channel.simulate(case.mode, case.constellation, case.guard, case.count,
                               DOPPLER, SNR_DB, case.seed, case.unused_bits)
    if case.directed:
        words = directed_words(symbols, case.constellation)
    elif case.ties:
        words = tie_words(symbols, case, table)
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
    'slicer_2k': 'directed, see below',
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

In ``slicer_2k`` every data carrier of symbol 1 has a channel H that is a
multiple of 128 on each axis (such as 256 + 0j or 128 + 128j), and Y is
chosen so that Y' after cancellation meets a slicer threshold exactly,
``4096 P = 2 m kq E`` for m from -3 to 3 on both axes, or lies one LSB of Y'
to either side of it. A threshold that is met counts, so an exact tie gives
the higher level index.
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
