"""DVB-H symbols through a simulated time-varying multipath channel."""

import numpy as np

import ici_model as model

GUARD_FRACTION = (1 / 32, 1 / 16, 1 / 8, 1 / 4)
FFT_SIZE = {model.MODE_2K: 2048, model.MODE_4K: 4096, model.MODE_8K: 8192}
SAMPLE_RATE = 64e6 / 7

# Continual pilot and TPS carriers of the 2K mode (EN 300 744, tables 7 and 8)
CONTINUAL_2K = (
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704)
TPS_2K = (
    34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
    1469, 1594, 1687)

# Typical urban six-path profile (COST 207): delay in us, power in dB
TYPICAL_URBAN = ((0.0, -3.0), (0.2, 0.0), (0.5, -2.0), (1.6, -6.0), (2.3, -8.0), (5.0, -10.0))
SINUSOIDS = 16


def carrier_classes(mode, symbol_index):
    """Class of every active carrier of a symbol.

    The 4K and 8K continual pilot and TPS sets are the 2K sets repeated
    every 1,704 carriers, which gives their DVB-T counts (89 and 177
    continual, 34 and 68 TPS) at close to their real positions.
    """
    count = model.CARRIERS[mode]
    segments = (count - 1) // 1704
    classes = np.zeros(count, dtype=int)
    classes[3 * (symbol_index % 4)::12] = model.SCATTERED
    for segment in range(segments):
        classes[[1704 * segment + k for k in CONTINUAL_2K]] = model.CONTINUAL
        classes[[1704 * segment + k for k in TPS_2K]] = model.TPS
    return classes


def reference_sequence(count):
    """Pilot reference bits w_k from the PRBS x^11 + x^2 + 1."""
    register = [1] * 11
    bits = np.zeros(count, dtype=int)
    for k in range(count):
        bits[k] = register[10]
        feedback = register[10] ^ register[8]
        register = [feedback] + register[:10]
    return bits


def axis_levels(constellation):
    levels = model.LEVELS[constellation]
    scale = {model.QPSK: 1 / np.sqrt(2), model.QAM16: 1 / np.sqrt(10),
             model.QAM64: 1 / np.sqrt(42)}[constellation]
    return levels, scale


def tap_gains(rng, times, doppler, size):
    """Complex gain of every path at every sample, Jakes sum of sinusoids.

    doppler is the maximum Doppler shift times the useful symbol time.
    """
    delays = np.array([round(delay * 1e-6 * SAMPLE_RATE) for delay, _ in TYPICAL_URBAN])
    powers = np.array([10 ** (power / 10) for _, power in TYPICAL_URBAN])
    powers /= powers.sum()
    gains = np.zeros((len(delays), len(times)), dtype=complex)
    for path in range(len(delays)):
        angles = rng.uniform(0, 2 * np.pi, SINUSOIDS)
        phases = rng.uniform(0, 2 * np.pi, SINUSOIDS)
        shifts = doppler / size * np.cos(angles)
        rays = np.exp(1j * (2 * np.pi * np.outer(shifts, times) + phases[:, None]))
        gains[path] = np.sqrt(powers[path] / SINUSOIDS) * rays.sum(axis=0)
    return delays, gains


class Symbol:
    """One received symbol: truth, float values and equalizer words."""

    def __init__(self, points, classes, received, channel, words):
        self.points = points
        self.classes = classes
        self.received = received
        self.channel = channel
        self.words = words


