#!/usr/bin/env python3
# ============================================================================
# rewire.py
# Timebase acknowledge put back on presetn's clk reset
# ============================================================================
"""Writes a copy of the top's final netlist in which the reset pin of the
timebase's commit acknowledge is driven by presetn's reset synchronizer in
clk, as release 2.0 had it through the link reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

bypass = re.search(r"\\u_clk_apb_rst\.u_bypass\s*\((.*?)\);", text, re.S)
if not bypass:
    sys.exit("no u_clk_apb_rst.u_bypass in the netlist")
presetn_net = re.search(r"\.X\(\s*([^()]*?)\s*\)", bypass.group(1)).group(1)

flop = re.search(r"(\\u_epoch_timebase\.commit_ack\$\S*\s*\(.*?\.RESET_B\()([^()]*?)(\))", text, re.S)
if not flop:
    sys.exit("no u_epoch_timebase.commit_ack register in the netlist")
text = text[:flop.start(2)] + presetn_net + text[flop.end(2):]

with open(target, "w") as handle:
    handle.write(text)
print(f"rewire: u_epoch_timebase.commit_ack reset from {presetn_net}")
