#!/usr/bin/env python3
"""Synchronizer test cases"""

import argparse
import dataclasses
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import channel
import preamble
import sync
from channel import Chain

CYCLES_PER_SAMPLE = 3.44
NONE = 0xFFFFFFFF
WORKLOAD_STREAM_LEN = 11500

# Statistics rows: the case's own THRESH and STREAM_LEN, the reset value of
# THRESH, and the STREAM_LEN with which the testbench plays single packets
THRESH_RESET = 0xE680
BENCH_STREAM_LEN = 200

# A plateau or edge test within this ratio of its threshold may go either
# way, because the specification asks for only 16 significant bits of each
# term
MARGINAL_RATIO = 2.0 ** -12

# Shifts of the re-arm and of the resume after a failed backward search
# that no count may depend on
REARM_SHIFTS = (-16, 16)
BACKWARD_SHIFTS = (-16, 16)

# Every case puts its largest gain on a chain of the smallest delay, so the
# combined peak falls on the first long symbol of that chain.
CASES = {
    "workload": {
        "seed": 11, "snr": 25, "cfo": 100e3, "packets": 2, "lead": 800, "symbols": 10,
        "gains": [1.0, 0.8, 0.6, 0.9], "delays": [0, 1, 2, 0],
        "settings": {"stream_len": WORKLOAD_STREAM_LEN},
    },
    "cfo_pos": {
        "seed": 12, "snr": 25, "cfo": channel.ppm_to_hz(40), "packets": 1, "lead": 700, "symbols": 1,
        "gains": [0.7, 1.0, 0.5, 0.85], "delays": [1, 0, 3, 2],
    },
    "cfo_neg": {
        "seed": 13, "snr": 25, "cfo": -channel.ppm_to_hz(40), "packets": 1, "lead": 700, "symbols": 1,
        "gains": [1.0, 0.6, 0.9, 0.5], "delays": [0, 2, 0, 3],
    },
    "late": {
        "seed": 14, "snr": 25, "cfo": -150e3, "packets": 1, "lead": 600, "symbols": 1,
        "gains": [0.8, 0.55, 1.0, 0.7], "delays": [1, 3, 0, 2],
        "settings": {"backoff": 64},
    },
    "noise": {
        "seed": 15, "snr": 25, "cfo": 0.0, "packets": 0, "lead": 8000, "symbols": 0,
        "gains": [1.0, 0.8, 0.6, 0.9], "delays": [0, 0, 0, 0],
    },
    "lowsnr": {
        "seed": 16, "snr": 10, "cfo": 60e3, "packets": 1, "lead": 700, "symbols": 1,
        "gains": [1.0, 0.75, 0.9, 0.6], "delays": [0, 1, 0, 2],
        "settings": {"thresh_edge": 160},
    },
    # One chain at a time carries the packet and the other three carry zeros,
    # so that a fault of one lane shows in that packet's results. The leads
    # put T1 at ring positions 3, 16, 15 and 800 (start positions 1,523, 0,
    # 1,535 and 784 with BACKOFF 16).
    "rotate": {
        "seed": 17, "snr": 25, "cfo": -200e3, "packets": 4, "lead": [1539, 1293, 1279, 2065], "symbols": 1,
        "delays": [0, 0, 0, 0],
        "packet_gains": [[1.0, 0.0, 0.0, 0.0], [0.0, 1.0, 0.0, 0.0], [0.0, 0.0, 1.0, 0.0], [0.0, 0.0, 0.0, 1.0]],
        "settings": {"stream_len": 200},
    },
    # Packet p places a synthetic peak on its strong chain and a second one,
    # slightly lower, on its weak chain, shift samples later. Both are made of
    # the reference taps themselves, so that one tap's share lost at the
    # strong line, or gained at the weak one, moves the choice. Packets 2 and
    # 3 swap the chains of packets 0 and 1, so that every chain is once strong
    # and once weak.
    "xcorr": {
        "seed": 18, "snr": 25, "cfo": 120e3, "packets": 4, "lead": 700, "symbols": 1,
        "gains": [1.0, 0.8, 0.6, 0.9], "delays": [0, 0, 0, 0],
        "settings": {"ref_offset": 416, "stream_len": 200},
        "peaks": [{"strong": 0, "weak": 1, "shift": 8}, {"strong": 3, "weak": 2, "shift": -8},
                  {"strong": 1, "weak": 0, "shift": -8}, {"strong": 2, "weak": 3, "shift": 8}],
    },
}

