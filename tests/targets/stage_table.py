#!/usr/bin/env python3
"""Slack from stage to stage"""

import argparse
import sys
from pathlib import Path

STAGES = ("place", "cts", "global_route", "final")
COLUMNS = (("setup", "SS"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF"))


def fail(message):
    print(f"stage_table: FAIL, {message}")
    sys.exit(1)


def read_pairs(path):
    if not path.is_file():
        fail(f"no file {path}")
    pairs = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path} has an unreadable line '{line}'")
        try:
            pairs[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path} has an unreadable line '{line}'")
    return pairs


# Slack of one stage: placement from its own timing in both corners, the
# later stages from the figures that the flow wrote
def stage_slack(work, stage):
    if stage == "place":
        path = work / "place.scenes"
        pairs = read_pairs(path)
        keys = {(kind, corner): f"{kind}_{corner}_ps" for kind, corner in COLUMNS}
    else:
        path = work / f"{stage}.figures"
        pairs = read_pairs(path)
        keys = {(kind, corner): f"{'setup_slack' if kind == 'setup' else 'hold'}_func_{corner}_ps"
                for kind, corner in COLUMNS}
    slack = {}
    for column, key in keys.items():
        if key not in pairs:
            fail(f"{path} has no {key}")
        slack[column] = pairs[key]
    return slack


def main():
    parser = argparse.ArgumentParser(description="Tabulate setup and hold slack from placement to routing")
    parser.add_argument("--level", required=True)
    parser.add_argument("--margin", type=float, required=True, help="stage margin of the specification, in ps")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a routed level")
    options = parser.parse_args()

    # Read every run
    runs = []
    for entry in options.runs:
        if "=" not in entry:
            fail(f"run '{entry}' is not NAME=FOLDER")
        name, folder = entry.split("=", 1)
        runs.append((name, {stage: stage_slack(Path(folder), stage) for stage in STAGES}))

    # Print the slack of each stage
    print(f"stage_table: {options.level}, functional mode, slack in ps")
    print("stage_table: run      stage          setup SS  setup FF   hold SS   hold FF")
    for name, slack in runs:
        for stage in STAGES:
            values = "".join(f"{slack[stage][column]:10.1f}" for column in COLUMNS)
            print(f"stage_table: {name:8s} {stage:12s} {values}")

    # Print the movement from stage to stage, and the largest loss over the
    # runs, which is the margin that each stage must hold
    steps = list(zip(STAGES, STAGES[1:])) + [("cts", "final")]
    print("stage_table: run      step                     setup SS  setup FF   hold SS   hold FF")
    for name, slack in runs:
        for before, after in steps:
            values = "".join(f"{slack[after][column] - slack[before][column]:+10.1f}" for column in COLUMNS)
            print(f"stage_table: {name:8s} {before + ' to ' + after:24s} {values}")
    for before, after in steps:
        losses = []
        for column in COLUMNS:
            worst = min(slack[after][column] - slack[before][column] for _, slack in runs)
            losses.append(max(0.0, -worst))
        values = "".join(f"{loss:10.1f}" for loss in losses)
        print(f"stage_table: largest loss {before + ' to ' + after:24s}{values}")

    # Hold each run's routed setup slack at SS to the stage margin
    misses = 0
    for name, slack in runs:
        distance = abs(slack["final"][("setup", "SS")] - slack["cts"][("setup", "SS")])
        passed = distance <= options.margin + 1e-9
        misses += not passed
        print(f"stage_table: {'ok   ' if passed else 'MISS '} {name}: routed setup at SS {distance:.1f} ps "
              f"from the figure after the tree, at most {options.margin:.0f}")
    if misses:
        print(f"stage_table: FAIL, {misses} of {len(runs)} runs beyond the stage margin")
        sys.exit(1)
    print(f"stage_table: PASS, {len(runs)} runs")


if __name__ == "__main__":
    main()