def simulate(mode, constellation, guard, count, doppler, snr_db, seed, unused_bits=False):
    """Symbols 0 .. count-1 of a stream, with the equalizer words quantized.

    Y is the FFT of the exact received samples (every path gain varies
    sample by sample) plus white noise, and H is the channel at the
    window centre (sample N/2 of the window).
    """
    rng = np.random.default_rng(seed)
    size = FFT_SIZE[mode]
    carriers = model.CARRIERS[mode]
    guard_samples = int(size * GUARD_FRACTION[guard])
    period = size + guard_samples
    frequencies = np.arange(carriers) - (carriers - 1) // 2
    bins = frequencies % size
    pilot_signs = 1 - 2 * reference_sequence(carriers)
    levels, scale = axis_levels(constellation)

    # Transmitted points
    all_points, all_classes, all_indices = [], [], []
    for n in range(count):
        classes = carrier_classes(mode, n)
        indices = rng.integers(0, levels, size=(carriers, 2))
        points = ((2 * indices[:, 0] - (levels - 1)) + 1j * (2 * indices[:, 1] - (levels - 1))) * scale
        tps_sign = rng.choice((-1, 1))
        pilots = classes != model.DATA
        points[pilots] = pilot_signs[pilots] * np.where(classes[pilots] == model.TPS, tps_sign, 4 / 3)
        all_points.append(points)
        all_classes.append(classes)
        all_indices.append(indices)

    # Transmitted samples with cyclic prefix
    signal = np.zeros(count * period, dtype=complex)
    for n, points in enumerate(all_points):
        spectrum = np.zeros(size, dtype=complex)
        spectrum[bins] = points
        useful = np.fft.ifft(spectrum) * size
        signal[n * period:(n + 1) * period] = np.concatenate((useful[-guard_samples:], useful))

    # Channel
    times = np.arange(count * period)
    delays, gains = tap_gains(rng, times, doppler, size)
    received = np.zeros_like(signal)
    for path, delay in enumerate(delays):
        received[delay:] += gains[path, delay:] * signal[:len(signal) - delay]

    noise_scale = np.sqrt(10 ** (-snr_db / 10) / 2)
    symbols = []
    for n in range(count):
        start = n * period + guard_samples
        spectrum = np.fft.fft(received[start:start + size]) / size
        values = spectrum[bins] + noise_scale * (rng.standard_normal(carriers)
                                                 + 1j * rng.standard_normal(carriers))
        centre = start + size // 2
        channel = (gains[:, centre, None]
                   * np.exp(-2j * np.pi * np.outer(delays, frequencies) / size)).sum(axis=0)
        words = equalizer_words(values, channel, all_classes[n], all_points[n],
                                constellation, rng if unused_bits else None)
        symbols.append(Symbol(all_points[n], all_classes[n], values, channel, words))
    return symbols


def quantize(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(np.floor(values * 256 + 0.5), -top - 1, top).astype(int)


def equalizer_words(values, channel, classes, points, constellation, rng=None):
    """Words as the equalizer sends them, decisions sliced from Y/H.

    With rng given, the decision bits that the canceller must ignore are
    filled at random.
    """
    y_re, y_im = quantize(values.real, 12), quantize(values.imag, 12)
    h_re, h_im = quantize(channel.real, 11), quantize(channel.imag, 11)
    words = []
    for c in range(len(values)):
        energy = int(h_re[c]) ** 2 + int(h_im[c]) ** 2
        csi = min(255, (64 * energy + 32768) >> 16)
        if classes[c] == model.DATA:
            decision_i, decision_q = model.decide(int(y_re[c]), int(y_im[c]), int(h_re[c]),
                                                  int(h_im[c]), constellation)
            if rng is not None:
                spare = model.LEVELS[constellation]
                decision_i += spare * int(rng.integers(0, 8 // spare))
                decision_q += spare * int(rng.integers(0, 8 // spare))
        else:
            decision_i, decision_q = int(points[c].real > 0), 0
            if rng is not None:
                decision_i += 2 * int(rng.integers(0, 4))
                decision_q = int(rng.integers(0, 8))
        carrier = model.Carrier(int(y_re[c]), int(y_im[c]), int(h_re[c]), int(h_im[c]),
                                csi, int(classes[c]), decision_i, decision_q)
        words.append(model.pack_carrier(carrier))
    return words
