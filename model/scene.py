from dataclasses import dataclass, field

import numpy as np

from .arith import pack_complex
from .chip import (GAIN_BASE, REGISTER_ADDRESS, REPLICA_BASE, SETUP_REGISTERS,
                   TWIDDLE_BASE, Registers)
from .engine import REPLICA_LENGTH, SIZE

CHIRP_BANDWIDTH = 0.4


def chirp(rising=True, bandwidth=CHIRP_BANDWIDTH, length=REPLICA_LENGTH):
    """Unit-amplitude linear FM sweep from -bandwidth/2 to +bandwidth/2 cycles a sample."""
    m = np.arange(length)
    phase = np.pi * bandwidth * (m * m / length - m)
    wave = np.exp(1j * phase)
    return wave if rising else np.conj(wave)


def replica_spectrum(wave):
    """conj(H[k]) in Q1.15, scaled so that the largest component is 32767."""
    spectrum = np.conj(np.fft.fft(wave, SIZE))
    peak = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    scaled = spectrum * (32767 / peak)
    return np.round(scaled.real).astype(np.int64), np.round(scaled.imag).astype(np.int64)


def twiddle_table():
    k = np.arange(256)
    angle = 2 * np.pi * k / SIZE
    re = np.round(32767 * np.cos(angle)).astype(np.int64)
    im = np.round(-32767 * np.sin(angle)).astype(np.int64)
    return re, im


def gain_curve(start=1.0, reference=300.0):
    """Q8.8 gain rising linearly with slant range, start at r = 0 and twice that at reference."""
    centre = 8 * np.arange(256) + 4
    gain = np.round(256 * start * (1 + centre / reference)).astype(np.int64)
    return np.clip(gain, 0, 65535)


def replica_words(port_spectrum, starboard_spectrum):
    words = []
    for re, im in (port_spectrum, starboard_spectrum):
        for w in range(256):
            low = pack_complex(re[w], im[w])
            high = pack_complex(re[w + 256], im[w + 256])
            words.append((high << 32) | low)
    return words


def setup_writes(port_spectrum, starboard_spectrum, gain, registers):
    """Host writes in the order of the case format, ending with CTRL.RUN."""
    writes = []
    twiddle_re, twiddle_im = twiddle_table()
    for k in range(256):
        writes.append((TWIDDLE_BASE + k, pack_complex(twiddle_re[k], twiddle_im[k])))

    for word, value in enumerate(replica_words(port_spectrum, starboard_spectrum)):
        writes.append((REPLICA_BASE + 2 * word, value & 0xFFFFFFFF))
        writes.append((REPLICA_BASE + 2 * word + 1, value >> 32))

    for k in range(256):
        writes.append((GAIN_BASE + k, int(gain[k]) & 0xFFFF))

    for name in SETUP_REGISTERS:
        writes.append((REGISTER_ADDRESS[name], getattr(registers, name)))
    writes.append((REGISTER_ADDRESS["ctrl"], 1))
    return writes


@dataclass
class Seabed:
    altitude: int
    bottom: float = 2000.0
    backscatter: float = 150.0
    decay: float = 1.0
    noise: float = 40.0
    targets: list = field(default_factory=list)
    shadows: list = field(default_factory=list)


def reflectivity(rng, seabed, period):
    cells = np.zeros(period, dtype=np.complex128)
    if seabed.altitude < period:
        r = np.arange(seabed.altitude + 1, period)
        spread = seabed.backscatter * (seabed.altitude / r) ** seabed.decay
        cells[r] = spread * (rng.standard_normal(r.size) + 1j * rng.standard_normal(r.size)) / np.sqrt(2)
        cells[seabed.altitude] = seabed.bottom * np.exp(2j * np.pi * rng.random())
    for start, end in seabed.shadows:
        cells[start:end] = 0
    for position, amplitude in seabed.targets:
        cells[position] += amplitude * np.exp(2j * np.pi * rng.random())
    return cells


def echo_samples(rng, wave, seabed, period):
    """Each reflector returns the chirp delayed to its range, plus receiver noise."""
    cells = reflectivity(rng, seabed, period)
    signal = np.convolve(cells, wave)[:period]
    signal += seabed.noise * (rng.standard_normal(period) + 1j * rng.standard_normal(period)) / np.sqrt(2)
    return quantize(signal)


def quantize(signal):
    re = np.clip(np.round(signal.real), -32768, 32767)
    im = np.clip(np.round(signal.imag), -32768, 32767)
    return re + 1j * im


def default_registers(**changes):
    registers = Registers()
    for name, value in changes.items():
        setattr(registers, name, value)
    return registers
