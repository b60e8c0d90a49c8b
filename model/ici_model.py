"""Bit-true model of the Ottrelite-ICI canceller."""

import math
from typing import NamedTuple

MODE_2K, MODE_4K, MODE_8K = 0, 1, 2
QPSK, QAM16, QAM64 = 0, 1, 2
DATA, CONTINUAL, SCATTERED, TPS = 0, 1, 2, 3

CARRIERS = {MODE_2K: 1705, MODE_4K: 3409, MODE_8K: 6817}
TRANSFORM_SIZE = {MODE_2K: 2048, MODE_4K: 4096}
STAGES = {MODE_2K: 11, MODE_4K: 12}

# Constellation points and slicer levels
LEVELS = {QPSK: 2, QAM16: 4, QAM64: 8}
AXIS_VALUES = {QPSK: (45,), QAM16: (20, 61), QAM64: (10, 30, 49, 69)}
PILOT_VALUE = 85
TPS_VALUE = 64
SLICER_SCALE = {QPSK: 2896, QAM16: 1295, QAM64: 632}

# Ramp gain G by guard field (1/32, 1/16, 1/8, 1/4)
RAMP_GAIN = (15888, 15420, 14564, 13107)

TABLE_WORDS = 512


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Words

class Carrier(NamedTuple):
    y_re: int
    y_im: int
    h_re: int
    h_im: int
    csi: int
    carrier_class: int
    decision_i: int
    decision_q: int


def unpack_carrier(word):
    return Carrier(
        y_re=signed(word >> 50, 12),
        y_im=signed(word >> 38, 12),
        h_re=signed(word >> 27, 11),
        h_im=signed(word >> 16, 11),
        csi=(word >> 8) & 0xFF,
        carrier_class=(word >> 6) & 3,
        decision_i=(word >> 3) & 7,
        decision_q=word & 7,
    )


def pack_carrier(carrier):
    """Equalizer word, which is also the buffer word with its spare bits 0."""
    return ((carrier.y_re & 0xFFF) << 50
            | (carrier.y_im & 0xFFF) << 38
            | (carrier.h_re & 0x7FF) << 27
            | (carrier.h_im & 0x7FF) << 16
            | (carrier.csi & 0xFF) << 8
            | (carrier.carrier_class & 3) << 6
            | (carrier.decision_i & 7) << 3
            | (carrier.decision_q & 7))


