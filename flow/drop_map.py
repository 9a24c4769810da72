#!/usr/bin/env python3
"""Drop or current map of a supply net from the sign-off command's IR report."""

import argparse
import csv
import struct
import zlib

import numpy as np


def colour(fraction):
    # Blue through green and yellow to red
    stops = np.array([[0, 0, 128], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_drops(path, supply):
    """Each pin's drop in mV, as points."""
    xs, ys, values = [], [], []
    with open(path) as source:
        for row in csv.DictReader(source):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            values.append(1e3 * abs(supply - float(row["Voltage"])))
    return [(x, y, x, y, value) for x, y, value in zip(xs, ys, values)]


def read_currents(path, layers):
    """Each wire segment's current in mA, on the layers asked for."""
    segments = []
    with open(path) as source:
        reader = csv.reader(source)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            if layer0 == layer1 and layer0 in layers:
                segments.append((float(x0), float(y0), float(x1), float(y1), 1e3 * abs(float(current))))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="NET.voltage.csv, or NET.current.csv with --layers")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.0, help="rail voltage of the net in V, for a drop map")
    parser.add_argument("--layers", help="layers of a current map, such as M5,M8,M9")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--full", type=float, default=0.0, help="value shown as red (default: the largest)")
    arguments = parser.parse_args()

    if arguments.layers:
        segments = read_currents(arguments.report, set(arguments.layers.split(",")))
        unit = "mA"
    else:
        segments = read_drops(arguments.report, arguments.supply)
        unit = "mV"
    if not segments:
        raise SystemExit(f"drop_map: {arguments.report} holds nothing to draw")
    largest = max(segments, key=lambda segment: segment[4])
    print(f"drop_map: {len(segments)} items, largest {largest[4]:.3f} {unit} at ({largest[0]:.1f}, {largest[1]:.1f})")

    # Keep the largest value on each pixel
    extent = np.array([segment[:4] for segment in segments])
    width = int(np.ceil(max(extent[:, 0].max(), extent[:, 2].max()) * arguments.scale)) + 1
    height = int(np.ceil(max(extent[:, 1].max(), extent[:, 3].max()) * arguments.scale)) + 1
    worst = np.full((height, width), -1.0)
    for x0, y0, x1, y1, value in segments:
        column0, column1 = sorted((int(x0 * arguments.scale), int(x1 * arguments.scale)))
        row0, row1 = sorted((int(y0 * arguments.scale), int(y1 * arguments.scale)))
        area = worst[row0:row1 + 1, column0:column1 + 1]
        np.maximum(area, value, out=area)
    full = arguments.full or largest[4]
    pixels = colour(worst / full)
    pixels[worst < 0] = 255
    write_png(arguments.png, pixels)
    print(f"drop_map: wrote {arguments.png}, {width} x {height} pixels, red at {full:.3f} {unit}")


if __name__ == "__main__":
    main()
