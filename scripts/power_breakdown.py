#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by group, unit and cycle activity
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

GROUPS = ["clock", "registers", "memories", "combinational"]
GROUP_TITLES = {"clock": "Clock tree", "registers": "Registers",
                "memories": "Memories", "combinational": "Combinational"}
REPORT_FIGURES = {"clock": "clock_power_mw", "registers": "sequential_power_mw",
                  "memories": "macro_power_mw", "combinational": "combinational_power_mw"}
TOLERANCE = 0.001

SHARED_CLOCK = "Shared clock tree"
PARTITION_CLOCK = "Clock to the partition"
HELD_CLOCKED = 0.95
HELD_CHANGES = 0.02

# Units by instance name, first match wins
PARTITION_UNITS = [
    (r"^u_lane_array\.", "Lanes"),
    (r"^u_replica_gen\.(g_bank\[\d+\]\.|work_)theta", "Carrier NCO (theta)"),
    (r"^u_replica_gen\.(g_bank\[\d+\]\.|work_)frac", "Code NCO (frac)"),
    (r"^u_replica_gen\.", "Replica generator, other"),
    (r"^u_replica_window\.", "Replica window"),
    (r"^u_delay_line\.", "Delay lines"),
    (r"^u_code_store\.", "Code stores"),
    (r"^u_coherent_store\.", "Coherent stores"),
    (r"^u_dump_power\.", "Dump"),
    (r"^u_sequencer\.", "Sequencer"),
    (r"^u_(sample_fifo|sample_select|carrier_wipe)\.", "Sample front end"),
    (r"^u_batch_buffer\.", "Batch buffer"),
    (r"^u_rst_sync_", "Reset synchronizers"),
    (r"^spare_", "Spare cells"),
    (r"^[a-z][a-z_]*(\[\d+\])?\$", "Boundary registers"),
]
TOP_UNITS = [
    (r"^u_(regfile|config_port)\.", "Register file"),
    (r"^u_epoch_timebase\.", "Timebase"),
    (r"^u_power_sequencer\.", "Power sequencer"),
    (r"^u_isolation\.", "Clamps and boundary registers"),
    (r"^u_incoherent_sum\.", "Incoherent sum"),
    (r"^u_stream_out\.", "Stream"),
    (r"^u_(cs_bridge|status_snapshot|steering|run_control)\.", "Bridge, snapshot, steering, run control"),
    (r"^u_\w+_rst\.", "Reset synchronizers"),
    (r"^spare_", "Spare cells"),
    (r"^u_\w+\.", "Other units"),
]
OTHER = "Unattributed"


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------

def read_activity(folder):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(os.path.join(folder, "activity", "activity.tcl")) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(folder):
    with open(os.path.join(folder, "power", "instances.tsv")) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_report(folder):
    with open(os.path.join(folder, "report.json")) as file:
        return json.load(file)


def read_libraries(folder):
    """Output pins and kind of every cell in the libraries that the power
    check read"""
    with open(os.path.join(folder, "power", "power.tcl")) as file:
        match = re.search(r"set ::so::libs \[list (.*)\]", file.read())
    paths = re.findall(r'"([^"]+)"', match.group(1))
    outputs = collections.defaultdict(set)
    kind = {}
    cell = pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    kind[cell] = "combinational"
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin and match.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and kind[cell] == "combinational":
                    kind[cell] = "registers"
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    kind[cell] = "clock gate"
                elif re.match(r"\s*(memory\s*\(|is_macro_cell\s*:\s*true)", line) and kind[cell] != "block":
                    kind[cell] = "memories"
                elif re.match(r"\s*timing_model_type\s*:\s*extracted", line):
                    kind[cell] = "block"
    return outputs, kind


def read_clocks(folder):
    with open(os.path.join(folder, "power", "mode.sdc")) as file:
        return re.findall(r"create_clock .*\[get_ports \{?(\w+)\}?\]", file.read())


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    return [part.lstrip("\\").strip() if part and "'" not in part else None for part in parts]


