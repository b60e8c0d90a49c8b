#!/usr/bin/env python3
"""MER before and after cancellation, bit-true model against the float reference."""

import argparse
import sys

import numpy as np

import channel
import ici_model as model
import reference

MODE_NAMES = {model.MODE_2K: '2K', model.MODE_4K: '4K'}
CONSTELLATION_NAMES = {model.QPSK: 'QPSK', model.QAM16: '16-QAM', model.QAM64: '64-QAM'}
GUARD_NAMES = ('1/32', '1/16', '1/8', '1/4')


def demapper_points(words):
    return np.array([complex(*model.unpack_output(model.output_word(word))[:2])
                     for word in words]) / 1024


def mer(symbols, estimates, weighted):
    """MER in dB over the data carriers, optionally weighted by |H|^2."""
    signal = error = 0.0
    for symbol, estimate in zip(symbols, estimates):
        data = symbol.classes == model.DATA
        weight = np.abs(symbol.channel[data]) ** 2 if weighted else 1.0
        signal += np.sum(weight * np.abs(symbol.points[data]) ** 2)
        error += np.sum(weight * np.abs(estimate[data] - symbol.points[data]) ** 2)
    return 10 * np.log10(signal / error)


def measure(mode, constellation, guard, doppler, snr_db, count, seed, ramp_guard=None):
    """MER of the cancelled symbols of one stream, before and after, both models."""
    ramp_guard = guard if ramp_guard is None else ramp_guard
    symbols = channel.simulate(mode, constellation, guard, count, doppler, snr_db, seed)
    table = model.twiddle_table()
    middle = symbols[1:-1]
    estimates = {key: [] for key in ('bit before', 'bit after', 'float before', 'float after')}
    for n in range(1, count - 1):
        previous, current, following = symbols[n - 1], symbols[n], symbols[n + 1]
        words = model.cancel_symbol(previous.words, current.words, following.words,
                                    mode, constellation, ramp_guard, table)
        estimates['bit before'].append(demapper_points(current.words))
        estimates['bit after'].append(demapper_points(words))
        cleaned, _ = reference.cancel(previous, current, following, mode, constellation, ramp_guard)
        estimates['float before'].append(current.received / current.channel)
        estimates['float after'].append(cleaned / current.channel)
    return {(key, weighted): mer(middle, values, weighted)
            for key, values in estimates.items() for weighted in (True, False)}


def print_table(title, rows, weighted):
    print(title)
    print(f'{"mode":4} {"constellation":13} {"fd Tu":>5} {"guard":>5} {"G of":>5} | '
          f'{"bit-true before":>15} {"after":>6} {"gain":>6} | {"float before":>12} {"after":>6} {"gain":>6}')
    for label, result in rows:
        values = [result[(key, weighted)] for key in ('bit before', 'bit after', 'float before', 'float after')]
        print(f'{label} | {values[0]:15.2f} {values[1]:6.2f} {values[1] - values[0]:+6.2f} | '
              f'{values[2]:12.2f} {values[3]:6.2f} {values[3] - values[2]:+6.2f}')
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--snr', type=float, default=27.0, help='SNR in dB')
    parser.add_argument('--symbols', type=int, default=8, help='symbols per stream')
    parser.add_argument('--guard', type=int, default=0, help='guard field of the main table')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    rows = []
    for mode in (model.MODE_2K, model.MODE_4K):
        for doppler in (0.05, 0.1):
            for constellation in (model.QPSK, model.QAM16, model.QAM64):
                seed = arguments.seed + 10 * mode + int(100 * doppler) + 1000 * constellation
                result = measure(mode, constellation, arguments.guard, doppler, arguments.snr,
                                 arguments.symbols, seed)
                label = (f'{MODE_NAMES[mode]:4} {CONSTELLATION_NAMES[constellation]:13} {doppler:5.2f} '
                         f'{GUARD_NAMES[arguments.guard]:>5} {GUARD_NAMES[arguments.guard]:>5}')
                rows.append((label, result))
                print(f'done {label}', file=sys.stderr, flush=True)

    guard_rows = []
    for constellation in (model.QPSK, model.QAM16, model.QAM64):
        seed = arguments.seed + 5000 + 1000 * constellation
        for ramp_guard in (3, 0):
            result = measure(model.MODE_4K, constellation, 3, 0.1, arguments.snr,
                             arguments.symbols, seed, ramp_guard)
            label = (f'{"4K":4} {CONSTELLATION_NAMES[constellation]:13} {0.1:5.2f} '
                     f'{"1/4":>5} {GUARD_NAMES[ramp_guard]:>5}')
            guard_rows.append((label, result))
            print(f'done {label}', file=sys.stderr, flush=True)

    print(f'SNR {arguments.snr:g} dB, {arguments.symbols - 2} cancelled symbols per row, '
          f'MER over data carriers in dB\n')
    print_table('MER weighted by |H|^2', rows, True)
    print_table('MER, plain mean', rows, False)
    print_table('Guard check, MER weighted by |H|^2 (ramp gain G of the right guard and of 1/32)',
                guard_rows, True)
    print_table('Guard check, MER, plain mean', guard_rows, False)
    return 0


if __name__ == '__main__':
    sys.exit(main())
