"""Four-chain receive channel"""

from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 320e6
CARRIER = 7.125e9
CHAINS = 4
FULL_SCALE = 2047

# Complex RMS of a chain at gain 1.0. The preamble peaks at about 2.5 times
# its RMS, so it stays below 1,300, and data clip at 5.7 sigma per component.
RMS_LEVEL = 512.0


@dataclass
class Chain:
    gain: float
    phase: float
    delay: int
    snr_db: float


def ppm_to_hz(ppm):
    return ppm * 1e-6 * CARRIER


def apply(signal, chains, cfo_hz, rng):
    """Return the float I/Q of each chain, one row per chain."""
    length = signal.size
    index = np.arange(length)
    rotated = signal * np.exp(2j * np.pi * cfo_hz / SAMPLE_RATE * index)
    rows = []
    for chain in chains:
        # Delay the chain, keeping the file length
        delayed = np.zeros(length, dtype=complex)
        delayed[chain.delay:] = rotated[:length - chain.delay]
        level = RMS_LEVEL * chain.gain
        noise_rms = level * 10 ** (-chain.snr_db / 20)
        noise = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * noise_rms / np.sqrt(2)
        rows.append(delayed * level * np.exp(1j * chain.phase) + noise)
    return np.array(rows)


def quantize(rows):
    """Round to 12-bit I and Q with saturation, return (I, Q, clipped count)."""
    in_phase = np.rint(rows.real)
    quadrature = np.rint(rows.imag)
    low, high = -FULL_SCALE - 1, FULL_SCALE
    clipped = int(np.sum((in_phase < low) | (in_phase > high)) + np.sum((quadrature < low) | (quadrature > high)))
    in_phase = np.clip(in_phase, low, high).astype(np.int64)
    quadrature = np.clip(quadrature, low, high).astype(np.int64)
    return in_phase, quadrature, clipped