def read_netlist(path):
    """Instances as (cell, {pin: net}) and the module's ports"""
    with open(path) as file:
        text = file.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)", statement)
        if head:
            if head.group(1) != "wire":
                name = head.group(5).lstrip("\\")
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not head:
            continue
        pins = {}
        for pin, expression in pin_pattern.findall(statement[head.end() - 1:]):
            nets = net_names(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[head.group(2).lstrip("\\")] = (head.group(1), pins)
    return instances, ports


def base_pin(pin):
    return pin.split("[")[0]


# ----------------------------------------------------------------------------
# Groups and units
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, folder, units):
        self.instances, self.ports = read_netlist(netlist)
        self.outputs, self.kind = read_libraries(folder)
        self.clocks = read_clocks(folder)
        self.units = [(re.compile(pattern), name) for pattern, name in units]
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if base_pin(pin) in self.outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_nets = self.trace_clocks()
        self.group = {name: self.classify(name) for name in self.instances}
        self.unit = {}
        self.attribute()

    def is_output(self, name, pin):
        return base_pin(pin) in self.outputs[self.instances[name][0]]

    def trace_clocks(self):
        """Nets reached from the clock ports through clock gates and
        combinational cells, as the timer propagates clocks"""
        reached = set(self.clocks)
        pending = list(self.clocks)
        while pending:
            net = pending.pop()
            for name, pin in self.loads[net]:
                cell = self.instances[name][0]
                if self.kind.get(cell) in ("registers", "memories", "block"):
                    continue
                if self.kind.get(cell) == "clock gate" and pin != "CLK":
                    continue
                for out_pin, out_net in self.instances[name][1].items():
                    if out_net and self.is_output(name, out_pin) and out_net not in reached:
                        reached.add(out_net)
                        pending.append(out_net)
        return reached

    def classify(self, name):
        cell, pins = self.instances[name]
        kind = self.kind.get(cell, "combinational")
        if kind in ("memories", "block"):
            return kind
        # As the timer counts it, a cell is in the clock network when every
        # output pin is, so a cell without outputs (antenna) is too, and a
        # spare with an open output is not
        driven = [net for pin, net in pins.items() if self.is_output(name, pin)]
        if len(driven) == len(self.outputs[cell]) and all(net in self.clock_nets for net in driven):
            return "clock"
        if kind in ("registers", "clock gate"):
            return "registers"
        return "combinational"

    def unit_by_name(self, name):
        for pattern, unit in self.units:
            if pattern.search(name):
                return unit
        return None

    def attribute(self):
        named = {name: self.unit_by_name(name) for name in self.instances}

        # Clock tree by the units of its sinks
        below = {}

        def sink_units(name):
            if name in below:
                return below[name]
            below[name] = set()
            units = set()
            for pin, net in self.instances[name][1].items():
                if not net or not self.is_output(name, pin):
                    continue
                for load, _ in self.loads[net]:
                    if self.group[load] == "block":
                        units.add(PARTITION_CLOCK)
                    elif self.group[load] == "clock":
                        units |= sink_units(load)
                    else:
                        units.add(named[load] or self.instances[load][0])
            below[name] = units
            return units

        sys.setrecursionlimit(100000)
        for name in self.instances:
            if self.group[name] == "clock":
                units = {unit for unit in sink_units(name) if unit in self.unit_names() | {PARTITION_CLOCK}}
                if len(units) == 1:
                    self.unit[name] = units.pop()
                elif units:
                    self.unit[name] = SHARED_CLOCK
                else:
                    self.unit[name] = named[name] or OTHER

        # Combinational cells by the units that capture their outputs, else
        # by the units that drive their inputs
        ahead = {}

        def forward(name):
            if name in ahead:
                return ahead[name]
            ahead[name] = {}
            total = collections.Counter()
            count = 0
            for pin, net in self.instances[name][1].items():
                if not net or not self.is_output(name, pin):
                    continue
                for load, _ in self.loads[net]:
                    count += 1
                    if named[load]:
                        total[named[load]] += 1
                    elif self.group[load] == "combinational":
                        for unit, share in forward(load).items():
                            total[unit] += share
            share = {unit: value / count for unit, value in total.items()} if count else {}
            ahead[name] = share
            return share

        behind = {}

        def backward(name):
            if name in behind:
                return behind[name]
            behind[name] = collections.Counter()
            total = collections.Counter()
            for pin, net in self.instances[name][1].items():
                if not net or self.is_output(name, pin) or net not in self.drivers:
                    continue
                driver = self.drivers[net][0]
                if named[driver]:
                    total[named[driver]] += 1
                elif self.group[driver] == "combinational":
                    total.update(backward(driver))
            behind[name] = total
            return total

        for name in self.instances:
            if name in self.unit:
                continue
            if named[name]:
                self.unit[name] = named[name]
                continue
            votes = forward(name) or backward(name)
            self.unit[name] = max(votes, key=votes.get) if votes else OTHER

    def unit_names(self):
        return {unit for _, unit in self.units}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, title=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    lines = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    if title:
        lines = [title, ""] + lines
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