# The strong chain's correlation at its peak, so that |X|^2 reaches bit 31
# and the upper half of the lane's squarer takes part in the choice
PEAK_CORRELATION = 57600
PEAK_MARGIN = 256


def read_taps(path, taps):
    with open(path) as handle:
        lines = [int(line, 16) for line in handle if line.strip()]
    if len(lines) != taps // 16 + 1:
        raise SystemExit(f"{path}: expected {taps // 16 + 1} lines, found {len(lines)}")
    return sync.words_to_signs(lines[:-1]), lines[-1]


def check_delays(case):
    """Fail unless the smallest delay carries more power than any other delay."""
    power = {}
    for gain, delay in zip(case["gains"], case["delays"]):
        power[delay] = power.get(delay, 0.0) + gain * gain
    first = min(power)
    if any(power[delay] >= power[first] for delay in power if delay != first):
        raise SystemExit(f"delay {first} does not carry the most power: {power}")


def true_theta(cfo):
    return int(np.rint(cfo / channel.SAMPLE_RATE * preamble.FFT_SIZE * 65536))


def lead_of(case, packet):
    lead = case["lead"]
    return lead[packet] if isinstance(lead, list) else lead


def build(case):
    """Return the float signal, the T1 of each packet before the chain delays and the first line of each lead."""
    rng = np.random.default_rng(case["seed"])
    pieces = [np.zeros(lead_of(case, 0), dtype=complex)]
    starts = []
    leads = [0]
    for packet in range(case["packets"]):
        if packet:
            leads.append(sum(piece.size for piece in pieces))
            pieces.append(np.zeros(lead_of(case, packet), dtype=complex))
        position = sum(piece.size for piece in pieces)
        starts.append(position + preamble.STF_LENGTH + preamble.GI2_LENGTH)
        pieces.append(preamble.preamble())
        pieces.append(preamble.data_symbols(rng, case["symbols"]))
    return np.concatenate(pieces), starts, leads, rng


def gain_sets(case):
    return case["packet_gains"] if "packet_gains" in case else [case["gains"]]


def apply_chains(signal, case, leads, rng):
    """Pass the signal through the chains, with the gains of each packet from its lead on."""
    rows = None
    for packet, gains in enumerate(gain_sets(case)):
        chains = [
            Chain(gain=gain, phase=rng.uniform(-np.pi, np.pi), delay=delay, snr_db=case["snr"])
            for gain, delay in zip(gains, case["delays"])
        ]
        packet_rows = channel.apply(signal, chains, case["cfo"], rng)
        if rows is None:
            rows = packet_rows
        else:
            rows[:, leads[packet]:] = packet_rows[:, leads[packet]:]
    return rows


def pattern(signs, level):
    """Return the I and Q of level times the reference taps, c_t = (+-1) + j(+-1)."""
    return np.where(signs[:, 0], -level, level), np.where(signs[:, 1], -level, level)


def combined_power(in_phase, quadrature, signs):
    return sum(sync.lane_cross_correlation(in_phase[chain], quadrature[chain], signs)
               for chain in range(channel.CHAINS))


