#!/usr/bin/env python3
"""Power breakdown of a signed-off level"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = [
    ("power_mw", "power"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "?::so::activity\((.+)\)"? \{(\S+) (\S+)\}$')
LANE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
LIBERTY_NOTE = re.compile(r"the power of (.+) is only what Liberty and power\.macro_mw state")

# Cell kinds by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
LIVE_TYPES = {"CORE", "BLOCK", "CORE_TIEHIGH", "CORE_TIELOW"}
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}

# Cells that the layout flow inserted, by instance name
INSERTED = [
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|port_buffer|max_cap|max_length|split|wire|input|output)\d+$"), "repeaters"),
    (re.compile(r"^remap\d+$"), "logic remapped by timing repair"),
    (re.compile(r"^((scan_en|test_mode)_l\d.*_buffer|scan_lockup_\d+)$"), "scan buffers and lockup latches"),
]

# Units of each level: instance prefix, label
UNITS = {
    "rxsync_lane": {
        "u_fifo": "sample FIFO (u_fifo)",
        "u_autocorr": "autocorrelator (u_autocorr)",
        "u_xcorr": "cross-correlator (u_xcorr)",
        "u_ring": "ring buffer (u_ring)",
        "u_derotate": "derotator (u_derotate)",
        "u_result_gate": "other boundary registers",
    },
    "rxsync": {
        "u_mrc_combine": "combiner (u_mrc_combine)",
        "u_vector_normalize": "CORDIC and NCO",
        "u_cordic": "CORDIC and NCO",
        "u_nco": "CORDIC and NCO",
        "u_peak_tracker": "peak tracker (u_peak_tracker)",
        "u_sync_control": "control",
        "u_frame_sequencer": "control",
        "u_out_align_fifo": "output FIFO (u_out_align_fifo)",
        "u_apb_frontend": "APB and register file",
        "u_sync_regs": "APB and register file",
        "u_reset_distribution": "reset distribution",
    },
}

# Lane boundary registers that the lane bench drives at random and the chip holds steady
BOUNDARY = [
    ("read start", "boundary registers: read start", {"read_start_in"}),
    ("angle (cos, sin)", "boundary registers: angle", {"cos_in", "sin_in", "cos_delayed", "sin_delayed"}),
    ("configuration", "boundary registers: configuration", {"cfg_addr_in", "cfg_wdata_in", "cfg_write_in"}),
]
KINDS = ["clock tree", "flops", "logic", "SRAM"]


def fail(message):
    print(f"power_breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def plain(name):
    return name.replace("\\", "")


def register_name(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def percent(fraction):
    if 0 < fraction < 0.0005:
        return "<0.1%"
    return f"{100 * fraction:.1f}%"


def listing(counts, width):
    names = [name for name, _ in counts.most_common()] or ["(none)"]
    text = names[0]
    for index, name in enumerate(names[1:], start=1):
        rest = len(names) - index - 1
        tail = f" and {rest} more" if rest else ""
        if len(text) + len(name) + 2 + len(tail) > width:
            return f"{text} and {len(names) - index} more"
        text += f", {name}"
    return text


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a sign-off report ({error})")
    for key in [key for key, _ in FIGURES] + ["workload_ns"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power check")
    return report, figures, power


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(source, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line cut short: {line!r}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total {total} is not the sum of its parts")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    loader = False
    last = ""
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            last = line
            if loader:
                continue
            if line.startswith("foreach "):
                loader = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: not an activity line: {line!r}")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: not a number in {line!r}")
    if not loader or last != "}":
        fail(f"{path} ends before its loader block")
    return activity


# Power that the level's check counted for each hardened partition, from its notes
def counted_partitions(folder, power_check, partitions, instances, rows):
    path = folder / "report.json"
    notes = power_check.get("notes")
    if partitions and not isinstance(notes, list):
        fail(f"{path}: the power check has no notes, so it names no power figure for {', '.join(partitions)}")

    # Read every note that names a partition
    counted = {}
    liberty_only = set()
    for note in notes or []:
        named = [master for master in partitions if re.search(rf"(?<![\w.]){re.escape(master)}(?![\w.])", note)]
        if not named:
            continue
        figure = LANE_NOTE.fullmatch(note)
        liberty = LIBERTY_NOTE.match(note)
        if figure and figure.group(1) in partitions:
            if figure.group(1) in counted:
                fail(f"{path}: two figures for {figure.group(1)} in the power check's notes")
            counted[figure.group(1)] = float(figure.group(2))
        elif liberty:
            liberty_only.update(master for master in named if master in liberty.group(1).split(", "))
        else:
            fail(f"{path}: power check note not understood: {note!r}")

    # Every instance of a partition must count with its own run's figure
    for master in sorted(partitions):
        names = sorted(name for name, inst in instances.items() if inst["master"] == master)
        absent = [name for name in names if name not in rows]
        if absent:
            fail(f"{folder / 'power' / 'instances.tsv'} names no power for {master} instance {', '.join(absent)}")
        if master in counted and master in liberty_only:
            fail(f"{path}: the power check notes give {master} both its own run's figure and its Liberty alone")
        if master in liberty_only:
            liberty_mw = ", ".join(f"{name} {1e3 * rows[name][4]:.3f}" for name in names)
            amount = "0 mW" if all(rows[name][4] < 5e-7 for name in names) else "its Liberty's power alone"
            fail(f"the power check counted {master} at {amount}: its notes name no figure of {master}'s own run, "
                 f"only its Liberty ({liberty_mw} mW in the power table)")
        if master not in counted:
            fail(f"{path} names no power figure for {master} ({', '.join(names)}): no note of the power check "
                 f"says what each counts with")
        if counted[master] < 0.005:
            fail(f"the power check counted each {master} ({', '.join(names)}) at 0 mW")
    return counted


def read_partition_reports(paths, level_name, partitions):
    own_runs = {}
    for path in paths:
        partition, partition_figures, partition_check = read_report(Path(path).parent)
        name = partition.get("top")
        if name not in partitions:
            fail(f"{path} is the report of {name}, which {level_name} does not hold")
        if partition_check.get("status") != "pass":
            fail(f"{path}: the power check of {name} did not pass ({partition_check.get('status')})")
        own_runs[name] = (path, partition_figures["power_mw"])
    for master, count in sorted(partitions.items()):
        if master not in own_runs:
            fail(f"{level_name} holds {count} x {master}: give the report of {master}'s own run with "
                 f"--partition-report")
    return own_runs


def read_netlist(layout, tool):
    database = layout / "final.odb"
    if not database.is_file():
        fail(f"{database} is missing")
    script = Path(__file__).resolve().parent / "power_netlist.tcl"
    with tempfile.TemporaryDirectory() as scratch:
        table = Path(scratch) / "nets.tsv"
        environment = dict(os.environ, BREAKDOWN_LAYOUT=str(database), BREAKDOWN_NETS=str(table))
        run = subprocess.run(shlex.split(tool) + [str(script)], env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not table.is_file():
            fail(f"the connectivity of {database} could not be read:\n{run.stdout}{run.stderr}")
        lines = table.read_text().split("\n")

    ports = {}
    instances = {}
    current = None
    pins = 0
    ended = False
    for number, line in enumerate(lines, start=1):
        if not line:
            continue
        fields = line.split("\t")
        if ended:
            fail(f"{database}: connectivity line {number} after the end")
        if fields[0] == "port" and len(fields) == 4:
            ports[plain(fields[1])] = (fields[2], plain(fields[3]))
        elif fields[0] == "inst" and len(fields) == 4:
            current = {"master": fields[2], "type": fields[3], "pins": {}, "inputs": [], "outputs": []}
            instances[plain(fields[1])] = current
        elif fields[0] == "pin" and len(fields) == 4 and current is not None:
            net = plain(fields[3])
            current["pins"][fields[1]] = net
            (current["outputs"] if fields[2] == "OUTPUT" else current["inputs"]).append((fields[1], net))
            pins += 1
        elif fields[0] == "end" and len(fields) == 3:
            if int(fields[1]) != len(instances) or int(fields[2]) != pins:
                fail(f"{database}: connectivity table holds {len(instances)} instances and {pins} pins, "
                     f"the database {fields[1]} and {fields[2]}")
            ended = True
        else:
            fail(f"{database}: connectivity line {number} not understood: {line!r}")
    if not ended:
        fail(f"{database}: connectivity table cut short")
    return ports, instances


class Level:
    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, (direction, net) in ports.items():
            if direction == "INPUT":
                self.drivers[net] = ("port", port, None)
            else:
                self.loads[net].append(("port", port, None))
        for name, inst in instances.items():
            for pin, net in inst["outputs"]:
                self.drivers[net] = ("inst", name, pin)
            for pin, net in inst["inputs"]:
                self.loads[net].append(("inst", name, pin))
        self.clock_buffers = set()
        self.gates_of = {}
        self.root_of = {}
        self.trace_clocks()

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name]["master"]))

    def is_gate(self, name):
        return bool(CLOCK_GATE.match(self.instances[name]["master"]))

    def is_macro(self, name):
        return self.instances[name]["type"] == "BLOCK"

    def is_sram(self, name):
        return self.is_macro(name) and self.instances[name]["master"].startswith("fakeram")

    def clock_pins(self, name):
        inst = self.instances[name]
        if self.is_sequential(name) or self.is_gate(name):
            return ["CLK"] if "CLK" in inst["pins"] else []
        if self.is_macro(name):
            return [pin for pin, _ in inst["inputs"] if pin.startswith("clk")]
        return []

    # Trace every clock pin back through buffers to its nearest clock gate and its root
    def trace_clocks(self):
        for name in self.instances:
            for pin in self.clock_pins(name):
                net = self.instances[name]["pins"][pin]
                gates = []
                for _ in range(200):
                    driver = self.drivers.get(net)
                    if driver is None:
                        root = "undriven"
                        break
                    kind, source, source_pin = driver
                    if kind == "port":
                        root = source
                        break
                    inst = self.instances[source]
                    if self.is_gate(source) and source_pin == "GCLK":
                        gates.append(source)
                        net = inst["pins"].get("CLK")
                        continue
                    if BUFFER.match(inst["master"]) and len(inst["inputs"]) == 1 and len(inst["outputs"]) == 1:
                        self.clock_buffers.add(source)
                        net = inst["inputs"][0][1]
                        continue
                    root = f"{source} ({inst['master']})"
                    break
                else:
                    fail(f"the clock of {name}/{pin} loops")
                if name not in self.gates_of:
                    self.gates_of[name] = gates
                    self.root_of[name] = root

    def named_unit(self, name):
        inst = self.instances[name]
        if inst["type"] not in LIVE_TYPES:
            return "physical cells"
        for pattern, label in INSERTED:
            if pattern.match(name):
                return label
        if inst["type"] in TIE_TYPES:
            return "tie cells"
        if self.is_gate(name):
            return "clock gates without flops"
        if name in self.clock_buffers:
            return "clock tree buffers"
        if self.is_macro(name) and not self.is_sram(name):
            return "hardened partitions"
        prefix = name.split(".", 1)[0]
        units = UNITS[self.name]
        if prefix in units:
            return units[prefix]
        if prefix.startswith("u_"):
            return prefix
        if self.is_sequential(name):
            if self.name == "rxsync_lane":
                register = register_name(name)
                for _, label, registers in BOUNDARY:
                    if register in registers:
                        return label
                return "other boundary registers"
            return "lane gather registers" if name.startswith("gather_") else "top-level registers"
        return None

    # Share each cell among units by its name, by the flops behind it or by the registers that it feeds
    def attribute(self):
        named = {name: self.named_unit(name) for name in self.instances}
        shares = {}
        for name, unit in named.items():
            if unit is not None and not self.is_gate(name):
                shares[name] = {unit: 1.0}
        behind = defaultdict(Counter)
        for name, gates in self.gates_of.items():
            if name in shares and not self.is_gate(name):
                for gate in gates:
                    for unit in shares[name]:
                        behind[gate][unit] += 1
        for name in self.instances:
            if self.is_gate(name):
                counts = behind[name] or Counter({named[name] or "unattributed logic": 1})
                total = sum(counts.values())
                shares[name] = {unit: count / total for unit, count in counts.items()}

        # Follow unnamed logic forward to the cells that own it
        through = {name for name, unit in named.items() if unit is None} | {
            name for name, unit in named.items()
            if unit in {"hold buffers", "repeaters", "logic remapped by timing repair", "scan buffers and lockup latches"}
            and not self.is_sequential(name)}
        reach = {}
        for start in through:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reach and not expanded:
                    continue
                followers = []
                for _, net in self.instances[name]["outputs"]:
                    followers.extend(self.loads.get(net, []))
                if not expanded:
                    reach[name] = None
                    stack.append((name, True))
                    for kind, load, _ in followers:
                        if kind == "inst" and load in through and load not in reach:
                            stack.append((load, False))
                    continue
                units = set()
                for kind, load, _ in followers:
                    if kind == "port":
                        units.add("logic to the output ports")
                    elif load in through:
                        units |= reach[load] or set()
                    elif self.is_macro(load) and not self.is_sram(load):
                        units.add("logic to the lanes")
                    else:
                        units |= set(shares[load])
                reach[name] = frozenset(units)
        for name, unit in named.items():
            if unit is None:
                units = reach[name] or {"unattributed logic"}
                shares[name] = {each: 1.0 / len(units) for each in units}
        return shares

    def kind(self, name):
        inst = self.instances[name]
        if self.is_sram(name):
            return "SRAM"
        if self.is_gate(name) or name in self.clock_buffers:
            return "clock tree"
        if self.is_sequential(name):
            return "flops"
        if inst["type"] not in LIVE_TYPES:
            return "physical"
        return "logic"


def breakdown(arguments):
    signoff = Path(arguments.signoff)
    layout = Path(arguments.layout)
    report, figures, power_check = read_report(signoff)
    level_name = report.get("top")
    if level_name not in UNITS:
        fail(f"{signoff}/report.json is of {level_name}, which has no unit table here")
    progress(f"reading {signoff}")
    rows = read_instances(signoff)
    activity = read_activity(signoff)
    progress(f"reading the connectivity of {layout}/final.odb")
    ports, instances = read_netlist(layout, arguments.layout_tool)

    # Check what the power check counted for the hardened partitions
    partitions = Counter(inst["master"] for inst in instances.values()
                         if inst["type"] == "BLOCK" and not inst["master"].startswith("fakeram"))
    counted = counted_partitions(signoff, power_check, partitions, instances, rows)
    own_runs = read_partition_reports(arguments.partition_report or [], level_name, partitions)
    for master, count in sorted(partitions.items()):
        path, power_mw = own_runs[master]
        if abs(counted[master] - power_mw) > 0.006:
            fail(f"the power check counted each {master} at {counted[master]:.2f} mW, but its own run "
                 f"{path} gives {power_mw:.3f} mW")
        progress(f"{count} x {master} counted at {counted[master]:.2f} mW each, as its own run gives")
    partition_power = {master: power_mw for master, (_, power_mw) in own_runs.items()}

    # Match the power table with the layout
    missing = sorted(set(instances) - set(rows))
    extra = sorted(set(rows) - set(instances))
    if missing or extra:
        fail(f"instances.tsv and {layout}/final.odb differ: {len(missing)} instances without power "
             f"(first {missing[:3]}), {len(extra)} unknown to the layout (first {extra[:3]})")
    for name, inst in instances.items():
        if rows[name][0] != inst["master"]:
            fail(f"{name} is {rows[name][0]} in instances.tsv and {inst['master']} in the layout")
    sums = [1e3 * sum(row[column] for row in rows.values()) for column in (1, 2, 3)]
    for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > 0.005 + 1e-4 * figures[key]:
            fail(f"instances.tsv sums to {value:.3f} mW of {key}, report.json gives {figures[key]:.3f} mW")

    level = Level(level_name, ports, instances)
    shares = level.attribute()

    # Count the hardened partitions at their own runs' power, and the SRAM estimates
    partition_mw = sum(count * partition_power[master] for master, count in partitions.items())
    cells_mw = sum(sums)
    estimate_mw = figures["power_mw"] - cells_mw - partition_mw
    sram_mw = 1e3 * sum(rows[name][4] for name in instances if level.is_sram(name))
    if abs(figures["macro_power_mw"] - sram_mw - partition_mw - estimate_mw) > 0.05 or estimate_mw < -0.05:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW is not SRAM cells {sram_mw:.3f} mW + partitions "
             f"{partition_mw:.3f} mW + estimates {estimate_mw:.3f} mW")

    # Sum the cells by unit and kind
    table = defaultdict(lambda: defaultdict(float))
    for name, unit_shares in shares.items():
        kind = level.kind(name)
        for unit, share in unit_shares.items():
            table[unit][kind] += 1e3 * rows[name][4] * share
    total = figures["power_mw"]
    lines = []
    out = lines.append

    title = f"Power breakdown of {level_name}"
    out(title)
    out("=" * len(title))
    out("")
    total_item = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    out(f"Sign-off run {signoff} ({power_check.get('status', 'no status')}), layout {layout}")
    if total_item:
        out(f"Power check: {total_item}")
    out(f"Workload: {figures['workload_ns']:.1f} ns simulated")
    out("")

    # Print the run's figures
    out("Figures of the run (mW)")
    for key, label in FIGURES:
        out(f"  {label:<16}{figures[key]:9.3f}")
    out("")

    # Print the units by kind
    own_mw = total - partition_mw

    def row(label, values, amount, own=True):
        cells = "".join(f"{values[kind]:11.3f}" if kind in values else " " * 11 for kind in KINDS)
        text = f"  {label:<38}{cells}{amount:10.3f}{100 * amount / total:7.1f}%"
        if partition_mw and own:
            text += f"{100 * amount / own_mw:7.1f}%"
        out(text)

    out("By unit and kind (mW)")
    out(f"  {'unit':<38}" + "".join(f"{kind:>11}" for kind in KINDS) + f"{'total':>10}{'share':>8}"
        + (f"{'of own':>8}" if partition_mw else ""))
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        values = {kind: table[unit].get(kind, 0.0) for kind in KINDS}
        if abs(sum(values.values())) >= 0.0005:
            row(unit, values, sum(values.values()))
    for master, count in partitions.items():
        row(f"{count} x {master} (own runs, fixed)", {}, count * partition_power[master], own=False)
    row("SRAM estimates (fixed)", {"SRAM": estimate_mw}, estimate_mw)
    kind_totals = {kind: sum(table[unit].get(kind, 0.0) for unit in table) for kind in KINDS}
    kind_totals["SRAM"] += estimate_mw
    row("total", kind_totals, cells_mw + estimate_mw + partition_mw, own=False)
    if partition_mw:
        row("own total", kind_totals, own_mw)
    base = own_mw if partition_mw else total
    out(f"  {'share of own' if partition_mw else 'share':<38}" + "".join(f"{100 * kind_totals[kind] / base:10.1f}%" for kind in KINDS))
    out("  Cells with generated names are shared among the units whose registers their logic feeds. Clock")
    out("  gates count with the units of the flops behind them. Cells that the layout flow inserted stand apart.")
    out("")

    # Print the lane's boundary registers
    if level_name == "rxsync_lane":
        out("Boundary registers that the lane bench drives at random and the chip holds steady (mW)")
        for label, unit, registers in BOUNDARY:
            flops = sum(1 for name, unit_shares in shares.items() if unit in unit_shares and level.is_sequential(name))
            value = sum(table[unit].values())
            out(f"  {label:<20}{', '.join(sorted(registers)):<44}{flops:5d} flops{value:9.3f}{100 * value / total:7.1f}%")
        out("  The toggling that these values cause in the units behind the registers is not separated.")
        out("")

    # Print the activity of SRAMs and clock gates
    clock = activity.get("clk_core")
    if clock is None:
        fail("the activity has no clk_core")
    core_rate = clock[0]
    srams = sorted(name for name in instances if level.is_sram(name))
    out(f"SRAM activity (core clock {core_rate / 2e6:.1f} MHz)")
    out(f"  {'macro':<46}{'ce_in duty':>11}{'clk / core clock':>18}")
    sram_duty = {}
    for name in srams:
        enable = activity.get(f"{name}.ce_in")
        clock_pin = activity.get(f"{name}.clk")
        if enable is None or clock_pin is None:
            fail(f"the activity has no ce_in or clk of {name}")
        sram_duty[name] = enable[1]
        out(f"  {name:<46}{percent(enable[1]):>11}{clock_pin[0] / core_rate:18.3f}")
    out("")

    groups = defaultdict(lambda: {"gates": 0, "flops": 0, "duties": [], "registers": Counter()})
    for name in instances:
        if not level.is_gate(name):
            continue
        enable = activity.get(f"{name}.ENA")
        if enable is None:
            fail(f"the activity has no ENA of {name}")
        unit = max(shares[name], key=shares[name].get)
        ahead = any(name in gates[1:] for gates in level.gates_of.values())
        group = groups[(unit, ahead, round(1000 * enable[1]))]
        group["gates"] += 1
        group["duties"].append(enable[1])
        for each, gates in level.gates_of.items():
            if name not in gates or not (level.is_sequential(each) or level.is_sram(each)):
                continue
            register = register_name(each)
            prefix, _, rest = register.partition(".")
            if rest and UNITS[level_name].get(prefix) == unit:
                register = rest
            group["registers"][re.sub(r"\[\d+\]", "[*]", register)] += 1
            group["flops"] += level.is_sequential(each)
    out("Clock gates by unit and enable duty")
    out(f"  {'unit':<32}{'registers behind the gates':<50}{'gates':>6}{'flops':>7}{'ENA duty':>10}")
    for (unit, ahead, _), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -item[0][2])):
        registers = ("ahead of other gates: " if ahead else "") + listing(group["registers"], 48 - 22 * ahead)
        duty = sum(group["duties"]) / len(group["duties"])
        out(f"  {unit:<32}{registers:<50}{group['gates']:6d}{group['flops']:7d}{percent(duty):>10}")
    flops = [name for name in level.gates_of if level.is_sequential(name) and not name.startswith("spare_")]
    gated = [name for name in flops if level.gates_of[name]]
    roots = Counter(level.root_of[name] for name in flops if not level.gates_of[name])
    out(f"  {len(gated)} of {len(flops)} flops ({100 * len(gated) / max(len(flops), 1):.1f}%) are clocked through a clock "
        f"gate, the others straight from")
    out("  " + ", ".join(f"{root} ({count})" for root, count in roots.most_common()) + ". Spare flops are left out.")
    out("  A gate ahead of other gates counts the flops behind them too.")
    out("")

    # Print the SRAM clock pins' power
    out("SRAM clock pins, at about 1.345 pJ an edge whatever the enable (mW)")
    out(f"  {'macro':<46}{'internal':>9}{'pJ/edge':>9}{'if gated':>10}{'saving':>9}")
    saving_total = 0.0
    for name in srams:
        internal = 1e3 * rows[name][1]
        edges = activity[f"{name}.clk"][0]
        edge = f"{1e12 * rows[name][1] / edges:.3f}" if edges else "-"

        # Scale by the edges that remain, so that a macro that is gated already is not counted twice
        gated_mw = internal * sram_duty[name] * core_rate / edges if edges else internal
        saving_total += internal - gated_mw
        out(f"  {name:<46}{internal:9.3f}{edge:>9}{gated_mw:10.3f}{internal - gated_mw:9.3f}")
    out(f"  {'total':<46}{'':28}{saving_total:9.3f}")
    own = f", {100 * saving_total / (total - partition_mw):.1f}% of its own {total - partition_mw:.2f} mW" if partition_mw else ""
    out(f"  The saving is {100 * saving_total / total:.1f}% of the level's {total:.2f} mW{own}. A real SRAM draws")
    out("  less while disabled than its Liberty charges, so the saving in silicon is smaller.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a signed-off level")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, build/signoff/NAME")
    parser.add_argument("--layout", required=True, help="the level's layout folder, with final.odb")
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--partition-report", action="append",
                        help="report.json of a hardened partition's own run, for its exact power")
    parser.add_argument("--out", help="file for the report, written only when it is complete")
    arguments = parser.parse_args()
    text = breakdown(arguments)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        progress(f"report in {arguments.out}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
