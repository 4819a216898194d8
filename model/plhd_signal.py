"""PL header test signals"""

import numpy as np

from plhd_model import HEADER_LENGTH, header_bits

TARGET_RMS = 32.0


def header_symbols(code):
    """Unit-energy pi/2-BPSK header symbols for m = 1..90."""
    bits = header_bits(code)
    out = np.empty(HEADER_LENGTH, dtype=complex)
    for m in range(1, HEADER_LENGTH + 1):
        value = (1 - 2 * bits[m - 1]) * (1 + 1j) / np.sqrt(2)
        if m % 2 == 0:
            value *= 1j
        out[m - 1] = value
    return out


def clean_symbols(count, headers, rng):
    """Random QPSK data with headers. headers is a list of (last symbol index, code).

    Headers that overlap an earlier header are added to it rather than replacing it.
    """
    data = (rng.choice([-1.0, 1.0], count) + 1j * rng.choice([-1.0, 1.0], count)) / np.sqrt(2)
    occupied = np.zeros(count, dtype=bool)
    signal = data.copy()
    for last, code in headers:
        wave = header_symbols(code)
        first = last - HEADER_LENGTH + 1
        for m in range(HEADER_LENGTH):
            n = first + m
            if n < 0 or n >= count:
                continue
            if occupied[n]:
                signal[n] += wave[m]
            else:
                signal[n] = wave[m]
                occupied[n] = True
    return signal


def channel(signal, frequency, phase, esn0_db, rng):
    """Carrier offset (cycles per symbol, scalar or per symbol), phase and AWGN at Es/N0."""
    count = len(signal)
    frequency = np.broadcast_to(np.asarray(frequency, dtype=float), (count,))
    angle = phase + 2 * np.pi * np.concatenate(([0.0], np.cumsum(frequency[:-1])))
    noise_power = 10.0 ** (-esn0_db / 10.0)
    noise = rng.normal(0.0, np.sqrt(noise_power / 2), count) + 1j * rng.normal(0.0, np.sqrt(noise_power / 2), count)
    return signal * np.exp(1j * angle) + noise, noise_power


def quantize(received, noise_power):
    """Scale to about 32 RMS per component and saturate to 8 bits."""
    gain = TARGET_RMS / np.sqrt((1.0 + noise_power) / 2)
    sym_i = np.clip(np.round(received.real * gain), -128, 127).astype(np.int64)
    sym_q = np.clip(np.round(received.imag * gain), -128, 127).astype(np.int64)
    return sym_i, sym_q


def make_symbols(count, headers, frequency, phase, esn0_db, rng):
    signal = clean_symbols(count, headers, rng)
    received, noise_power = channel(signal, frequency, phase, esn0_db, rng)
    return quantize(received, noise_power)


def periodic_headers(count, last_offset, period, code):
    """Headers whose last symbols are at last_offset + i * period."""
    headers = []
    last = last_offset % period
    while last - HEADER_LENGTH + 1 < count:
        headers.append((last, code))
        last += period
    return headers


def spread(sym_i, sym_q, idle_before, rng):
    """Per-cycle stream: idle_before[n] idle cycles before symbol n. Idle cycles carry random data."""
    idle_before = np.asarray(idle_before, dtype=np.int64)
    cycles = np.cumsum(idle_before + 1) - 1
    length = int(cycles[-1]) + 1 if len(cycles) else 0
    valid = np.zeros(length, dtype=bool)
    out_i = rng.integers(-128, 128, length)
    out_q = rng.integers(-128, 128, length)
    valid[cycles] = True
    out_i[cycles] = sym_i
    out_q[cycles] = sym_q
    return valid, out_i, out_q