def place_peaks(case, in_phase, quadrature, starts, signs, ref_offset):
    """Write the synthetic peaks into the first long symbol of each packet.

    The weak peak gets the largest level that leaves it at least PEAK_MARGIN
    below the strong one, which is less than one tap's share of the strong
    peak.
    """
    taps = signs.shape[0]
    strong_level = PEAK_CORRELATION // (2 * taps)
    tap_share = ((PEAK_CORRELATION ** 2) - (PEAK_CORRELATION - 2 * strong_level) ** 2) >> 14
    for packet, peak in enumerate(case["peaks"]):
        first = starts[packet] + ref_offset
        strong_line = first + taps - 1
        weak_line = strong_line + peak["shift"]
        span = slice(first, first + taps)
        in_phase[peak["strong"], span], quadrature[peak["strong"], span] = pattern(signs, strong_level)

        # Lower the weak peak until the strong one leads by the margin
        weak_span = slice(first + peak["shift"], first + peak["shift"] + taps)
        for level in range(2 * strong_level, 0, -1):
            in_phase[peak["weak"], weak_span], quadrature[peak["weak"], weak_span] = pattern(signs, level)
            power = combined_power(in_phase, quadrature, signs)
            margin = int(power[strong_line]) - int(power[weak_line])
            if margin >= PEAK_MARGIN:
                break
        if margin >= tap_share:
            raise SystemExit(f"packet {packet}: margin {margin} is not below one tap's share {tap_share}")
        print(f"  packet {packet}: peak {int(power[strong_line])} on chain {peak['strong']} at {strong_line}, "
              f"{int(power[weak_line])} on chain {peak['weak']} at {weak_line} (level {level}), "
              f"margin {margin}, one tap {tap_share}")


def write_words(handle, in_phase, quadrature):
    """Write one line per sample, chain k in bits 24k+23 to 24k, I above Q."""
    for n in range(in_phase.shape[1]):
        word = 0
        for chain in range(channel.CHAINS):
            lane = ((int(in_phase[chain, n]) & 0xFFF) << 12) | (int(quadrature[chain, n]) & 0xFFF)
            word |= lane << (24 * chain)
        handle.write(f"{word:024x}\n")


def write_outputs(path, in_phase, quadrature, decisions, settings):
    """Write the derotated samples of every stream, one stream after another."""
    with open(path, "w") as handle:
        for decision in decisions:
            count = in_phase.shape[1] - decision["start"]
            if settings.stream_len:
                count = min(count, settings.stream_len)
            write_words(handle, *sync.derotate(in_phase, quadrature, decision["start"], decision["theta"], count))
    print(f"  wrote {os.path.normpath(path)}")


def write_expected(path, length, rows):
    with open(path, "w") as handle:
        handle.write(f"{length:08x}\n")
        handle.write(f"{len(rows):08x}\n")
        for row in rows:
            for value in row:
                handle.write(f"{value & 0xFFFFFFFF:08x}\n")


def match(decisions, t1_true):
    """Pair each true T1 with the nearest decision within 256 samples."""
    paired = []
    unused = list(decisions)
    for t1 in t1_true:
        best = min(unused, key=lambda d: abs(d["t1"] - t1), default=None)
        if best is not None and abs(best["t1"] - t1) < 256:
            unused.remove(best)
            paired.append(best)
        else:
            paired.append(None)
    return paired, unused


def thresh_word(settings):
    return (settings.thresh_edge << 8) | settings.thresh_plateau


def marginal(metrics, threshold, min_power):
    """Return the samples whose test lies within MARGINAL_RATIO of its threshold."""
    left = 1024.0 * (metrics.pc_i.astype(float) ** 2 + metrics.pc_q.astype(float) ** 2)
    right = threshold * metrics.rc.astype(float) ** 2
    near = np.abs(left - right) <= MARGINAL_RATIO * np.maximum(left, right)
    return np.flatnonzero(near & (metrics.rc >= min_power))


def count(in_phase, quadrature, metrics, settings, plateau=None, edge=None, **shifts):
    silent = lambda message: None
    if plateau is None:
        plateau, edge = sync.tests(metrics, settings)
    _, statistics = sync.control(in_phase, quadrature, metrics, plateau, edge, settings, log=silent, **shifts)
    return statistics


def flipped(tests, samples, value):
    tests = tests.copy()
    tests[samples] = value
    return tests


