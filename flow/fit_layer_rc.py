#!/usr/bin/env python3
"""Layer RC fit over several routes"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"fit_layer_rc: FAIL, {message}")
    sys.exit(1)


# Read one route's net table, written by check_rc with CHECK_NET_TABLE
def read_table(path):
    if not path.is_file():
        fail(f"no net table {path}")
    nets = []
    closing = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# end "):
            closing = int(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or len(fields) % 2 == 1:
            fail(f"{path}:{number} is not a net line")
        try:
            resistance = float(fields[1])
            capacitance = float(fields[2])
            pins = float(fields[3])
            row = {column: float(value) for column, value in zip(fields[4::2], fields[5::2])}
        except ValueError:
            fail(f"{path}:{number} has a value that is not a number")
        nets.append((row, resistance, capacitance, pins))
    if closing is None or closing != len(nets):
        fail(f"{path} is cut short: {len(nets)} nets read, closing line {closing}")
    return nets


# Least squares by the normal equations, columns scaled to a unit diagonal
# as in check_rc, so that the pooled fit and the check solve the same model.
# Resistance is fitted to layers and vias, capacitance to the layers alone
# with each net's error relative to its whole load (check_rc says why).
def least_squares(nets, columns, target):
    size = len(columns)
    index = {column: i for i, column in enumerate(columns)}
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, resistance, capacitance, pins in nets:
        value = resistance if target == "R" else capacitance
        weight = 1.0 if target == "R" else 1.0 / max(capacitance + pins, 0.1) ** 2
        items = [(index[column], x) for column, x in row.items() if x and column in index]
        for i, x in items:
            for j, y in items:
                normal[i][j] += weight * x * y
            right[i] += weight * x * value
    scale = [max(normal[i][i], 1e-30) ** 0.5 for i in range(size)]
    a = [[normal[i][j] / scale[i] / scale[j] for j in range(size)] + [right[i] / scale[i]] for i in range(size)]
    for k in range(size):
        pivot = max(range(k, size), key=lambda i: abs(a[i][k]))
        if abs(a[pivot][k]) < 1e-12:
            fail(f"the fit is singular in column {columns[k]}")
        a[k], a[pivot] = a[pivot], a[k]
        for i in range(k + 1, size):
            factor = a[i][k] / a[k][k]
            for j in range(k, size + 1):
                a[i][j] -= factor * a[k][j]
    solution = [0.0] * size
    for i in range(size - 1, -1, -1):
        total = a[i][size] - sum(a[i][j] * solution[j] for j in range(i + 1, size))
        solution[i] = total / a[i][i]
    return {column: solution[i] / scale[i] for i, column in enumerate(columns)}


def layer_key(name):
    match = re.match(r"^[A-Za-z]+(\d+)(.*)$", name)
    return (int(match.group(1)), match.group(2)) if match else (0, name)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire R and C to the extraction of several routes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--kit-rc", type=Path, help="the kit's layer RC file, for the layers kept")
    parser.add_argument("--least-wire", type=float, default=0.0,
                        help="least wire, in um over all routes, behind a fitted layer")
    parser.add_argument("--least-share", type=float, default=0.0,
                        help="least share of the signal wire, in percent, behind a fitted layer")
    parser.add_argument("--output", type=Path, help="settings file to write; without it the fit is only printed")
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="percent by which every layer may move before the output is rewritten")
    parser.add_argument("routes", nargs="+", help="NAME=TABLE, one for each route")
    options = parser.parse_args()

    # Read the routes
    routes = []
    for entry in options.routes:
        if "=" not in entry:
            fail(f"route '{entry}' is not NAME=TABLE")
        name, table = entry.split("=", 1)
        nets = read_table(Path(table))
        routes.append((name, nets))
        print(f"fit_layer_rc: {options.level} route {name}, {len(nets)} nets from {table}")
    if options.output and len(routes) < 2:
        fail("the fitted file needs two routes or more")

    # Sum each layer's wire over the routes
    lengths = {}
    for name, nets in routes:
        for row, *_ in nets:
            for column, value in row.items():
                if not column.startswith("via:"):
                    lengths.setdefault(column, {}).setdefault(name, 0.0)
                    lengths[column][name] += value
    total_wire = sum(sum(per_route.values()) for per_route in lengths.values())
    layers = sorted(lengths, key=layer_key)

    # Fit the pooled nets, and each route alone to show the spread
    pooled = [net for _, nets in routes for net in nets]
    columns = sorted({column for row, *_ in pooled for column in row})
    fit_r = least_squares(pooled, columns, "R")
    fit_c = least_squares(pooled, [column for column in columns if not column.startswith("via:")], "C")
    spread = {}
    for name, nets in routes:
        route_columns = sorted({column for row, *_ in nets for column in row if not column.startswith("via:")})
        route_c = least_squares(nets, route_columns, "C")
        for layer in layers:
            if layer in route_c:
                spread.setdefault(layer, []).append(route_c[layer])

    # Keep the kit's value where too little wire stands behind a layer
    kit = {}
    kit_text = options.kit_rc.read_text() if options.kit_rc else ""
    for line in kit_text.splitlines():
        match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            kit[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    lines = []
    print("fit_layer_rc: layer    wire um  share  R ohm/um  C fF/um  C per route (min to max)")
    for layer in layers:
        wire = sum(lengths[layer].values())
        share = 100.0 * wire / total_wire
        per_route = ", ".join(f"{name} {lengths[layer].get(name, 0.0):.0f}" for name, _ in routes)
        low, high = min(spread[layer]), max(spread[layer])
        print(f"fit_layer_rc: {layer:6s} {wire:9.0f} {share:5.1f}%  {fit_r[layer]:8.2f}  "
              f"{fit_c[layer]:7.4f}  {low:.4f} to {high:.4f}")
        if wire < options.least_wire or share < options.least_share:
            if layer not in kit:
                fail(f"{layer} has too little wire to fit and no value in {options.kit_rc}")
            print(f"fit_layer_rc: {layer} keeps the kit's value, {wire:.0f} um and {share:.1f}% of the wire")
            lines.append(f"# {layer}: the kit's value, only {wire:.0f} um of wire ({per_route})")
            continue
        lines.append(f"# {layer}: {wire:.0f} um of wire ({per_route})")
        lines.append(f"set_layer_rc -layer {layer} -resistance {fit_r[layer] / 1000.0:.5e} "
                     f"-capacitance {fit_c[layer]:.5e}")
    for column in columns:
        if column.startswith("via:"):
            count = sum(row.get(column, 0.0) for row, *_ in pooled)
            print(f"fit_layer_rc: vias from {column[4:]}, {count:.0f} in all, "
                  f"fitted at {fit_r[column]:.1f} ohm each")
    without = [layer for layer in kit if layer not in lengths]
    if without:
        print(f"fit_layer_rc: no signal wire on {', '.join(without)}, which keep the kit's values")

    if not options.output:
        return

    # Keep the present file where the new fit lies within the tolerance of
    # it on every layer, since the routes were made with that file
    present = {}
    present_text = options.output.read_text() if options.output.is_file() else ""
    for line in present_text.splitlines():
        match = re.match(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            present[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    fitted = {}
    for line in lines:
        match = re.match(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            fitted[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    moves = {}
    if present and set(present) == set(fitted):
        for layer, (resistance, capacitance) in fitted.items():
            moves[layer] = max(abs(resistance / present[layer][0] - 1), abs(capacitance / present[layer][1] - 1)) * 100
        worst = max(moves, key=moves.get)
        print(f"fit_layer_rc: largest move from {options.output}: {moves[worst]:.1f}% ({worst})")
        if moves[worst] <= options.tolerance:
            print(f"fit_layer_rc: every layer within {options.tolerance:.1f}% of {options.output}, which stays")
            return

    # Write the settings file
    names = ", ".join(name for name, _ in routes)
    digest = hashlib.sha256(present_text.encode()).hexdigest()[:12] if present_text else "none"
    header = [
        f"# {options.level} layer RC, fitted to extraction of {len(routes)} routes: {names}",
        f"# Generated by make fit-layer-rc (flow/fit_layer_rc.py), {total_wire:.0f} um of signal wire",
        f"# in all. The routes were made with the layer RC file of sha256 {digest}.",
        "# Capacitance is fitted to the layers alone, each net's error taken",
        "# relative to its whole load (wire and pins), resistance to layers and vias.",
        "# Units: kohm and fF per um. Layers that are not set here keep the kit's",
        "# values from the technology set-up.",
    ]
    options.output.write_text("\n".join(header + lines) + "\n")
    print(f"fit_layer_rc: wrote {options.output}")


if __name__ == "__main__":
    main()
