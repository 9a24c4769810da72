#!/usr/bin/env python3
"""Write a level's feed points from the layout flow into its sign-off configuration."""

import re
import sys


def main():
    points_file, config_file = sys.argv[1:3]

    # Read the flow's feed points
    points = {}
    with open(points_file) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            net, layer, x, y = line.split()
            points.setdefault(net, []).append((float(x), float(y), layer))
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {points_file} gives the nets {sorted(points)}, not VDD and VSS")

    # Replace the lists under [power]
    with open(config_file) as source:
        text = source.read()
    block = ""
    for net in ("VDD", "VSS"):
        lines = [f'    ["{layer}", {x:.3f}, {y:.3f}],' for x, y, layer in sorted(points[net])]
        block += f"sources.{net} = [\n" + "\n".join(lines) + "\n]\n"
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"power_sources: {config_file} has no single pair of sources lists under [power]")
    text = pattern.sub(lambda match: block, text)
    with open(config_file, "w") as out:
        out.write(text)
    print(f"power_sources: {config_file} takes {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points from {points_file}")


if __name__ == "__main__":
    main()
