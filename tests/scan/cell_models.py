#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys
from pathlib import Path

MASTER = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"^\s*(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", re.M)


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*(\"[^\"]*\"|[^;]+)\s*;", text, re.M)
    if not found:
        return None
    return found.group(1).strip().strip('"')


def kit_libraries(kit_file, corner):
    text = Path(kit_file).read_text()
    files = []
    for match in re.finditer(rf"^set cell_lib\(\w+,{corner}\)\s+\{{([^}}]*)\}}", text, re.M):
        files.extend(match.group(1).split())
    if not files:
        fail(f"{kit_file} lists no cell Liberty for corner {corner}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


# Translate a Liberty expression, with an explicit & for each implied AND
def expression(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    result = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if operand_start and previous is not None and (previous == ")" or re.match(r"[A-Za-z_0-9]", previous)):
            result.append("&")
        if token in ("*", "&"):
            result.append("&")
        elif token in ("+", "|"):
            result.append("|")
        elif token == "!":
            result.append("~")
        elif token in ("^", "(", ")"):
            result.append(token)
        elif token == "0":
            result.append("1'b0")
        elif token == "1":
            result.append("1'b1")
        elif re.match(r"[A-Za-z_]", token):
            result.append(token)
        else:
            fail(f"{cell}: cannot translate '{text}'")
        previous = token
    return "(" + " ".join(result) + ")"


# Read one cell's pins and state groups
def parse_cell(name, body):
    headers = list(GROUP.finditer(body))
    pins = []
    states = []
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        kind = header.group(1)
        arguments = [part.strip().strip('"') for part in header.group(2).split(",")]
        text = body[header.end():end]
        if kind == "bus":
            fail(f"{name}: bus pins are not modelled")
        if kind == "pin":
            pins.append((arguments[0], attribute(text, "direction"),
                         attribute(text, "function") or attribute(text, "state_function")))
        else:
            states.append((kind, arguments, text))
    return pins, states


# Turn a one-level statetable into a latch: the rows with the first input
# low give the transparent function, and the rows with it high must hold.
# The function is written as the sum of all its prime implicants, so that
# an unknown input it does not depend on gives no unknown output (an ICG
# with SE at 1 passes the clock whatever ENA is).
def statetable_latch(name, arguments, text):
    inputs = arguments[0].split()
    table = attribute(text, "table")
    if table is None:
        fail(f"{name}: statetable without a table")
    cubes = set()
    for row in table.split(","):
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            fail(f"{name}: unexpected statetable row '{row.strip()}'")
        levels, _, (next_state,) = fields
        if levels[0] == "H":
            if next_state != "N" or any(level != "-" for level in levels[1:]):
                fail(f"{name}: statetable does not hold while {inputs[0]} is high")
            continue
        if levels[0] != "L":
            fail(f"{name}: unexpected statetable row '{row.strip()}'")
        if next_state == "H":
            cubes.add(tuple(levels[1:]))
        elif next_state != "L":
            fail(f"{name}: unexpected statetable output '{next_state}'")
    terms = []
    for cube in prime_implicants(cubes):
        literals = [pin if level == "H" else f"~{pin}" for pin, level in zip(inputs[1:], cube) if level != "-"]
        terms.append("(" + (" & ".join(literals) or "1'b1") + ")")
    return f"(~{inputs[0]})", " | ".join(sorted(terms)) or "1'b0"


# Merge cubes that differ in one level until none merge
def prime_implicants(cubes):
    primes = set()
    current = set(cubes)
    while current:
        merged = set()
        used = set()
        for first in current:
            for second in current:
                differences = [index for index, (a, b) in enumerate(zip(first, second)) if a != b]
                if len(differences) != 1 or "-" in (first[differences[0]], second[differences[0]]):
                    continue
                cube = list(first)
                cube[differences[0]] = "-"
                merged.add(tuple(cube))
                used.update((first, second))
        primes.update(current - used)
        current = merged
    return sorted(primes)


def write_model(name, pins, states, out):
    ports = [pin for pin, direction, _ in pins if direction in ("input", "output")]
    out.write(f"module {name} ({', '.join(ports)});\n")
    for pin, direction, _ in pins:
        if direction in ("input", "output"):
            out.write(f"  {direction} {pin};\n")
        elif direction != "internal":
            fail(f"{name}: pin {pin} has direction {direction}")
    for kind, arguments, text in states:
        if kind in ("ff", "latch"):
            for variable in arguments:
                out.write(f"  reg {variable};\n")
        else:
            out.write(f"  reg {internal_pin(name, pins)};\n")

    # State of flops, latches and clock gates
    for kind, arguments, text in states:
        if kind == "ff":
            clock = expression(attribute(text, "clocked_on"), name)
            next_state = expression(attribute(text, "next_state"), name)
            out.write(f"  wire clocked = {clock};\n")
            out.write(f"  wire next_state = {next_state};\n")
            clear = attribute(text, "clear")
            preset = attribute(text, "preset")
            if clear is None and preset is None:
                out.write("  always @(posedge clocked) begin\n")
                out.write(f"    {arguments[0]} <= next_state;\n")
                out.write(f"    {arguments[1]} <= ~next_state;\n")
                out.write("  end\n")
                continue

            # Asynchronous clear and preset, with the values that both give
            # together
            events = ["posedge clocked"]
            branches = []
            if clear is not None:
                out.write(f"  wire clear = {expression(clear, name)};\n")
                events.append("posedge clear")
            if preset is not None:
                out.write(f"  wire preset = {expression(preset, name)};\n")
                events.append("posedge preset")
            if clear is not None and preset is not None:
                levels = [attribute(text, f"clear_preset_var{index}") for index in (1, 2)]
                values = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
                if any(level not in values for level in levels):
                    fail(f"{name}: clear_preset_var {levels} is not modelled")
                branches.append(("clear && preset", values[levels[0]], values[levels[1]]))
            if clear is not None:
                branches.append(("clear", "1'b0", "1'b1"))
            if preset is not None:
                branches.append(("preset", "1'b1", "1'b0"))
            out.write(f"  always @({' or '.join(events)}) begin\n")
            keyword = "if"
            for condition, first, second in branches:
                out.write(f"    {keyword} ({condition}) begin\n")
                out.write(f"      {arguments[0]} <= {first};\n")
                out.write(f"      {arguments[1]} <= {second};\n")
                keyword = "end else if"
            out.write("    end else begin\n")
            out.write(f"      {arguments[0]} <= next_state;\n")
            out.write(f"      {arguments[1]} <= ~next_state;\n")
            out.write("    end\n")
            out.write("  end\n")
        elif kind == "latch":
            if attribute(text, "clear") or attribute(text, "preset"):
                fail(f"{name}: asynchronous clear or preset is not modelled")
            enable = expression(attribute(text, "enable"), name)
            data = expression(attribute(text, "data_in"), name)
            out.write("  always @* begin\n")
            out.write(f"    if ({enable}) begin\n")
            out.write(f"      {arguments[0]} <= {data};\n")
            out.write(f"      {arguments[1]} <= ~{data};\n")
            out.write("    end\n")
            out.write("  end\n")
        elif kind == "statetable":
            enable, data = statetable_latch(name, arguments, text)
            variable = internal_pin(name, pins)
            out.write("  always @* begin\n")
            out.write(f"    if ({enable}) {variable} <= {data};\n")
            out.write("  end\n")

    # Outputs
    for pin, direction, function in pins:
        if direction != "output":
            continue
        if function is None:
            fail(f"{name}: output {pin} has no function")
        out.write(f"  assign {pin} = {expression(function, name)};\n")
    out.write("endmodule\n\n")


def internal_pin(name, pins):
    internal = [pin for pin, direction, _ in pins if direction == "internal"]
    if len(internal) != 1:
        fail(f"{name}: a statetable cell needs exactly one internal pin")
    return internal[0]


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that netlists use")
    parser.add_argument("--kit", required=True, help="kit settings written by the technology set-up")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--models", nargs="*", default=[], help="hand-written models, used as they are")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Collect the masters
    defined = set()
    for netlist in options.netlists:
        defined.update(MODULE.findall(Path(netlist).read_text()))
    for model in options.models:
        defined.update(MODULE.findall(Path(model).read_text()))
    wanted = set()
    for netlist in options.netlists:
        with open(netlist) as stream:
            for line in stream:
                match = MASTER.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    wanted.add(match.group(1))
    wanted -= defined
    print(f"cell_models: {len(wanted)} masters to model from {len(options.netlists)} netlists")

    # Find each master in the Liberty files
    written = 0
    with open(options.output, "w") as out:
        out.write("// Cell models generated from Liberty\n\n")
        for library in kit_libraries(options.kit, options.corner):
            text = read_text(library)
            headers = list(CELL.finditer(text))
            for index, header in enumerate(headers):
                name = header.group(1)
                if name not in wanted:
                    continue
                end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
                pins, states = parse_cell(name, text[header.end():end])
                write_model(name, pins, states, out)
                wanted.discard(name)
                written += 1
    if wanted:
        fail(f"no Liberty cell or model for {', '.join(sorted(wanted))}")
    print(f"cell_models: wrote {written} models to {options.output}")


if __name__ == "__main__":
    main()
