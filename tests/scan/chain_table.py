#!/usr/bin/env python3
"""Scan chain table from the stitch logs"""

import argparse
import re
import sys

CHAIN = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops, ")
GUEST = re.compile(r"^scan: chain (\d+) takes (\d+) (\S+) flops behind a lockup latch")


def fail(message):
    print(f"chain_table: {message}", file=sys.stderr)
    sys.exit(1)


# Read the chains of one level: port, clock, scan flops
def read_stitch(path):
    chains = {}
    guests = {}
    with open(path) as stream:
        for line in stream:
            match = CHAIN.match(line)
            if match:
                chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
                if chain in chains:
                    fail(f"{path} lists chain {chain} twice")
                chains[chain] = [clock, length]
            match = GUEST.match(line)
            if match:
                guests[int(match.group(1))] = int(match.group(2))
    if not chains:
        fail(f"{path} holds no stitched chain")
    for chain, count in guests.items():
        if chain not in chains:
            fail(f"{path} puts guest flops on chain {chain}, which it does not list")
        chains[chain][1] += count
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of a level")
    parser.add_argument("stitch", help="stitch log of the level")
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("STITCH", "COPIES", "FIRST"),
                        help="a hardened block's stitch log, its number of copies and the level's first port of copy 0")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    table = read_stitch(options.stitch)
    for stitch, copies, first in options.block:
        block = read_stitch(stitch)
        for copy in range(int(copies)):
            for chain, (clock, length) in block.items():
                port = int(first) + copy * len(block) + chain
                if port in table:
                    fail(f"port {port} is given twice")
                table[port] = [clock, length]
    ports = sorted(table)
    if ports != list(range(len(ports))):
        fail(f"the chains do not cover ports 0 to {len(ports) - 1}: {ports}")

    # Each scan flop passes QN on, so a chain of odd length inverts.
    with open(options.output, "w") as out:
        for port in ports:
            clock, length = table[port]
            out.write(f"{port} {clock} {length} {length % 2}\n")
            print(f"chain_table: chain {port} on {clock}, {length} flops, {'inverting' if length % 2 else 'not inverting'}")
    print(f"chain_table: {len(ports)} chains written to {options.output}")


if __name__ == "__main__":
    main()