class Window:
    def __init__(self, folder, design, level):
        self.folder = folder
        self.level = level
        self.design = design
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.activity = read_activity(folder)
        self.rows = read_instances(folder)
        self.clock_rate = self.activity["clk"][0]
        self.cycles = self.clock_rate / 2
        self.by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
        self.by_group = collections.defaultdict(float)
        self.leakage = 0.0
        self.power = {}
        for row in self.rows:
            name = row["instance"]
            power = float(row["total_w"]) * 1e3
            if name not in design.group:
                # Fillers are physical only and draw nothing
                if power == 0.0:
                    continue
                raise SystemExit(f"power_breakdown: {name} of {folder} is not in the netlist")
            group = design.group[name]
            if group == "block":
                continue
            self.power[name] = power
            self.by_group[group] += power
            self.by_unit[design.unit[name]][group] += power
            self.by_unit[design.unit[name]]["leakage"] += float(row["leakage_w"]) * 1e3
            self.leakage += float(row["leakage_w"]) * 1e3
        self.total = sum(self.by_group.values())

    def rate(self, pin):
        return self.activity.get(pin, (0.0, 0.0))


def check_totals(window, label, failures):
    figures = window.figures
    lines = []
    if window.level == "top":
        partition = window.partition_figure
        expected = {"total": figures["power_mw"] - partition,
                    "memories": figures["macro_power_mw"] - partition}
        lines.append(f"{label}: the report carries the partition as a macro at {partition:.4f} mW "
                     f"({window.partition_source}), left out here")
    else:
        expected = {"total": figures["power_mw"], "memories": figures["macro_power_mw"]}
    for group in ("clock", "registers", "combinational"):
        expected[group] = figures[REPORT_FIGURES[group]]
    expected["leakage"] = figures["leakage_power_mw"]
    ours = dict(window.by_group)
    ours["total"] = window.total
    ours["leakage"] = window.leakage
    for key in ("clock", "registers", "memories", "combinational", "total"):
        difference = ours.get(key, 0.0) - expected[key]
        relative = difference / expected["total"]
        status = "ok" if abs(relative) <= TOLERANCE else "MISMATCH"
        lines.append(f"{label}: {key:14s} table {ours.get(key, 0.0):9.4f} mW  report {expected[key]:9.4f} mW"
                     f"  difference {difference:+.4f} mW ({100 * relative:+.3f} % of total)  {status}")
        if status != "ok":
            failures.append(f"{label} {key}")
    if window.level == "partition":
        difference = window.leakage - expected["leakage"]
        status = "ok" if abs(difference) <= TOLERANCE * expected["total"] else "MISMATCH"
        lines.append(f"{label}: {'leakage':14s} table {window.leakage:9.4f} mW  report {expected['leakage']:9.4f} mW"
                     f"  difference {difference:+.4f} mW  {status}")
        if status != "ok":
            failures.append(f"{label} leakage")
    return lines


def group_table(windows):
    rows = []
    for label, window in windows:
        row = [label] + [mw(window.by_group[group]) for group in GROUPS]
        row += [mw(window.leakage), mw(window.total), mw(check_figure(window))]
        rows.append(row)
    header = ["Level and window"] + [GROUP_TITLES[group] for group in GROUPS] + ["Leakage", "Total", "Sign-off"]
    return rst_table(header, rows)


def check_figure(window):
    if window.level == "top":
        return window.figures["power_mw"] - window.partition_figure
    return window.figures["power_mw"]


def carried_partition(window, partitions):
    """The partition figure that the top's report holds among its macros:
    the one of the partition's windows that leaves the top's memories"""
    macros = window.figures["macro_power_mw"] - window.by_group["memories"]
    label, figure = min(partitions, key=lambda item: abs(macros - item[1]))
    window.partition_figure = figure
    window.partition_source = f"the figure of {label}"


def unit_table(window, order):
    rows = []
    units = sorted(window.by_unit, key=lambda unit: -sum(window.by_unit[unit][g] for g in GROUPS))
    for unit in [unit for unit in order if unit in window.by_unit] + [unit for unit in units if unit not in order]:
        values = window.by_unit[unit]
        total = sum(values[group] for group in GROUPS)
        rows.append([unit] + [mw(values[group]) for group in GROUPS]
                    + [mw(values["leakage"]), mw(total), f"{100 * total / window.total:.1f}"])
    rows.append(["Total"] + [mw(window.by_group[group]) for group in GROUPS]
                + [mw(window.leakage), mw(window.total), "100.0"])
    header = ["Unit"] + [GROUP_TITLES[group] for group in GROUPS] + ["Leakage", "Total", "%"]
    return rst_table(header, rows)


