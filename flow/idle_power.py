#!/usr/bin/env python3
"""Own idle-listening power of the top"""

import argparse
import json
import re
import sys
from pathlib import Path

LANE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


def fail(message):
    print(f"idle_power: FAIL, {message}")
    sys.exit(1)


def power_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} holds no power check ({error})")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return report, power, figures


def main():
    parser = argparse.ArgumentParser(description="own idle-listening power of the top")
    parser.add_argument("--idle", required=True, help="sign-off folder of the top's idle run")
    parser.add_argument("--lane", required=True, help="sign-off folder of the lane's own run")
    arguments = parser.parse_args()

    # Read both runs
    _, power, figures = power_run(arguments.idle)
    lane_report, _, lane_figures = power_run(arguments.lane)
    lane = lane_report.get("top")
    lane_mw = lane_figures["power_mw"]

    # Check that the idle run counted this lane run
    counted = [float(match.group(2)) for note in power.get("notes", [])
               for match in [LANE_NOTE.search(note)] if match and match.group(1) == lane]
    if len(counted) != 1 or abs(counted[0] - lane_mw) > 0.006:
        fail(f"the idle run counted {lane} at {counted} mW, its own run gives {lane_mw:.3f} mW")

    # Count the lanes in the power table
    table = Path(arguments.idle) / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    lanes = 0
    with open(table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}: line not understood: {line.strip()!r}")
            lanes += fields[1] == lane
    if lanes == 0:
        fail(f"{table} lists no {lane}")

    # Print the own figure
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    own = figures["power_mw"] - lanes * lane_mw
    print(f"idle_power: {total}")
    print(f"idle_power: workload_ns {figures['workload_ns']:.1f}")
    print(f"idle_power: power_mw {figures['power_mw']:.3f}, {lanes} x {lane} at {lane_mw:.3f} mW each "
          f"= {lanes * lane_mw:.3f} mW")
    print(f"idle_power: own idle power {own:.3f} mW")


if __name__ == "__main__":
    main()
