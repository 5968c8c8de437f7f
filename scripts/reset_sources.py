#!/usr/bin/env python3
# ============================================================================
# reset_sources.py
# Reset synchronizer behind each register's reset pin
# ============================================================================
"""Traces the reset pin of every register of a final netlist back through
combinational cells to the reset synchronizers that drive it, and holds the
registers of each rule to the synchronizers the rule names. The first rule
whose pattern matches a register takes it. A pattern's * matches any run of
characters, and a rule that matches no register fails."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"(\[\d+\])?(\$\S*)?$")


def fail(text):
    print(f"FAIL reset sources: {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for kind, name, body in INSTANCE.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not cells:
        fail(f"no cell found in {path}")
    return cells, drivers


def sources(net, cells, drivers, seen):
    """Synchronizers, ports or other registers behind a net."""
    if net in seen:
        return set()
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        return {f"port {net}"}
    kind, pins = cells[driver]
    if driver.endswith(".u_bypass"):
        return {driver[: -len(".u_bypass")]}
    if "RESET_B" in pins or kind.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll")):
        return {f"register {driver}"}
    if kind.startswith("sg13g2_tie"):
        return {"tie"}
    found = set()
    for pin, inner in pins.items():
        if pin not in OUTPUT_PINS and inner:
            found |= sources(inner, cells, drivers, seen)
    return found


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if ":" not in line:
                fail(f"{path}:{number}: expected 'pattern: sources'")
            pattern, names = line.split(":", 1)
            rules.append((pattern.strip(), frozenset(names.split())))
    if not rules:
        fail(f"no rule in {path}")
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    rules = read_rules(args.rules)

    matched = defaultdict(int)
    wrong = defaultdict(list)
    registers = 0
    for name, (kind, pins) in sorted(cells.items()):
        if "RESET_B" not in pins or name.startswith("spare_"):
            continue
        register = BIT.sub("", name)
        for pattern, expected in rules:
            if fnmatch.fnmatchcase(register, pattern):
                registers += 1
                matched[pattern] += 1
                found = frozenset(sources(pins["RESET_B"], cells, drivers, set()))
                if found != expected:
                    wrong[pattern].append(f"{name} ({' '.join(sorted(found)) or 'nothing'})")
                break

    status = 0
    for pattern, expected in rules:
        if matched[pattern] == 0:
            print(f"FAIL {pattern}: matches no register")
            status = 1
        elif wrong[pattern]:
            shown = ", ".join(wrong[pattern][:3])
            more = f" and {len(wrong[pattern]) - 3} more" if len(wrong[pattern]) > 3 else ""
            print(f"FAIL {pattern}: {len(wrong[pattern])} of {matched[pattern]} registers not reset by "
                  f"{' '.join(sorted(expected))} alone: {shown}{more}")
            status = 1
        else:
            print(f"PASS {pattern}: {matched[pattern]} registers reset by {' '.join(sorted(expected))}")
    print(f"{'FAIL' if status else 'PASS'} reset sources: {registers} registers under {len(rules)} rules")
    sys.exit(status)


if __name__ == "__main__":
    main()
