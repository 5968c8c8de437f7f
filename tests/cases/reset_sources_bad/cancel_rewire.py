#!/usr/bin/env python3
# ============================================================================
# cancel_rewire.py
# Response error loaded from the live clk-ready status again
# ============================================================================
"""Writes a copy of the top's final netlist in which the data input of the
APB error response is ORed with the inverted clk-ready status, as the cancel
of a wait in release 2.1 loaded it. One cell is added, and the status comes
straight from its synchronizer, which rst_n clears between pclk edges."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

status = re.search(r"\\u_regfile\.u_status_sync\.q\[0\]\S*\s*\((.*?)\);", text, re.S)
if not status:
    sys.exit("no u_regfile.u_status_sync.q[0] register in the netlist")
status_net = re.search(r"\.Q\(\s*([^()]*?)\s*\)", status.group(1)).group(1)

flop = re.search(r"(\\u_regfile\.pslverr\$\S*\s*\(.*?\.D\()([^()]*?)(\))", text, re.S)
if not flop:
    sys.exit("no u_regfile.pslverr register in the netlist")
data_net = flop.group(2).strip()
text = text[:flop.start(2)] + "rewire_pslverr_d" + text[flop.end(2):]

# pslverr takes D | ~q, the cell's A_N | ~B
cell = (f" wire rewire_pslverr_d;\n"
        f" sg13g2_nand2b_1 rewire_pslverr_cancel (.A_N({data_net} ),\n"
        f"    .B({status_net} ),\n"
        f"    .Y(rewire_pslverr_d));\n")
end = text.rindex("endmodule")
text = text[:end] + cell + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"rewire: u_regfile.pslverr loaded from {data_net.strip()} or not {status_net.strip()}")
