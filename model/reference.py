"""Floating-point reference of the cancellation, on unquantized values."""

import numpy as np

import channel
import ici_model as model


def ramp(mode, guard):
    """Centred ramp (t - N/2) / (2 (N + guard samples)) for H(n+1) - H(n-1)."""
    size = model.TRANSFORM_SIZE[mode]
    guard_samples = size * channel.GUARD_FRACTION[guard]
    return (np.arange(size) - size / 2) / (2 * (size + guard_samples))


def slice_points(values, constellation):
    levels, scale = channel.axis_levels(constellation)

    def axis(value):
        index = np.clip(np.floor(value / (2 * scale) + levels / 2), 0, levels - 1)
        return (2 * index - (levels - 1)) * scale

    return axis(values.real) + 1j * axis(values.imag)


def decide(symbol, constellation, received=None):
    """Points decided from Y/H, with the known values on pilot and TPS carriers."""
    received = symbol.received if received is None else received
    points = slice_points(received / symbol.channel, constellation)
    pilots = symbol.classes != model.DATA
    points[pilots] = symbol.points[pilots]
    return points


def ici_estimate(difference, points, mode, guard):
    """ICI of every active carrier from H(n+1) - H(n-1) and the points of symbol n."""
    size = model.TRANSFORM_SIZE[mode]
    spectrum = np.zeros(size, dtype=complex)
    spectrum[:len(points)] = difference * points
    return np.fft.fft(ramp(mode, guard) * np.fft.ifft(spectrum))[:len(points)]


def cancel(previous, current, following, mode, constellation, guard):
    """Y' and the new points of symbol n."""
    points = decide(current, constellation)
    ici = ici_estimate(following.channel - previous.channel, points, mode, guard)
    cleaned = current.received - ici
    return cleaned, decide(current, constellation, cleaned)
