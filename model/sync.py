"""Synchronizer reference model"""

from dataclasses import dataclass, field

import numpy as np

from preamble import FFT_SIZE, long_symbol

DELAY = 256
HISTORY_DEPTH = 255
PLATEAU_RUN = 512
EDGE_TO_T1 = 499
FINE_LENGTH = 384
CORE_CLOCK = 1100e6
FRAME_CYCLES = 3
SAMPLE_RATE = 320e6
THETA_BITS = 18
NCO_BITS = 26
ROTATION_ONE = 2047

# STATUS.STATE codes
STATE_IDLE = 0
STATE_SEARCH = 1
STATE_PLATEAU = 2
STATE_LTF = 3
STATE_FINE = 4
STATE_STREAM = 5

# A failed backward search reads all 255 entries, one a frame, and the
# samples stepped meanwhile are not searched. At 320 MS/s that is 222.5
# samples, so search resumes about 223 samples after the fall.
BACKWARD_SAMPLES = round(HISTORY_DEPTH * FRAME_CYCLES * SAMPLE_RATE / CORE_CLOCK)


@dataclass
class Settings:
    taps: int = 64
    ref_offset: int = 0
    reference: np.ndarray = field(default=None, repr=False)
    thresh_plateau: int = 128
    thresh_edge: int = 230
    min_power: int = 256
    window: int = 64
    backoff: int = 16
    stream_len: int = 0


@dataclass
class Statistics:
    plateau: int = 0
    start: int = 0
    miss: int = 0
    state: int = STATE_SEARCH


# Reference taps and register words

def reference_signs(ref_offset, taps):
    """Sign bits (set means negative) of I and Q of the long symbol, one row per tap."""
    symbol = long_symbol()[ref_offset:ref_offset + taps]

    # Treat rounding residue as zero, because some samples of the rotated
    # symbol are exactly zero and their float sign is arbitrary
    tolerance = 1e-9
    return np.stack([symbol.real < -tolerance, symbol.imag < -tolerance], axis=1)


