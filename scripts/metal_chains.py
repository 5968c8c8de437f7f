#!/usr/bin/env python3
# ============================================================================
# metal_chains.py
# Chain lists with the spare flops that a change used
# ============================================================================
"""Writes the chain lists of a level after a metal change. Each used spare
flop goes into the chain after the flop whose output drives its scan data
input in the final netlist, and the chain's count grows with it. A used flop
that no chain reaches is an error."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Used flops
flops = []
with open(args.used) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 3 and not line.startswith("#") and fields[0] != "function" and "sdf" in fields[2]:
            flops.append(fields[1])

# Drivers of nets and the scan data net of each used flop
text = open(args.netlist).read()
driver = {}
scan_data = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", pins):
        net = net.lstrip("\\")
        if pin in ("Q", "Q_N"):
            driver[net] = name
        if pin == "SCD" and name in flops:
            scan_data[name] = net

lines = open(args.chains).read().splitlines()
entries = [line.strip().replace("\\", "") for line in lines]
for flop in flops:
    if flop not in scan_data:
        sys.exit(f"metal_chains: {flop} has no scan data net in {args.netlist}")
    previous = driver.get(scan_data[flop])
    if previous is None:
        sys.exit(f"metal_chains: no flop drives {scan_data[flop]}, the scan data of {flop}")
    if previous not in entries:
        sys.exit(f"metal_chains: {previous}, which drives the scan data of {flop}, is on no chain")
    index = entries.index(previous)
    lines.insert(index + 1, f"  {flop}")
    entries.insert(index + 1, flop)
    head = max(number for number in range(index + 1) if lines[number].startswith("chain "))
    fields = lines[head].split()
    fields[4] = str(int(fields[4]) + 1)
    lines[head] = " ".join(fields)
    print(f"metal_chains: {flop} after {previous} on {' '.join(fields[:2])}, now {fields[4]} flops")

with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
