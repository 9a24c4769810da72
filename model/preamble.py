"""Legacy preamble at 320 MHz"""

import numpy as np

FFT_SIZE = 1024
SHORT_PERIOD = 256
STF_LENGTH = 2560
GI2_LENGTH = 512
DATA_GUARD = 256
SUBCHANNELS = 16

# 20 MHz L-STF, tones -26..26, before the sqrt(13/6) and 1/sqrt(2) scaling
STF_20 = {
    -24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
    4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1,
}

# 20 MHz L-LTF, tones -26..26
LTF_20 = [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
]

# Rotation of each 20 MHz subchannel, lowest frequency first. This is the
# 320 MHz tone rotation of the pre-EHT fields in IEEE Std 802.11be-2024,
# clause 36: the 160 MHz pattern of the lower half, negated in the upper half.
ROTATION = np.array([1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1, 1])


def subchannel_centre(index):
    return -480 + 64 * index


def spread(tones_20):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for index in range(SUBCHANNELS):
        for tone, value in tones_20.items():
            spectrum[(subchannel_centre(index) + tone) % FFT_SIZE] += ROTATION[index] * value
    return spectrum


def to_time(spectrum):
    symbol = np.fft.ifft(spectrum) * FFT_SIZE
    return symbol / np.sqrt(np.mean(np.abs(symbol) ** 2))


def short_period():
    tones = {tone: value * (1 + 1j) for tone, value in STF_20.items()}
    return to_time(spread(tones))[:SHORT_PERIOD]


def long_symbol():
    tones = {tone: value for tone, value in zip(range(-26, 27), LTF_20) if value}
    return to_time(spread(tones))


def stf():
    return np.tile(short_period(), STF_LENGTH // SHORT_PERIOD)


def ltf():
    symbol = long_symbol()
    return np.concatenate([symbol[-GI2_LENGTH:], symbol, symbol])


def preamble():
    return np.concatenate([stf(), ltf()])


def data_symbols(rng, count):
    tones = np.r_[-500:-2, 3:501]
    out = []
    for _ in range(count):
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[tones % FFT_SIZE] = (rng.choice([-1, 1], tones.size) + 1j * rng.choice([-1, 1], tones.size))
        symbol = to_time(spectrum)
        out.append(np.concatenate([symbol[-DATA_GUARD:], symbol]))
    return np.concatenate(out) if out else np.zeros(0, dtype=complex)
