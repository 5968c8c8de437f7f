#!/usr/bin/env python3
# ============================================================================
# shift_setup.py
# Copy of a block Liberty with one port's setup moved
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin", default="m_axis_tready")
parser.add_argument("--shift", type=float, default=0.3)
args = parser.parse_args()

lines = open(args.liberty).read().split("\n")

# Every value of the pin's setup groups moves, nothing else does
in_pin = False
in_setup = False
depth = 0
moved = 0
output = []
for line in lines:
    if re.match(r'\s*pin\("%s"\) \{$' % re.escape(args.pin), line):
        in_pin, depth = True, 0
    if in_pin:
        depth += line.count("{") - line.count("}")
        if "timing_type : setup_" in line:
            in_setup = True
        elif re.match(r"\s*timing\(\) \{$", line):
            in_setup = False
        if in_setup and "values(" in line or in_setup and re.match(r'\s*"[-0-9.,]+"', line):
            line = re.sub(r"-?\d+\.\d+|-?\d+", lambda m: "%.5f" % (float(m.group(0)) + args.shift), line)
            moved += 1
        if depth == 0:
            in_pin = False
    output.append(line)

if moved == 0:
    sys.exit("no setup values of pin %s in %s" % (args.pin, args.liberty))
output[0:0] = ["/* Written by tests/cases/check_views_bad/shift_setup.py: setup of %s moved by %.3f ns. */"
               % (args.pin, args.shift)]
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
open(args.output, "w").write("\n".join(output))
print("%d setup lines of %s moved by %.3f ns in %s" % (moved, args.pin, args.shift, args.output))