def statistics_rows(in_phase, quadrature, metrics, settings):
    """Count the statistics of the whole file for each row setting and check that no count is marginal."""
    rows = []
    failures = 0
    threshes = sorted({thresh_word(settings), THRESH_RESET}, reverse=True)
    lengths = sorted({settings.stream_len, BENCH_STREAM_LEN})
    for word in threshes:
        for stream_len in lengths:
            row = dataclasses.replace(settings, thresh_plateau=word & 0xFF, thresh_edge=word >> 8,
                                      stream_len=stream_len)
            nominal = count(in_phase, quadrature, metrics, row)
            counts = (nominal.plateau, nominal.start, nominal.miss)
            print(f"  THRESH {word:04x} STREAM_LEN {stream_len}: plateaus {counts[0]}, starts {counts[1]}, "
                  f"misses {counts[2]}, STATE {nominal.state} at the end")

            # Vary what the specification leaves to the implementation
            plateau, edge = sync.tests(metrics, row)
            near_plateau = marginal(metrics, row.thresh_plateau, row.min_power)
            near_edge = marginal(metrics, row.thresh_edge, row.min_power)
            variants = {
                f"re-arm {shift:+d}": count(in_phase, quadrature, metrics, row, rearm_shift=shift)
                for shift in REARM_SHIFTS
            }
            variants.update({
                f"resume {shift:+d}": count(in_phase, quadrature, metrics, row,
                                            backward_samples=sync.BACKWARD_SAMPLES + shift)
                for shift in BACKWARD_SHIFTS
            })
            for value in (False, True):
                variants[f"marginal tests {value}"] = count(
                    in_phase, quadrature, metrics, row, flipped(plateau, near_plateau, value),
                    flipped(edge, near_edge, value))
            unsure = [label for label, other in variants.items()
                      if (other.plateau, other.start, other.miss) != counts]
            if len(near_plateau) or len(near_edge):
                print(f"    marginal samples: plateau test {near_plateau.tolist()}, edge test {near_edge.tolist()}")
            if nominal.state not in (sync.STATE_IDLE, sync.STATE_SEARCH, sync.STATE_STREAM):
                print(f"    the file ends in STATE {nominal.state}, so the counts are not final")
                failures += 1
            if unsure:
                print(f"    counts change with: {', '.join(unsure)}")
                failures += 1

            # Show whether a count depends on the resume at all, by resuming at the fall
            at_once = count(in_phase, quadrature, metrics, row, backward_samples=1)
            if (at_once.plateau, at_once.start, at_once.miss) != counts:
                print(f"    resuming at the fall instead would give {at_once.plateau}, {at_once.start}, "
                      f"{at_once.miss}")
            rows.append((word, stream_len) + counts)
    return rows, failures


def write_statistics(path, name, rows):
    with open(path, "w") as handle:
        handle.write(f"// Detection statistics of {name}, written by model/gen_cases.py\n")
        handle.write("// Counts after the whole case is played from line 0 after a flush, one row per setting:\n")
        handle.write("// THRESH, STREAM_LEN, STAT_PLATEAU, STAT_START, STAT_MISS\n")
        handle.write(f"{len(rows):08x}\n")
        for row in rows:
            handle.write(" ".join(f"{value:08x}" for value in row) + "\n")


