#!/usr/bin/env python3
"""Own idle-listening power of the top"""

import argparse
import json
import re
import sys
from pathlib import Path

LANE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
PERIOD_ITEM = re.compile(r"runs clk_core at ([0-9.]+) ns, and the mode (\S+) signs it off at ([0-9.]+) ns")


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


def core_period(path, power):
    item = next((item for item in power.get("items", []) if item.get("name") == "period/clk_core"), None)
    match = PERIOD_ITEM.search(item.get("text", "")) if item else None
    if not match:
        fail(f"{path}: the power check gives no period/clk_core item that can be read ({item})")
    if match.group(1) != match.group(3):
        fail(f"{path}: the workload runs clk_core at {match.group(1)} ns, the mode signs it off at {match.group(3)} ns")
    return float(match.group(1)), item["text"]


def main():
    parser = argparse.ArgumentParser(description="own idle-listening power of the top")
    parser.add_argument("--idle", required=True, help="sign-off folder of the top's idle run")
    parser.add_argument("--lane", required=True, help="sign-off folder of the lane's own run")
    parser.add_argument("--period-ns", type=float, help="core period that both runs must have used")
    parser.add_argument("--max-mw", type=float, help="bound on the own idle power")
    arguments = parser.parse_args()

    # Read both runs
    _, power, figures = power_run(arguments.idle)
    lane_report, lane_power, lane_figures = power_run(arguments.lane)
    lane = lane_report.get("top")
    lane_mw = lane_figures["power_mw"]

    # Check that both runs clocked the core at one period
    idle_period, idle_text = core_period(arguments.idle, power)
    lane_period, lane_text = core_period(arguments.lane, lane_power)
    print(f"idle_power: idle run: {idle_text}")
    print(f"idle_power: lane run: {lane_text}")
    if idle_period != lane_period:
        fail(f"the idle run clocks the core at {idle_period:g} ns and the lane's run at {lane_period:g} ns")
    if arguments.period_ns is not None and abs(idle_period - arguments.period_ns) > 0.0005:
        fail(f"the runs clock the core at {idle_period:g} ns, not {arguments.period_ns:g} ns")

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
    print(f"idle_power: own idle power {own:.3f} mW with the core clock at {idle_period:g} ns")
    if arguments.max_mw is not None:
        # Compare at the 0.01 mW to which the figures are recorded
        if round(own, 2) > arguments.max_mw:
            fail(f"own idle power {own:.3f} mW is above {arguments.max_mw:.2f} mW")
        print(f"idle_power: PASS, {own:.2f} mW is at most {arguments.max_mw:.2f} mW")


if __name__ == "__main__":
    main()
