#!/usr/bin/env python3
"""Deliberate test fault: a broken scan chain"""

import argparse
import re
import sys

CHAIN = r"^scan: chain {} on \S+, \d+ flops, (\S+) to (\S+)$"


def fail(message):
    print(f"break_chain: {message}", file=sys.stderr)
    sys.exit(1)


# Find the instance of a stitch-log name in the netlist text
def instance_span(text, name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        pattern = re.escape(plain)
    else:
        pattern = re.escape("\\" + plain) + r"\s"
    match = re.search(rf"^\s*\S+\s+{pattern}\s*\(", text, re.M)
    if not match:
        fail(f"no instance {plain} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end, plain


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of the first and the last flop of one chain")
    parser.add_argument("netlist")
    parser.add_argument("stitch")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    options = parser.parse_args()

    # Take the chain's ends from the stitch log
    ends = None
    with open(options.stitch) as stream:
        for line in stream:
            match = re.match(CHAIN.format(options.chain), line.rstrip("\n"))
            if match:
                ends = match.groups()
    if ends is None:
        fail(f"{options.stitch} does not list chain {options.chain}")

    # Swap the two SI connections. The last flop then takes scan_in
    # straight, and the rest of the chain closes on itself.
    text = open(options.netlist).read()
    spans = [instance_span(text, name) for name in ends]
    connections = []
    for start, end, plain in spans:
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            fail(f"{plain} has no SI connection")
        connections.append((start + match.start(1), start + match.end(1), match.group(1), plain))
    (first_start, first_end, first_net, first_name), (last_start, last_end, last_net, last_name) = \
        sorted(connections)
    text = text[:first_start] + last_net + text[first_end:last_start] + first_net + text[last_end:]
    with open(options.output, "w") as out:
        out.write(text)
    print(f"fault: chain {options.chain}, SI of {first_name} ({first_net}) swapped with SI of {last_name} ({last_net})")


if __name__ == "__main__":
    main()