def generate(name, case, signs, ref_offset, taps, out_dir, outputs):
    print(f"\ncase {name}: {case['packets']} packet(s), {case['snr']} dB, CFO {case['cfo'] / 1e3:+.1f} kHz")
    for gains in gain_sets(case):
        check_delays(dict(case, gains=gains))
    signal, starts, leads, rng = build(case)
    rows = apply_chains(signal, case, leads, rng)
    in_phase, quadrature, clipped = channel.quantize(rows)
    length = in_phase.shape[1]
    t1_true = [start + min(case["delays"]) for start in starts]
    print(f"  {length} samples, {clipped} clipped components, true T1 {t1_true}")

    options = {"taps": taps, "ref_offset": ref_offset, "reference": signs}
    options.update(case.get("settings", {}))
    settings = sync.Settings(**options)
    if "peaks" in case:
        place_peaks(case, in_phase, quadrature, t1_true, signs, settings.ref_offset)
    metrics = sync.combine(in_phase, quadrature, settings)
    plateau, edge = sync.tests(metrics, settings)
    decisions, _ = sync.control(in_phase, quadrature, metrics, plateau, edge, settings, log=print)
    paired, extra = match(decisions, t1_true)

    theta = true_theta(case["cfo"])
    results = []
    expected = []
    for t1, decision in zip(t1_true, paired):
        if decision is None:
            print(f"  T1 {t1}: no start decided")
            expected.append([t1, NONE, theta, NONE, NONE])
            results.append((t1, None, None))
            continue
        t1_error = decision["t1"] - t1
        theta_error = decision["theta"] - theta
        print(f"  T1 {t1}: edge {decision['edge']}, peak {decision['peak']}, decided T1 {decision['t1']} "
              f"(error {t1_error:+d}), theta {decision['theta']} against {theta} (error {theta_error:+d})")
        if decision["late_peak"]:
            print("  warning: the peak window closes after T2")
        expected.append([t1, decision["t1"], theta, decision["theta"], decision["edge"]])
        results.append((t1, t1_error, theta_error))
    for decision in extra:
        print(f"  false start decided at T1 {decision['t1']}")

    if outputs:
        write_outputs(os.path.join(outputs, f"{name}.out.hex"), in_phase, quadrature, decisions, settings)

    with open(os.path.join(out_dir, f"{name}.hex"), "w") as handle:
        write_words(handle, in_phase, quadrature)
    write_expected(os.path.join(out_dir, f"{name}.exp.hex"), length, expected)
    rows, unsure = statistics_rows(in_phase, quadrature, metrics, settings)
    write_statistics(os.path.join(out_dir, f"{name}.stats"), name, rows)
    cycles = int(np.ceil(length * CYCLES_PER_SAMPLE))
    print(f"  wrote {name}.hex, {name}.exp.hex and {name}.stats, about {cycles} core cycles to simulate")
    return {"name": name, "samples": length, "cycles": cycles, "results": results,
            "false": len(extra), "clipped": clipped, "snr": case["snr"], "rows": rows, "unsure": unsure}


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=64, choices=[48, 64, 80, 96])
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--case", nargs="*", default=list(CASES))
    parser.add_argument("--outputs", help="folder for the derotated output samples of each stream")
    args = parser.parse_args()

    taps_path = os.path.join(args.out, f"ref_taps_{args.taps}.hex")
    if not os.path.exists(taps_path):
        print(f"{taps_path} is missing, run model/sidelobes.py first")
        return 1
    signs, ref_offset = read_taps(taps_path, args.taps)
    if args.outputs:
        os.makedirs(args.outputs, exist_ok=True)
    print(f"XCORR_TAPS {args.taps}, REF_OFFSET {ref_offset}, reference from {os.path.normpath(taps_path)}")

    summary = [generate(name, CASES[name], signs, ref_offset, args.taps, args.out, args.outputs)
               for name in args.case]

    # Check exact T1 at 25 dB, small theta error, no false start
    theta_limit = 64
    failures = 0
    print("\ncase        samples   cycles   true T1   T1 error   theta error")
    for item in summary:
        for t1, t1_error, theta_error in item["results"]:
            t1_text = "none" if t1_error is None else f"{t1_error:+d}"
            theta_text = "none" if theta_error is None else f"{theta_error:+d}"
            print(f"{item['name']:10s} {item['samples']:8d} {item['cycles']:8d} {t1:9d}   {t1_text:>8s}   {theta_text:>11s}")
            if item["snr"] >= 25 and (t1_error != 0 or abs(theta_error) > theta_limit):
                failures += 1
        if not item["results"]:
            print(f"{item['name']:10s} {item['samples']:8d} {item['cycles']:8d}   no packet")
        if item["false"]:
            print(f"{item['name']:10s} {item['false']} false start(s)")
            failures += item["false"]

    # Statistics of each row, which must not depend on what the specification leaves open
    print("\ncase       THRESH   STREAM_LEN   plateaus   starts   misses")
    for item in summary:
        for word, stream_len, plateaus, starts, misses in item["rows"]:
            print(f"{item['name']:10s} {word:04x}   {stream_len:10d}   {plateaus:8d}   {starts:6d}   {misses:6d}")
        failures += item["unsure"]
    print("CHECK PASS" if failures == 0 else f"CHECK FAIL ({failures})")
    return 0 if failures == 0 else 1

if __name__ == "__main__":
    sys.exit(main())
