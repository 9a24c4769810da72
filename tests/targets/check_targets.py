#!/usr/bin/env python3
"""Vt share and stage margin check"""

import argparse
import re
import sys
from pathlib import Path

# Targets of the rxsync specification (Vt policy) and of the flow's stage
# margin, the same at every level
SLVT_LIMIT_PCT = 28.0
STAGE_MARGIN_PS = 25.0
VT_SUFFIXES = ("_L", "_SL", "_R")
MASTER = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(")

misses = []
items = 0


def result(item, passed, text):
    global items
    items += 1
    print(f"targets: {'ok   ' if passed else 'MISS '} {item}: {text}")
    if not passed:
        misses.append(item)


def fail(message):
    print(f"targets: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    if not path.is_file():
        fail(f"no figures file {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path} has an unreadable line '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path} has an unreadable line '{line}'")
    return figures


def figure(figures, key, path):
    if key not in figures:
        fail(f"{path} has no {key}")
    return figures[key]


# Functional setup slack at SS, under its older name in files written
# before the flow timed both modes
def setup_slack(figures, path):
    for key in ("setup_slack_func_SS_ps", "setup_slack_SS_ps"):
        if key in figures:
            return figures[key]
    fail(f"{path} has no setup_slack_func_SS_ps")


# Count the standard cells of a netlist and the SLVT ones among them
def count_cells(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    cells = 0
    slvt = 0
    others = {}
    in_module = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                in_module = True
                continue
            match = MASTER.match(line)
            if not in_module or not match or match.group(1) in ("input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master.endswith(VT_SUFFIXES):
                cells += 1
                slvt += master.endswith("_SL")
            else:
                others[master] = others.get(master, 0) + 1
    if cells == 0:
        fail(f"no standard cells read from {path}")
    return cells, slvt, others


def main():
    parser = argparse.ArgumentParser(description="Hold a routed level to its Vt share and stage margin")
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder of the level's stage outputs")
    options = parser.parse_args()
    work = Path(options.work)
    print(f"targets: {options.level} from {work}")

    # SLVT share of the placed and the routed design
    shares = {}
    for stage in ("place", "final"):
        cells, slvt, others = count_cells(work / f"{stage}.v")
        share = 100.0 * slvt / cells
        blocks = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"targets: {stage}.v holds {cells} standard cells, {slvt} of them SLVT, and {blocks or 'no blocks'}")
        figures_path = work / f"{stage}.figures"
        figures = read_figures(figures_path)
        recorded_cells = figure(figures, "cells", figures_path)
        recorded_share = figure(figures, "slvt_pct", figures_path)
        result(f"{stage} figures", recorded_cells == cells and abs(recorded_share - share) < 0.05 + 1e-9,
               f"{figures_path.name} gives {recorded_cells:.0f} cells and {recorded_share:.1f}% SLVT, "
               f"{stage}.v {cells} and {share:.1f}%")
        shares[stage] = max(share, recorded_share)
    for stage, share in shares.items():
        print(f"slvt_pct_{stage} {share:.1f}")
    for stage, share in shares.items():
        result(f"SLVT share {stage}", share <= SLVT_LIMIT_PCT, f"{share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")

    # Routed setup slack at SS against its figure after the tree
    cts_path = work / "cts.figures"
    final_path = work / "final.figures"
    cts_slack = setup_slack(read_figures(cts_path), cts_path)
    final_slack = setup_slack(read_figures(final_path), final_path)
    margin = abs(final_slack - cts_slack)
    print(f"stage_margin_ps {margin:.1f}")
    result("stage margin", margin <= STAGE_MARGIN_PS + 1e-9,
           f"setup slack at SS {cts_slack:.1f} ps after the tree, {final_slack:.1f} ps routed, "
           f"{margin:.1f} ps apart, at most {STAGE_MARGIN_PS:.0f}")

    # Report the verdict
    if misses:
        print(f"targets: FAIL, {len(misses)} of {items} items missed: {', '.join(misses)}")
        sys.exit(1)
    print(f"targets: PASS, {items} items")


if __name__ == "__main__":
    main()
