# ============================================================================
# metal_names.py
# Register names for the spare flops that a change used
# ============================================================================
"""Writes a copy of a final netlist in which each spare flop that a metal
change used carries the name of the register it builds, for an equivalence
check that pairs registers by name. The netlist is otherwise unchanged."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

names = {}
with open(args.used) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 3 or line.startswith("#") or fields[0] == "function":
            continue
        function, spare, kind = fields[:3]
        if "sdf" in kind or "df" in kind:
            names[spare] = f"\\{function}$_DFF_PN0_ "

text = open(args.netlist).read()
for spare, register in names.items():
    text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", lambda match: match.group(1) + register + match.group(2), text)
    if count != 1:
        sys.exit(f"metal_names: {spare} found {count} times in {args.netlist}")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"metal_names: {len(names)} spare flops renamed")