def pack_sample(re, im):
    """Work RAM or twiddle word, re (or cos) in the high half."""
    return (re & 0xFFFF) << 16 | (im & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def transform_size(mode):
    return TRANSFORM_SIZE[mode], STAGES[mode]


# Constellation points

def axis_value(index, constellation):
    levels = LEVELS[constellation]
    level = 2 * (index % levels) - (levels - 1)
    value = AXIS_VALUES[constellation][abs(level) // 2]
    return value if level > 0 else -value


def point(carrier, constellation):
    """Point X of a carrier's decision, 64 as unity."""
    if carrier.carrier_class == DATA:
        return (axis_value(carrier.decision_i, constellation),
                axis_value(carrier.decision_q, constellation))
    magnitude = TPS_VALUE if carrier.carrier_class == TPS else PILOT_VALUE
    if carrier.decision_i & 1:
        return magnitude, 0
    return -magnitude, 0


# Derivative pass

def derivative(words_prev, words_next, words_now, constellation, mode):
    """Work RAM contents after the derivative pass of symbol n."""
    size, _ = transform_size(mode)
    work = [0] * size
    for c, word in enumerate(words_now):
        now = unpack_carrier(word)
        prev = unpack_carrier(words_prev[c])
        following = unpack_carrier(words_next[c])
        diff_re = following.h_re - prev.h_re
        diff_im = following.h_im - prev.h_im
        x_re, x_im = point(now, constellation)
        product_re = diff_re * x_re - diff_im * x_im
        product_im = diff_re * x_im + diff_im * x_re
        work[c] = pack_sample(round_shift(product_re, 4), round_shift(product_im, 4))
    return work


# Twiddles

def twiddle_table():
    """Standard table contents, word m-1 for angle m/4096 of a turn."""
    table = []
    for m in range(1, TABLE_WORDS + 1):
        angle = 2 * math.pi * m / 4096
        cos = min(math.floor(32768 * math.cos(angle) + 0.5), 32767)
        sin = math.floor(32768 * math.sin(angle) + 0.5)
        table.append(pack_sample(cos, sin))
    return table


def fold(p, table, inverse):
    """Twiddle for exponent P, W+ when inverse (IFFT), else W- (FFT).

    Returns (cos, sin, exact). An exact rotation has cos and sin in
    {-1, 0, 1} with unity 1; a table rotation has them with unity 2^15.
    """
    octant = (p >> 9) & 7
    rest = p & 511
    if octant % 2 == 0 and rest == 0:
        cos, sin = ((1, 0), (0, 1), (-1, 0), (0, -1))[octant // 2]
        exact = True
    else:
        index = rest if octant % 2 == 0 else 512 - rest
        c, s = unpack_sample(table[index - 1])
        cos, sin = ((c, s), (s, c), (-s, c), (-c, s),
                    (-c, -s), (-s, -c), (s, -c), (c, -s))[octant]
        exact = False
    if not inverse:
        sin = -sin
    return cos, sin, exact


def rotate(re, im, twiddle):
    cos, sin, exact = twiddle
    if exact:
        return re * cos - im * sin, re * sin + im * cos
    return (round_shift(re * cos - im * sin, 15),
            round_shift(re * sin + im * cos, 15))


# Centred ramp

def rho(t, mode, guard):
    size, _ = transform_size(mode)
    u = (t - size // 2) * 4096 // size
    return round_shift(u * RAMP_GAIN[guard], 10)


def ramp(re, im, factor):
    return round_shift(re * factor, 15), round_shift(im * factor, 15)


# Transform

def finish(value, stage):
    if stage % 2:
        value = round_shift(value, 1)
    return saturate(value, 16)


def ifft_stage(samples, stage, mode, guard, table):
    size, stages = transform_size(mode)
    span = 1 << (stages - 1 - stage)
    result = list(samples)
    for a in range(size):
        if a & span:
            continue
        x_re, x_im = samples[a]
        y_re, y_im = samples[a + span]
        sum_re, sum_im = x_re + y_re, x_im + y_im
        diff_re, diff_im = x_re - y_re, x_im - y_im
        if stage < stages - 1:
            p = (a % span) * (1 << stage) * 4096 // size
            diff_re, diff_im = rotate(diff_re, diff_im, fold(p, table, True))
        else:
            factor = rho(bit_reverse(a, stages), mode, guard)
            sum_re, sum_im = ramp(sum_re, sum_im, factor)
        result[a] = finish(sum_re, stage), finish(sum_im, stage)
        result[a + span] = finish(diff_re, stage), finish(diff_im, stage)
    return result


def fft_stage(samples, stage, mode, guard, table):
    size, stages = transform_size(mode)
    span = 1 << stage
    result = list(samples)
    for a in range(size):
        if a & span:
            continue
        x_re, x_im = samples[a]
        y_re, y_im = samples[a + span]
        if stage == 0:
            factor = rho(bit_reverse(a + span, stages), mode, guard)
            y_re, y_im = ramp(y_re, y_im, factor)
        else:
            p = (a % span) * (size // (2 * span)) * 4096 // size
            y_re, y_im = rotate(y_re, y_im, fold(p, table, False))
        result[a] = finish(x_re + y_re, stage), finish(x_im + y_im, stage)
        result[a + span] = finish(x_re - y_re, stage), finish(x_im - y_im, stage)
    return result


def transform_stages(work, mode, guard, table):
    """Work RAM after each IFFT stage and then each FFT stage (2L lists)."""
    _, stages = transform_size(mode)
    samples = [unpack_sample(word) for word in work]
    snapshots = []
    for stage in range(stages):
        samples = ifft_stage(samples, stage, mode, guard, table)
        snapshots.append([pack_sample(re, im) for re, im in samples])
    for stage in range(stages):
        samples = fft_stage(samples, stage, mode, guard, table)
        snapshots.append([pack_sample(re, im) for re, im in samples])
    return snapshots


def transform(work, mode, guard, table):
    """Work RAM after IFFT, ramp and FFT."""
    return transform_stages(work, mode, guard, table)[-1]


# Subtract and decide

def correlate(y_re, y_im, h_re, h_im):
    """P = Y conj(H) and E = |H|^2."""
    return (y_re * h_re + y_im * h_im,
            y_im * h_re - y_re * h_im,
            h_re * h_re + h_im * h_im)


def slice_axis(product, energy, constellation):
    half = LEVELS[constellation] // 2
    scale = SLICER_SCALE[constellation]
    return sum(1 for m in range(-(half - 1), half)
               if 4096 * product >= 2 * m * scale * energy)


def decide(y_re, y_im, h_re, h_im, constellation):
    p_re, p_im, energy = correlate(y_re, y_im, h_re, h_im)
    return (slice_axis(p_re, energy, constellation),
            slice_axis(p_im, energy, constellation))


def writeback(word, ici, constellation, mode):
    """New buffer word of a carrier from its work RAM word after the FFT."""
    _, stages = transform_size(mode)
    carrier = unpack_carrier(word)
    ici_re, ici_im = unpack_sample(ici)
    y_re = saturate(carrier.y_re - round_shift(ici_re, 16 - stages), 12)
    y_im = saturate(carrier.y_im - round_shift(ici_im, 16 - stages), 12)
    decision_i, decision_q = carrier.decision_i, carrier.decision_q
    if carrier.carrier_class == DATA:
        decision_i, decision_q = decide(y_re, y_im, carrier.h_re, carrier.h_im, constellation)
    return pack_carrier(carrier._replace(y_re=y_re, y_im=y_im,
                                         decision_i=decision_i, decision_q=decision_q))


# Output stage

def reciprocal(energy):
    """Normalized reciprocal of E: (r, s) with 1/E close to r / 2^(s + 12)."""
    shift = energy.bit_length() - 1
    mantissa = (energy << (21 - shift)) >> 10
    return ((1 << 23) - 1) // mantissa, shift


def output_word(word):
    """Demapper word of a buffer (or equalizer) word."""
    carrier = unpack_carrier(word)
    p_re, p_im, energy = correlate(carrier.y_re, carrier.y_im, carrier.h_re, carrier.h_im)
    z_re = z_im = 0
    if energy:
        factor, shift = reciprocal(energy)
        z_re = saturate(round_shift(p_re * factor, shift + 2), 13)
        z_im = saturate(round_shift(p_im * factor, shift + 2), 13)
    return ((z_re & 0x1FFF) << 29
            | (z_im & 0x1FFF) << 16
            | carrier.csi << 8
            | carrier.carrier_class << 6
            | carrier.decision_i << 3
            | carrier.decision_q)


def unpack_output(word):
    """(Z re, Z im, CSI, class, decision) of a demapper word."""
    return (signed(word >> 29, 13), signed(word >> 16, 13),
            (word >> 8) & 0xFF, (word >> 6) & 3, word & 0x3F)


# Symbol stream

def cancel_symbol(words_prev, words_now, words_next, mode, constellation, guard, table):
    """Buffer words of symbol n after its iteration."""
    work = derivative(words_prev, words_next, words_now, constellation, mode)
    work = transform(work, mode, guard, table)
    return [writeback(word, work[c], constellation, mode) for c, word in enumerate(words_now)]


def stream_roles(count, breaks):
    """True for each symbol that is cancelled, False for one sent as it came.

    breaks holds the indices of symbols followed by an idle gap longer than
    the idle limit, or by a stop and a start.
    """
    roles = []
    first = True
    for n in range(count):
        has_successor = n + 1 < count and n not in breaks
        roles.append(not first and has_successor)
        first = not has_successor
    return roles


def symbol_stream(symbols, breaks, mode, constellation, guard, table):
    """Demapper words and count of cancelled symbols for a list of symbols."""
    output = []
    if mode == MODE_8K:
        for words in symbols:
            output.extend(output_word(word) for word in words)
        return output, 0

    roles = stream_roles(len(symbols), set(breaks))
    for n, words in enumerate(symbols):
        if roles[n]:
            words = cancel_symbol(symbols[n - 1], words, symbols[n + 1],
                                  mode, constellation, guard, table)
        output.extend(output_word(word) for word in words)
    return output, sum(roles)
