#!/usr/bin/env python3
"""Checks that every twiddle table word of the directed case reaches the demapper output."""

import argparse
import sys

import numpy as np

import gen_cases
import ici_model as model


# Vector form of the cancelled symbol, checked against ici_model before use

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def unpack(words):
    words = np.array(words, dtype=np.int64)

    def field(shift, bits):
        value = (words >> shift) & ((1 << bits) - 1)
        return value - ((value >> (bits - 1)) << bits)

    return {'y_re': field(50, 12), 'y_im': field(38, 12), 'h_re': field(27, 11),
            'h_im': field(16, 11), 'class': (words >> 6) & 3,
            'decision_i': (words >> 3) & 7, 'decision_q': words & 7}


def folded(table, rounded_exact=False, wrapped_diagonal=False):
    """W+ for every exponent P, as cos, sin and an exact flag."""
    cos = np.zeros(4096, dtype=np.int64)
    sin = np.zeros(4096, dtype=np.int64)
    exact = np.zeros(4096, dtype=bool)
    for p in range(4096):
        c, s, e = model.fold(p, table, True)
        octant = p >> 9
        if wrapped_diagonal and octant % 2 and p & 511 == 0:
            c, s = ((32767, 0), (0, 32767), (-32767, 0), (0, -32767))[octant // 2]
        if rounded_exact and e:
            c, s, e = 32767 * c, 32767 * s, False
        cos[p], sin[p], exact[p] = c, s, e
    return cos, sin, exact


def rotate(re, im, cos, sin, exact):
    product_re = re * cos - im * sin
    product_im = re * sin + im * cos
    return (np.where(exact, product_re, round_shift(product_re, 15)),
            np.where(exact, product_im, round_shift(product_im, 15)))


def finish(value, stage):
    if stage % 2:
        value = round_shift(value, 1)
    return saturate(value, 16)


class Chain:
    def __init__(self, case, words):
        self.case = case
        self.size, self.stages = model.transform_size(case.mode)
        self.previous, self.current, self.following = (unpack(symbol) for symbol in words[:3])
        self.rho = np.array([model.rho(t, case.mode, case.guard) for t in range(self.size)])
        self.reverse = np.array([model.bit_reverse(a, self.stages) for a in range(self.size)])
        energy = self.current['h_re'] ** 2 + self.current['h_im'] ** 2
        pairs = [model.reciprocal(int(e)) if e else (0, 0) for e in energy]
        self.energy = energy
        self.factor = np.array([factor for factor, _ in pairs])
        self.shift = np.array([shift for _, shift in pairs])

    def derivative(self):
        now = self.current
        constellation = self.case.constellation
        levels = model.LEVELS[constellation]
        values = np.array(model.AXIS_VALUES[constellation])

        def axis(index):
            level = 2 * (index % levels) - (levels - 1)
            value = values[np.abs(level) // 2]
            return np.where(level > 0, value, -value)

        pilot = now['class'] != model.DATA
        magnitude = np.where(now['class'] == model.TPS, model.TPS_VALUE, model.PILOT_VALUE)
        x_re = np.where(pilot, np.where(now['decision_i'] & 1, magnitude, -magnitude), axis(now['decision_i']))
        x_im = np.where(pilot, 0, axis(now['decision_q']))
        d_re = self.following['h_re'] - self.previous['h_re']
        d_im = self.following['h_im'] - self.previous['h_im']
        count = len(x_re)
        re = np.zeros(self.size, dtype=np.int64)
        im = np.zeros(self.size, dtype=np.int64)
        re[:count] = round_shift(d_re * x_re - d_im * x_im, 4)
        im[:count] = round_shift(d_re * x_im + d_im * x_re, 4)
        return re, im

    def transform(self, re, im, twiddles):
        cos, sin, exact = twiddles
        size, stages = self.size, self.stages
        index = np.arange(size)
        for stage in range(stages):
            span = 1 << (stages - 1 - stage)
            a = index[(index & span) == 0]
            b = a + span
            sum_re, sum_im = re[a] + re[b], im[a] + im[b]
            diff_re, diff_im = re[a] - re[b], im[a] - im[b]
            if stage < stages - 1:
                p = (a % span) * (1 << stage) * 4096 // size
                diff_re, diff_im = rotate(diff_re, diff_im, cos[p], sin[p], exact[p])
            else:
                factor = self.rho[self.reverse[a]]
                sum_re, sum_im = round_shift(sum_re * factor, 15), round_shift(sum_im * factor, 15)
            re[a], im[a] = finish(sum_re, stage), finish(sum_im, stage)
            re[b], im[b] = finish(diff_re, stage), finish(diff_im, stage)
        for stage in range(stages):
            span = 1 << stage
            a = index[(index & span) == 0]
            b = a + span
            if stage == 0:
                factor = self.rho[self.reverse[b]]
                y_re, y_im = round_shift(re[b] * factor, 15), round_shift(im[b] * factor, 15)
            else:
                p = (a % span) * (size // (2 * span)) * 4096 // size
                y_re, y_im = rotate(re[b], im[b], cos[p], -sin[p], exact[p])
            x_re, x_im = re[a], im[a]
            re[a], im[a] = finish(x_re + y_re, stage), finish(x_im + y_im, stage)
            re[b], im[b] = finish(x_re - y_re, stage), finish(x_im - y_im, stage)
        return re, im

    def output(self, twiddles):
        """Y', decisions and Z of every carrier of the cancelled symbol."""
        now = self.current
        count = len(now['y_re'])
        constellation = self.case.constellation
        work_re, work_im = self.transform(*self.derivative(), twiddles)
        y_re = saturate(now['y_re'] - round_shift(work_re[:count], 16 - self.stages), 12)
        y_im = saturate(now['y_im'] - round_shift(work_im[:count], 16 - self.stages), 12)
        p_re = y_re * now['h_re'] + y_im * now['h_im']
        p_im = y_im * now['h_re'] - y_re * now['h_im']
        half = model.LEVELS[constellation] // 2
        thresholds = 2 * np.arange(-(half - 1), half) * model.SLICER_SCALE[constellation]
        limits = thresholds[None, :] * self.energy[:, None]
        data = now['class'] == model.DATA
        decision_i = np.where(data, (4096 * p_re[:, None] >= limits).sum(1), now['decision_i'])
        decision_q = np.where(data, (4096 * p_im[:, None] >= limits).sum(1), now['decision_q'])
        z_re = np.where(self.energy > 0, saturate(round_shift(p_re * self.factor, self.shift + 2), 13), 0)
        z_im = np.where(self.energy > 0, saturate(round_shift(p_im * self.factor, self.shift + 2), 13), 0)
        return np.stack((z_re, z_im, decision_i, decision_q))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', default='twiddle_4k')
    parser.add_argument('--lsb', type=int, default=gen_cases.DIRECTED_COVERAGE_LSB,
                        help='size of the change made to each cosine and sine')
    arguments = parser.parse_args()

    case = next(case for case in gen_cases.CASES if case.name == arguments.case)
    table = model.twiddle_table()
    words, output, _ = gen_cases.case_words(case, table)
    count = model.CARRIERS[case.mode]
    roles = model.stream_roles(case.count, set() if case.gap is None else {case.gap})
    if case.mode == model.MODE_8K or not any(roles):
        print(f'COVERAGE FAIL: {case.name} has no cancelled symbol')
        return 1
    symbol = roles.index(True)
    chain = Chain(case, words[symbol - 1:symbol + 2])

    # Vector chain against the model
    expected = [model.unpack_output(word) for word in output[symbol * count:(symbol + 1) * count]]
    expected = np.array([(z_re, z_im, decision >> 3, decision & 7) for z_re, z_im, _, _, decision in expected]).T
    base = chain.output(folded(table))
    if not np.array_equal(base, expected):
        print('COVERAGE FAIL: vector chain differs from the model')
        return 1

    unseen = []
    for index in range(model.TABLE_WORDS):
        cos, sin = model.unpack_sample(table[index])
        for name, delta_cos, delta_sin in (('cos', 1, 0), ('sin', 0, 1)):
            for sign in (1, -1):
                new_cos = cos + sign * arguments.lsb * delta_cos
                new_sin = sin + sign * arguments.lsb * delta_sin
                if new_cos > 32767:
                    continue
                changed = list(table)
                changed[index] = model.pack_sample(new_cos, new_sin)
                if np.array_equal(chain.output(folded(changed)), base):
                    unseen.append(f'word {index} {name} {sign * arguments.lsb:+d}')
    for variant in ('rounded_exact', 'wrapped_diagonal'):
        if np.array_equal(chain.output(folded(table, **{variant: True})), base):
            unseen.append(variant.replace('_', ' '))

    for line in unseen:
        print(f'unseen: {line}')
    if unseen:
        print(f'COVERAGE FAIL: {len(unseen)} changes leave {case.name} unchanged')
        return 1
    print(f'COVERAGE PASS: every {arguments.lsb} LSB change of a table word, a rounded exact '
          f'rotation and the 45 degree word read as angle 0 change symbol {symbol} of {case.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
