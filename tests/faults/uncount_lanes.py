#!/usr/bin/env python3
"""Top's power report with its lanes at 0 mW"""

import argparse
import json
import re
import sys
from pathlib import Path

LANE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
LIBERTY_NOTE = re.compile(r"the power of (.+) is only what Liberty and power\.macro_mw state")
TOTAL_ITEM = re.compile(r"^[0-9.]+ mW( on the run .*)$")


def fail(message):
    print(f"uncount_lanes: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="top's power report with its lanes at 0 mW")
    parser.add_argument("--top", required=True, help="report.json of the top's run that counted the lanes")
    parser.add_argument("--lane", required=True, help="report.json of the lane's own run")
    parser.add_argument("--out", required=True, help="report.json to write")
    arguments = parser.parse_args()

    report = json.loads(Path(arguments.top).read_text())
    lane_report = json.loads(Path(arguments.lane).read_text())
    lane = lane_report["top"]
    lane_mw = lane_report["figures"]["power_mw"]
    power = report["checks"]["power"]

    # Take the lane's figure out of the notes, and name the lane among the macros counted by Liberty alone
    notes = [note for note in power["notes"] if LANE_NOTE.fullmatch(note) is None]
    if len(notes) != len(power["notes"]) - 1:
        fail(f"{arguments.top} has not one note that counts a lane with its own run")
    liberty = [index for index, note in enumerate(notes) if LIBERTY_NOTE.match(note)]
    if len(liberty) != 1:
        fail(f"{arguments.top} has {len(liberty)} notes on macros counted by Liberty, not one")
    notes[liberty[0]] = notes[liberty[0]].replace("the power of ", f"the power of {lane}, ", 1)
    power["notes"] = notes

    # Take the lanes out of the figures, as the power check does when it finds no lane report
    table = Path(arguments.top).parent / "power" / "instances.tsv"
    lanes = sum(1 for line in table.read_text().split("\n") if line.split("\t")[1:2] == [lane])
    if lanes == 0:
        fail(f"{table} lists no {lane}")
    figures = report["figures"]
    figures["power_mw"] -= lanes * lane_mw
    figures["macro_power_mw"] -= lanes * lane_mw
    figures["workload_energy_nj"] = figures["power_mw"] * figures["workload_ns"] / 1000
    for key in ("power_mw", "macro_power_mw", "workload_energy_nj"):
        power["figures"][key]["value"] = figures[key]
    for item in power["items"]:
        if item["name"] == "total":
            match = TOTAL_ITEM.match(item["text"])
            if not match:
                fail(f"{arguments.top}: total item not understood: {item['text']!r}")
            item["text"] = f"{report['figures']['power_mw']:.4g} mW{match.group(1)}"

    Path(arguments.out).write_text(json.dumps(report, indent=2) + "\n")
    print(f"uncount_lanes: {arguments.out}: {lanes} x {lane} at 0 mW instead of {lane_mw:.3f} mW, "
          f"power_mw {report['figures']['power_mw']:.3f}")


if __name__ == "__main__":
    main()
