#!/usr/bin/env python3
"""Cross-correlator reference choice"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import channel
import preamble
import sync

SPAN = 128
TAP_CHOICES = (48, 64, 80, 96)
LEAD = 600

# The peak window (WINDOW up to 127) must close before T2 with room for an
# edge that lands up to 32 samples late, because the fine-CFO window opens
# at T2. Offsets beyond this limit are tabulated but never chosen.
WINDOW_LIMIT = 127 + 32


def noise_free_chains():
    """Four noise-free chains of one packet, quantized, with T1 of the packet."""
    rng = np.random.default_rng(7)
    signal = np.concatenate([np.zeros(LEAD), preamble.preamble(), preamble.data_symbols(rng, 1)])
    phases = [0.4, 1.9, -2.2, 3.0]
    rows = np.array([channel.RMS_LEVEL * signal * np.exp(1j * phase) for phase in phases])
    in_phase, quadrature, _ = channel.quantize(rows)
    t1 = LEAD + preamble.STF_LENGTH + preamble.GI2_LENGTH
    return in_phase, quadrature, t1


def offset_scan(in_phase, quadrature, t1, taps):
    """Combined power at main peak -128 .. +128 for every REF_OFFSET, one row per offset."""
    offsets = np.arange(0, preamble.FFT_SIZE - taps + 1)
    signs = np.array([sync.reference_signs(offset, taps) for offset in offsets])
    sign_i = np.where(signs[:, :, 0], -1.0, 1.0).T
    sign_q = np.where(signs[:, :, 1], -1.0, 1.0).T

    # Rows are the samples n from the first window to the last, columns the taps
    first = t1 + taps - 1 - SPAN
    last = t1 + preamble.FFT_SIZE - 1 + SPAN
    rows = np.arange(first, last + 1)
    gather = rows[:, None] - taps + 1 + np.arange(taps)[None, :]

    combined = np.zeros((rows.size, offsets.size), dtype=np.int64)
    for chain in range(in_phase.shape[0]):
        window_i = in_phase[chain][gather].astype(float)
        window_q = quadrature[chain][gather].astype(float)

        # Float products are exact here, the sums stay far below 2^53
        sum_i = np.rint(window_i @ sign_i + window_q @ sign_q).astype(np.int64)
        sum_q = np.rint(window_q @ sign_i - window_i @ sign_q).astype(np.int64)
        combined += np.minimum((sum_i * sum_i + sum_q * sum_q) >> 14, (1 << 24) - 1)

    # Peak of offset o lies on row o + SPAN
    lags = np.arange(2 * SPAN + 1)
    return offsets, combined[offsets[:, None] + lags[None, :], offsets[:, None]]


def largest_sidelobes(row, count):
    main = row[SPAN]
    ratio = row / main
    ratio[SPAN - 1:SPAN + 2] = 0
    order = np.argsort(-ratio)[:count]
    return [(int(lag - SPAN), float(ratio[lag])) for lag in order]


def write_taps(path, taps, offset):
    words = sync.signs_to_words(sync.reference_signs(offset, taps))
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
        handle.write(f"{offset:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="*", default=list(TAP_CHOICES))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()

    print("building the noise-free four-chain packet")
    in_phase, quadrature, t1 = noise_free_chains()

    for taps in args.taps:
        print(f"\nXCORR_TAPS = {taps}: scanning REF_OFFSET 0 to {preamble.FFT_SIZE - taps}")
        offsets, table = offset_scan(in_phase, quadrature, t1, taps)
        mask = np.ones(table.shape[1], dtype=bool)
        mask[SPAN - 1:SPAN + 2] = False
        worst = table[:, mask].max(axis=1) / table[:, SPAN]

        best_any = int(np.argmin(worst))
        allowed = offsets + taps - 1 + WINDOW_LIMIT < preamble.FFT_SIZE
        choice = int(offsets[allowed][np.argmin(worst[allowed])])
        print(f"  lowest largest sidelobe over all offsets: {worst[best_any]:.3f} at REF_OFFSET {best_any}")
        print(f"  chosen REF_OFFSET {choice} (limit {preamble.FFT_SIZE - taps - WINDOW_LIMIT}): "
              f"largest sidelobe {worst[choice]:.3f}, main peak {table[choice, SPAN]}")
        print("  largest sidelobes of the chosen offset:")
        print("    distance   relative power")
        for lag, ratio in largest_sidelobes(table[choice].astype(float), 6):
            print(f"    {lag:+8d}   {ratio:.3f}")

        path = os.path.join(args.out, f"ref_taps_{taps}.hex")
        write_taps(path, taps, choice)
        print(f"  wrote {os.path.normpath(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