# ----------------------------------------------------------------------------
# Cycle activity
# ----------------------------------------------------------------------------

def register_name(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def registers(window):
    """Per register group: count, mW, share of cycles clocked and changed,
    and the mW of the flops that are clocked nearly every cycle but hold"""
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    design = window.design
    for name, power in window.power.items():
        if design.group[name] != "registers" or design.kind.get(design.instances[name][0]) != "registers":
            continue
        if name.startswith("spare_"):
            continue
        clocked = window.rate(name + ".CLK")[0] / window.clock_rate
        changed = window.rate(name + ".Q")[0] / window.cycles
        entry = groups[register_name(name)]
        entry[0] += 1
        entry[1] += power
        entry[2] += clocked
        entry[3] += changed
        if clocked >= HELD_CLOCKED and changed < HELD_CHANGES:
            entry[4] += power
    return groups


def watch_table(windows, patterns):
    rows = []
    for pattern in patterns:
        regex = re.compile(pattern)
        for label, window in windows:
            for name, entry in sorted(registers(window).items()):
                if regex.fullmatch(re.sub(r"\[\*\]$", "", name)):
                    rows.append([label, f"``{name}``", entry[0], mw(entry[1]),
                                 f"{100 * entry[2] / entry[0]:.1f}", f"{100 * entry[3] / entry[0]:.2f}"])
    return rst_table(["Window", "Register", "Flops", "mW", "Clocked %", "Changed %"], rows)


def held_table(rounds, dump, limit):
    first = registers(rounds)
    second = registers(dump)
    names = sorted(first, key=lambda name: -(first[name][4] + second.get(name, [0] * 5)[4]))
    rows = []
    for name in names[:limit]:
        a = first[name]
        b = second.get(name, [a[0], 0.0, 0.0, 0.0, 0.0])
        rows.append([f"``{name}``", a[0], mw(a[1]), f"{100 * a[2] / a[0]:.1f}", f"{100 * a[3] / a[0]:.2f}",
                     mw(a[4]), f"{100 * b[2] / b[0]:.1f}", f"{100 * b[3] / b[0]:.2f}", mw(b[4])])
    held = [sum(entry[4] for entry in groups.values()) for groups in (first, second)]
    every = [sum(entry[1] for entry in groups.values()) for groups in (first, second)]
    rows.append(["All registers", sum(entry[0] for entry in first.values()), mw(every[0]), "", "",
                 mw(held[0]), "", "", mw(held[1])])
    header = ["Register", "Flops", "mW", "Clocked %", "Changed %", "Held mW",
              "Clocked % (dump)", "Changed % (dump)", "Held mW (dump)"]
    return rst_table(header, rows), held


def held_by_unit(windows):
    rows = collections.defaultdict(lambda: [0.0] * len(windows))
    for column, window in enumerate(windows):
        design = window.design
        for name, power in window.power.items():
            if design.group[name] != "registers" or design.kind.get(design.instances[name][0]) != "registers":
                continue
            clocked = window.rate(name + ".CLK")[0] / window.clock_rate
            changed = window.rate(name + ".Q")[0] / window.cycles
            if clocked >= HELD_CLOCKED and changed < HELD_CHANGES and not name.startswith("spare_"):
                rows[design.unit[name]][column] += power
    ordered = sorted(rows, key=lambda unit: -sum(rows[unit]))
    return [[unit] + [mw(value) for value in rows[unit]] for unit in ordered]


MEMORY_PINS = ["A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"]


def memory_table(windows):
    rows = []
    for label, window in windows:
        design = window.design
        for name in sorted(window.power):
            if design.group[name] != "memories":
                continue
            row = [label, f"``{name}``", mw(window.power[name])]
            for pin in MEMORY_PINS:
                toggles, duty = window.rate(f"{name}.{pin}")
                if f"{name}.{pin}" in window.activity:
                    row.append(f"{100 * duty:.1f}")
                else:
                    row.append("")
            clock = window.rate(f"{name}.A_CLK")[0] / window.clock_rate
            row.append(f"{100 * clock:.0f}")
            rows.append(row)
    header = ["Window", "Memory", "mW"] + [f"{pin} %" for pin in MEMORY_PINS] + ["A_CLK %"]
    return rst_table(header, rows)


def duty_table(windows, patterns):
    rows = []
    for pattern in patterns:
        regex = re.compile(pattern)
        for label, window in windows:
            for pin in sorted(window.activity):
                if regex.fullmatch(pin):
                    toggles, duty = window.activity[pin]
                    rows.append([label, f"``{pin}``", f"{100 * duty:.1f}", f"{toggles / window.cycles:.4f}"])
    return rst_table(["Window", "Pin", "High %", "Changes per cycle"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit and cycle activity")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-dump", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wait", action="append", default=[],
                        help="pins, as regular expressions, whose duty shows the correlator waiting")
    parser.add_argument("--watch", action="append", default=[],
                        help="register groups, as regular expressions, to list with their activity")
    arguments = parser.parse_args()

    folders = {"partition": arguments.partition, "partition dump": arguments.partition_dump,
               "top": arguments.top, "top dump": arguments.top_dump}
    for folder in folders.values():
        for part in ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v"):
            if not os.path.isfile(os.path.join(folder, part)):
                raise SystemExit(f"power_breakdown: {folder}/{part} is missing")

    partition = Design(os.path.join(arguments.partition, "layout", "final.v"), arguments.partition, PARTITION_UNITS)
    top = Design(os.path.join(arguments.top, "layout", "final.v"), arguments.top, TOP_UNITS)
    windows = [
        ("Partition, rounds", Window(arguments.partition, partition, "partition")),
        ("Partition, dump", Window(arguments.partition_dump, partition, "partition")),
        ("Top, rounds", Window(arguments.top, top, "top")),
        ("Top, dump", Window(arguments.top_dump, top, "top")),
    ]

    partitions = [(label, window.figures["power_mw"]) for label, window in windows[:2]]
    for _, window in windows[2:]:
        carried_partition(window, partitions)

    failures = []
    for label, window in windows:
        for line in check_totals(window, label, failures):
            print(line)

    sources = ", ".join(folders.values())
    text = [f".. Generated by scripts/power_breakdown.py from {sources}.\n"]
    text.append("Power by group\n--------------\n")
    text.append(group_table(windows))
    text.append("\nPartition by unit, rounds window\n--------------------------------\n")
    partition_order = [unit for _, unit in PARTITION_UNITS] + [SHARED_CLOCK, OTHER]
    top_order = [unit for _, unit in TOP_UNITS] + [SHARED_CLOCK, OTHER]
    text.append(unit_table(windows[0][1], partition_order))
    text.append("\nPartition by unit, dump window\n------------------------------\n")
    text.append(unit_table(windows[1][1], partition_order))
    text.append("\nTop by unit, rounds window\n--------------------------\n")
    text.append(unit_table(windows[2][1], top_order))
    text.append("\nTop by unit, dump window\n------------------------\n")
    text.append(unit_table(windows[3][1], top_order))

    text.append("\nPartition registers clocked while they hold\n"
                "-------------------------------------------\n")
    table, held_partition = held_table(windows[0][1], windows[1][1], 20)
    text.append(table)
    text.append("\nTop registers clocked while they hold\n-------------------------------------\n")
    table, held_top = held_table(windows[2][1], windows[3][1], 10)
    text.append(table)
    text.append("\nHeld registers by unit\n----------------------\n")
    rows = held_by_unit([window for _, window in windows[:2]])
    text.append(rst_table(["Partition unit", "Held mW, rounds", "Held mW, dump"], rows))
    rows = held_by_unit([window for _, window in windows[2:]])
    text.append("\n" + rst_table(["Top unit", "Held mW, rounds", "Held mW, dump"], rows))

    text.append("\nMemory enables\n--------------\n")
    text.append(memory_table(windows))
    if arguments.watch:
        text.append("\nDatapath registers\n------------------\n")
        text.append(watch_table(windows, arguments.watch))
    if arguments.wait:
        text.append("\nWaiting\n-------\n")
        text.append(duty_table(windows, arguments.wait))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write("\n".join(text))
    print(f"power breakdown: {arguments.out}")
    if failures:
        print("power breakdown: FAIL, table and report differ by more than "
              f"{100 * TOLERANCE:.1f} % for " + ", ".join(failures))
        return 1
    print(f"power breakdown: PASS, every table total within {100 * TOLERANCE:.1f} % of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