def signs_to_words(signs):
    words = []
    for word_index in range(signs.shape[0] // 16):
        word = 0
        for tap in range(16):
            sign_i, sign_q = signs[16 * word_index + tap]
            word |= int(sign_i) << (2 * tap)
            word |= int(sign_q) << (2 * tap + 1)
        words.append(word)
    return words


def words_to_signs(words):
    signs = []
    for word in words:
        for tap in range(16):
            signs.append(((word >> (2 * tap)) & 1, (word >> (2 * tap + 1)) & 1))
    return np.array(signs, dtype=bool)


# Lane quantities, one array per chain over the whole file

def lane_autocorrelation(in_phase, quadrature):
    """Return P_I, P_Q and R as presented at the lane boundary."""
    delayed_i = np.zeros_like(in_phase)
    delayed_q = np.zeros_like(quadrature)
    delayed_i[DELAY:] = in_phase[:-DELAY]
    delayed_q[DELAY:] = quadrature[:-DELAY]

    # Store the products shifted by 5 and the power
    product_i = (in_phase * delayed_i + quadrature * delayed_q) >> 5
    product_q = (quadrature * delayed_i - in_phase * delayed_q) >> 5
    power = in_phase * in_phase + quadrature * quadrature

    # Sum the last 256 stored terms
    def running(terms):
        total = np.cumsum(terms)
        total[DELAY:] -= total[:-DELAY]
        return total

    return running(product_i) >> 4, running(product_q) >> 4, running(power) >> 8


def lane_cross_correlation(in_phase, quadrature, signs):
    """Return |X|^2 >> 14, saturated to 24 bits, for every sample."""
    taps = signs.shape[0]
    sign_i = np.where(signs[:, 0], -1, 1).astype(np.int64)
    sign_q = np.where(signs[:, 1], -1, 1).astype(np.int64)

    # Tap 0 meets the oldest sample of the window
    padded_i = np.concatenate([np.zeros(taps - 1, dtype=np.int64), in_phase])
    padded_q = np.concatenate([np.zeros(taps - 1, dtype=np.int64), quadrature])
    sum_i = np.correlate(padded_i, sign_i, "valid") + np.correlate(padded_q, sign_q, "valid")
    sum_q = np.correlate(padded_q, sign_i, "valid") - np.correlate(padded_i, sign_q, "valid")
    return np.minimum((sum_i * sum_i + sum_q * sum_q) >> 14, (1 << 24) - 1)


def lane_fine_sum(in_phase, quadrature, first):
    """Return the fine-CFO sum over first .. first+383, bits 33 to 10."""
    now = slice(first, first + FINE_LENGTH)
    old = slice(first - FFT_SIZE, first - FFT_SIZE + FINE_LENGTH)
    sum_i = int(np.sum(in_phase[now] * in_phase[old] + quadrature[now] * quadrature[old]))
    sum_q = int(np.sum(quadrature[now] * in_phase[old] - in_phase[now] * quadrature[old]))
    return sum_i >> 10, sum_q >> 10


# Top quantities

def angle16(real, imag):
    """Angle as a signed 16-bit fraction of a turn."""
    value = int(np.rint(np.arctan2(imag, real) / (2 * np.pi) * 65536))
    return ((value + 32768) % 65536) - 32768


def unwrap(fine, coarse):
    """Add the whole turns to fine that bring it nearest to four times coarse."""
    turns = (4 * coarse - fine + 32768) // 65536
    theta = fine + 65536 * turns
    half = 1 << (THETA_BITS - 1)
    return ((theta + half) % (1 << THETA_BITS)) - half


def passes(pc_i, pc_q, rc, threshold, min_power):
    # Pc counts in units of 2^9 and Rc in units of 2^8, so |Pc|^2 is scaled
    # by 4 to compare the metric in its own units.
    return (rc >= min_power) & (1024 * (pc_i * pc_i + pc_q * pc_q) >= threshold * rc * rc)


def readout_end(start, decision, stream_len):
    """Sample index at which the last sample of a STREAM_LEN stream has been read."""
    samples_per_frame = SAMPLE_RATE * FRAME_CYCLES / CORE_CLOCK
    drained = decision + int(np.ceil(stream_len * samples_per_frame))
    return max(start + stream_len, drained) + 1


@dataclass
class Metrics:
    pc_i: np.ndarray
    pc_q: np.ndarray
    rc: np.ndarray
    xc: np.ndarray


def combine(in_phase, quadrature, settings):
    """Return the combined lane quantities of every sample.

    in_phase and quadrature hold one row of 12-bit integers per chain.
    """
    length = in_phase.shape[1]
    metrics = Metrics(*(np.zeros(length, dtype=np.int64) for _ in range(4)))
    for chain in range(in_phase.shape[0]):
        p_i, p_q, r = lane_autocorrelation(in_phase[chain], quadrature[chain])
        metrics.pc_i += p_i
        metrics.pc_q += p_q
        metrics.rc += r
        metrics.xc += lane_cross_correlation(in_phase[chain], quadrature[chain], settings.reference)
    return metrics


def tests(metrics, settings):
    """Return the plateau and edge test of every sample."""
    plateau = passes(metrics.pc_i, metrics.pc_q, metrics.rc, settings.thresh_plateau, settings.min_power)
    edge = passes(metrics.pc_i, metrics.pc_q, metrics.rc, settings.thresh_edge, settings.min_power)
    return plateau, edge


def run(in_phase, quadrature, settings, log=print):
    """Run the control over one file and return the decided starts and the statistics."""
    metrics = combine(in_phase, quadrature, settings)
    plateau, edge = tests(metrics, settings)
    return control(in_phase, quadrature, metrics, plateau, edge, settings, log=log)


def decide(in_phase, quadrature, metrics, edge_index, settings, log):
    """Track the peak and sum the fine-CFO window from edge E, or return None at the end of the file."""
    length = in_phase.shape[1]
    peak_delay = settings.ref_offset + settings.taps - 1
    coarse = angle16(metrics.pc_i[edge_index], metrics.pc_q[edge_index])

    # Track the peak in the window, the first largest value wins
    centre = edge_index + EDGE_TO_T1 + peak_delay
    low = centre - settings.window
    high = centre + settings.window
    if high >= length:
        log(f"  edge at {edge_index}: window runs past the end of the file")
        return None, STATE_LTF
    peak = low + int(np.argmax(metrics.xc[low:high + 1]))
    t1 = peak - peak_delay

    # Sum the fine-CFO window over T2 .. T2+383
    t2 = t1 + FFT_SIZE
    if t2 + FINE_LENGTH > length:
        log(f"  T1 at {t1}: fine-CFO window runs past the end of the file")
        return None, STATE_FINE
    fine_i = fine_q = 0
    for chain in range(in_phase.shape[0]):
        lane_i, lane_q = lane_fine_sum(in_phase[chain], quadrature[chain], t2)
        fine_i += lane_i
        fine_q += lane_q
    fine = angle16(fine_i, fine_q)
    theta = unwrap(fine, coarse)
    return {
        "edge": edge_index, "coarse": coarse, "peak": peak, "t1": t1, "fine": fine,
        "theta": theta, "start": t1 - min(settings.backoff, 64), "decision": t2 + FINE_LENGTH - 1,
        "late_peak": high >= t2, "peak_power": int(metrics.xc[peak]),
    }, STATE_STREAM


def control(in_phase, quadrature, metrics, plateau, edge, settings, backward_samples=BACKWARD_SAMPLES,
            rearm_shift=0, log=print):
    """Step the control through the file from search and count its state changes.

    rearm_shift moves the sample at which search resumes after a stream, and
    backward_samples the one after a failed backward search, so that a caller
    can see whether a count depends on them.
    """
    length = plateau.size
    statistics = Statistics()
    decisions = []
    n = 0
    while n < length:
        # Search for the first plateau sample
        statistics.state = STATE_SEARCH
        while n < length and not plateau[n]:
            n += 1
        if n == length:
            break
        statistics.plateau += 1
        statistics.state = STATE_PLATEAU
        first = n

        # Follow the plateau to its fall
        while n < length and plateau[n]:
            n += 1
        if n == length:
            break
        if n - first < PLATEAU_RUN:
            statistics.miss += 1
            statistics.state = STATE_SEARCH
            continue
        fall = n

        # Search the history backward for the edge
        edge_index = None
        for back in range(fall - 1, max(fall - 1 - HISTORY_DEPTH, -1), -1):
            if edge[back]:
                edge_index = back
                break
        if edge_index is None:
            log(f"  fall at {fall}: no edge within {HISTORY_DEPTH} entries, search resumes at {fall + backward_samples}")
            statistics.miss += 1
            statistics.state = STATE_SEARCH
            n = fall + backward_samples
            continue

        decision, statistics.state = decide(in_phase, quadrature, metrics, edge_index, settings, log)
        if decision is None:
            break
        decision["fall"] = fall
        decisions.append(decision)
        statistics.start += 1

        # Stream, then re-arm
        if settings.stream_len == 0:
            break
        n = readout_end(decision["start"], decision["decision"], settings.stream_len) + rearm_shift
    return decisions, statistics


def derotate(in_phase, quadrature, start, theta, count):
    """Return the derotated 12-bit I and Q of output samples 0 .. count-1."""
    m = np.arange(count, dtype=np.int64)
    phase = (m * theta) % (1 << NCO_BITS)
    turns = (phase >> (NCO_BITS - 16)) / 65536
    cosine = np.rint(ROTATION_ONE * np.cos(2 * np.pi * turns)).astype(np.int64)
    sine = np.rint(ROTATION_ONE * np.sin(2 * np.pi * turns)).astype(np.int64)
    sample_i = in_phase[..., start:start + count]
    sample_q = quadrature[..., start:start + count]
    out_i = (sample_i * cosine + sample_q * sine + 1024) >> 11
    out_q = (sample_q * cosine - sample_i * sine + 1024) >> 11
    return np.clip(out_i, -2048, 2047), np.clip(out_q, -2048, 2047)
