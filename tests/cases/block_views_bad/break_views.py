#!/usr/bin/env python3
# ============================================================================
# break_views.py
# Broken copies of the block abstract and supply netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def edit(text, pattern, replacement, label, flags=0):
    new, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"break views: {label}: nothing to edit")
    print(f"break views: {label}")
    return new


def module_span(text, name):
    start = text.index(f"\nmodule {name} (")
    return start, text.index("\nendmodule", start)


def break_lef(text):
    text = edit(text,
                r"(  PIN VDD_AO\n(?:.*\n)*?    PORT\n(?:.*\n)*?    PORT\n      LAYER TopMetal2 ;\n        RECT )(\S+) (\S+) (\S+)",
                lambda match: f"{match[1]}{float(match[2]) + 1:.3f} {match[3]} {float(match[4]) + 1:.3f}",
                "second VDD_AO tap moved 1 um east")
    text = edit(text, r"\n  PIN scan_out\[9\]\n(?:.*\n)*?  END scan_out\[9\]\n", "\n",
                "pin scan_out[9] taken out")
    return edit(text, r"(\n    LAYER TopMetal2 ;\n)(?:\s*RECT[^;]*;\n)+",
                r"\1     RECT  0 0 2944.8 1477.98 ;\n",
                "TopMetal2 closed over the whole die, taps included")


def break_netlist(text):
    start, end = module_span(text, "velour_corr")
    top = text[start:end]
    top = edit(top, r"(\n sg13g2_inv_1 [^;]*?\.VDD\()VDD_AO\)", r"\1VDD_SW)",
               "first sg13g2_inv_1 of the top on VDD_SW")
    top = edit(top, r"(\n RM_IHPSG13_\S+ [^;]*?)\.\\VSS! \(VSS\),\n\s*", r"\1",
               "VSS! of the top's first SRAM left open")
    top = edit(top, r"(\n corr_sw u_sw [^;]*?\.VDD_SW\()VDD_SW\)", r"\1VDD_AO)",
               "u_sw VDD_SW on VDD_AO")
    text = text[:start] + top + text[end:]

    start, end = module_span(text, "corr_sw")
    partition = edit(text[start:end], r"\n sg13g2_buf_1 [^;]*;", "",
                     "first sg13g2_buf_1 of the partition taken out")
    return text[:start] + partition + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "velour_corr.lef").write_text(break_lef(Path(args.lef).read_text()))
    (out / "velour_corr_pg.v").write_text(break_netlist(Path(args.netlist).read_text()))


if __name__ == "__main__":
    main()
